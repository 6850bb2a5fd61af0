# =============================================================================
# macro_place.tcl   Bank, energy and gain memory placement
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set channel      $::env(DEMOD_MACRO_CHANNEL)
set capture_band $::env(DEMOD_CAPTURE_BAND)
set row_height   3.78
set site_width   0.48

# -----------------------------------------------------------------------------
# Macros by master, in instance name order
# -----------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set banks  [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set energy [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set gain   [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $banks] != 8 || [llength $energy] != 4 || [llength $gain] != 1} {
    error "expected 8 banks, 4 energy and 1 gain memory, found\
           [llength $banks], [llength $energy] and [llength $gain]"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [size_of [lindex $banks 0]]  bank_width   bank_height
lassign [size_of [lindex $energy 0]] energy_width energy_height
lassign [size_of [lindex $gain 0]]   gain_width   gain_height

# Every signal pin of these macros lies on the bottom edge in R0, so R0 faces
# the pins south and MX faces them north.
proc place_memory {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-44s %-4s %10.3f %10.3f" [$inst getName] $orient $x $y]
}

proc snap {value pitch origin} {
    expr {$origin + floor(($value - $origin) / $pitch + 0.5) * $pitch}
}

# -----------------------------------------------------------------------------
# Bank rows
# -----------------------------------------------------------------------------

# B0 to B2 along the north edge with pins south, B3 to B5 along the south edge
# with pins north. The outer banks are flush with the core's west and east
# edges and the middle one is centred, so both channels are equal.
set row_x [list \
    $core_llx \
    [snap [expr {($core_llx + $core_urx - $bank_width) / 2}] $site_width $core_llx] \
    [expr {$core_urx - $bank_width}]]
set north_y [expr {$core_ury - $bank_height}]
set south_y $core_lly

foreach index {0 1 2} x $row_x {
    place_memory [lindex $banks $index]                $x $north_y R0
    place_memory [lindex $banks [expr {$index + 3}]]   $x $south_y MX
}

# -----------------------------------------------------------------------------
# Back-to-back pair B6 and B7
# -----------------------------------------------------------------------------

# The pair sits at the west end of the middle band, centred in height, with
# B6 reading north and B7 reading south. It keeps one channel from the west
# edge, so that nets between the edge pins and the ingress logic can pass
# the pair on either side of it.
set band_lly [expr {$core_lly + $bank_height}]
set band_ury [expr {$core_ury - $bank_height}]
set edge_gap [expr {[info exists ::env(DEMOD_EDGE_GAP)] ? $::env(DEMOD_EDGE_GAP) : ceil($channel / $site_width) * $site_width}]
set pair_x [expr {$core_llx + $edge_gap}]
set pair_height [expr {2 * $bank_height + $channel}]
set b7_y [snap [expr {($band_lly + $band_ury - $pair_height) / 2}] $row_height $core_lly]
set b6_y [expr {$b7_y + $bank_height + $channel}]

place_memory [lindex $banks 6] $pair_x $b6_y MX
place_memory [lindex $banks 7] $pair_x $b7_y R0

# -----------------------------------------------------------------------------
# Energy memories
# -----------------------------------------------------------------------------

# Two facing pairs one channel from the east edge, E0 over E1 and E2 over E3.
# The energy logic of each pair sits in its facing channel, the back-to-back
# gap between E1 and E2 takes no cells, and the decoder nets pass the column
# along the edge.
set facing $::env(DEMOD_ENERGY_CHANNEL)
set stack_height [expr {4 * $energy_height + 2 * $facing + $channel}]
set energy_x [expr {$core_urx - $edge_gap - $energy_width}]
set e3_y [snap [expr {($band_lly + $band_ury - $stack_height) / 2}] $row_height $core_lly]
set e2_y [expr {$e3_y + $energy_height + $facing}]
set e1_y [expr {$e2_y + $energy_height + $channel}]
set e0_y [expr {$e1_y + $energy_height + $facing}]

place_memory [lindex $energy 0] $energy_x $e0_y R0
place_memory [lindex $energy 1] $energy_x $e1_y MX
place_memory [lindex $energy 2] $energy_x $e2_y R0
place_memory [lindex $energy 3] $energy_x $e3_y MX

# -----------------------------------------------------------------------------
# Gain memory
# -----------------------------------------------------------------------------

# Centred between the west pair and the energy column, below the north
# capture band, with its pins facing south to the remodulation logic.
set gain_x [snap [expr {($pair_x + $bank_width + $energy_x - $gain_width) / 2}] $site_width $core_llx]
set gain_y [snap [expr {$band_ury - $capture_band - $gain_height}] $row_height $core_lly]
place_memory [lindex $gain 0] $gain_x $gain_y R0

# -----------------------------------------------------------------------------
# Channel blockages
# -----------------------------------------------------------------------------

# Soft blockages keep global placement out of the narrow channels that no
# macro pin faces, so their routing tracks stay free. Legalization may still
# use them. Wider channels between banks are left to the logic.
set narrow [expr {[info exists ::env(DEMOD_BLOCKED_CHANNEL)] ? $::env(DEMOD_BLOCKED_CHANNEL) : 2.5 * $channel}]

proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

foreach left {0 1} right {1 2} {
    set x1 [expr {[lindex $row_x $left] + $bank_width}]
    set x2 [lindex $row_x $right]
    if {$x2 - $x1 <= $narrow} {
        soft_blockage $x1 $north_y $x2 $core_ury
        soft_blockage $x1 $south_y $x2 [expr {$south_y + $bank_height}]
    }
}
soft_blockage $pair_x [expr {$b7_y + $bank_height}] [expr {$pair_x + $bank_width}] $b6_y
soft_blockage $energy_x [expr {$e2_y + $energy_height}] [expr {$energy_x + $energy_width}] $e1_y

# The edge channels beside the pair and the energy column carry the port nets
# past them.
if {$edge_gap > 0} {
    soft_blockage $core_llx $b7_y $pair_x [expr {$b6_y + $bank_height}]
    soft_blockage [expr {$energy_x + $energy_width}] $e3_y $core_urx [expr {$e0_y + $energy_height}]
} else {
    # With the pair and the column flush with the core edge, global routing
    # took the die margin beside them as a channel and overflowed it. The
    # margin there is closed to signal wiring, so those nets pass the macros
    # on the side of the middle band.
    set die [$block getDieArea]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        odb::dbObstruction_create $block $tech_layer [$die xMin] [expr {round($b7_y * $dbu)}] \
            [expr {round($core_llx * $dbu)}] [expr {round(($b6_y + $bank_height) * $dbu)}]
        odb::dbObstruction_create $block $tech_layer [expr {round($core_urx * $dbu)}] [expr {round($e3_y * $dbu)}] \
            [$die xMax] [expr {round(($e0_y + $energy_height) * $dbu)}]
    }
}
