# =============================================================================
# pins_fixed.tcl   Pins at the committed abstract's places
# =============================================================================

# The block keeps the pin places of its committed abstract, so that a new
# layout on the same outline changes none of the chip's wiring to it.
# DEMOD_PIN_ORDER lists each pin's edge, layer, centre, extent and depth
# (scripts/pin_order.py). The pins are fixed here, so the pin placer that
# runs after this hook has nothing left to place.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# -----------------------------------------------------------------------------
# Place table
# -----------------------------------------------------------------------------

set rows {}
set table [open $::env(DEMOD_PIN_ORDER)]
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "size"} {
        lassign $fields - source_width source_height
        continue
    }
    lappend rows $fields
}
close $table

if {![info exists source_width]} {
    error "pins_fixed: the place table gives no block size"
}
if {abs($source_width - $die_width) > 0.001 || abs($source_height - $die_height) > 0.001} {
    error "pins_fixed: the table's block is $source_width x $source_height um, the die $die_width x $die_height um"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set placed 0
foreach row $rows {
    lassign $row edge name layer centre extent depth
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins_fixed: $name of the place table is no port of demod"
    }
    switch $edge {
        west  { set location [list [expr {$depth / 2}] $centre]; set size [list $depth $extent] }
        east  { set location [list [expr {$die_width - $depth / 2}] $centre]; set size [list $depth $extent] }
        south { set location [list $centre [expr {$depth / 2}]]; set size [list $extent $depth] }
        north { set location [list $centre [expr {$die_height - $depth / 2}]]; set size [list $extent $depth] }
        default { error "pins_fixed: $name lies on no edge ($edge)" }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    error "pins_fixed: placed $placed pins, demod has $signal_ports signal ports"
}
puts "pins_fixed: $placed pins placed at the committed abstract's places"
