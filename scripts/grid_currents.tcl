# =============================================================================
# grid_currents.tcl   Supply grid currents at the workload's instance powers
# =============================================================================

source $::env(GRID_SETUP)
set out $::env(GRID_OUT)
file mkdir $out

foreach lef $::env(GRID_LEFS) {
    read_lef $lef
}
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Instance powers
# -----------------------------------------------------------------------------

# No Liberty is read, so each instance draws exactly the power of the table.
# Names are compared without the escapes that DEF keeps.
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set table [open $::env(GRID_POWER)]
set count 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $by_name $name]} {
        error "instance $name of $::env(GRID_POWER) is not in $::env(GRID_DEF)"
    }
    set inst [dict get $by_name $name]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr count
}
close $table
if {!$count} {
    error "$::env(GRID_POWER) holds no instance powers"
}
puts "Instance powers set: $count"

# -----------------------------------------------------------------------------
# Taps and analysis
# -----------------------------------------------------------------------------

# The chip feeds each rail at its taps. A tap is a square as wide as the wire
# under it, kept inside that wire.
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name  [$net getName]
    set volts [expr {$type eq "POWER" ? $::env(GRID_VOLTS) : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $volts

    set sources [open $out/$name.vsrc w]
    set taps 0
    foreach tap $power_taps {
        lassign $tap tap_net layer x y
        if {$tap_net ne $name} {
            continue
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set under ""
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
                    [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                    set under $box
                    break
                }
            }
            if {$under ne ""} {
                break
            }
        }
        if {$under eq ""} {
            error "tap of $name at ($x, $y) lies on no $layer wire of $name"
        }
        set width [expr {min([$under getDX], [$under getDY])}]
        set cx [expr {min(max($px, [$under xMin] + $width / 2), [$under xMax] - $width / 2)}]
        set cy [expr {min(max($py, [$under yMin] + $width / 2), [$under yMax] - $width / 2)}]
        puts $sources [format "%.3f, %.3f, %.3f, %s" [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
            [expr {double($width) / $dbu}] $volts]
        incr taps
    }
    close $sources
    if {!$taps} {
        error "no tap of $name in sign-off's \[power\] sources"
    }

    analyze_power_grid -net $name -vsrc $out/$name.vsrc -enable_em -em_outfile $out/$name.current.csv \
        -voltage_file $out/$name.voltage.csv
}
