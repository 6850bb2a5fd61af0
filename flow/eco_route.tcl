# =============================================================================
# eco_route.tcl   Routing of the patch nets alone, in a scratch session
# =============================================================================

# The detailed router moves neighbouring nets and clock trunks when it is run
# on the patched database. Here every other net is turned into special
# wiring, which the routers take as fixed, and only the patch nets are
# routed. The result is spliced into the patched DEF afterwards.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)

set block [ord::get_db_block]

set listing [open $::env(ECO_NETS)]
set patch_nets [split [string trim [read $listing]] \n]
close $listing

# -----------------------------------------------------------------------------
# Held nets as special wiring
# -----------------------------------------------------------------------------

set shape     [odb::dbShape]
set iterator  [odb::dbWireShapeItr]
set held_nets {}

# Names read from DEF keep the escapes of their brackets.
foreach net [$block getNets] {
    if {[$net isSpecial] || [string map {\\ {}} [$net getName]] in $patch_nets} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held_nets $net
}
puts "eco: [llength $held_nets] nets held as special wiring, [llength $patch_nets] to route"

# -----------------------------------------------------------------------------
# Patch nets
# -----------------------------------------------------------------------------

# The patch layers are fixed in advance: Metal2 to Metal4 for wires, Metal1
# for pin access and Via1 to Via3. Metal5, TopMetal1 and their vias stay as
# the base has them.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) \
    -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(ECO_ROUTE_DRC) \
    -verbose 1

# Antenna check of the patch nets' wires
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

# Only the patch nets' wiring is taken from here, so the held wiring is
# dropped before the DEF is written. DEF cannot carry some of its patch
# rectangles as special wiring (ODB-0465).
foreach net $held_nets {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
