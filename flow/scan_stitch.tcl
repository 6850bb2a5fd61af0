# =============================================================================
# scan_stitch.tcl   Stitch eight balanced scan chains by placement
# =============================================================================

source $::env(DEMOD_ROOT)/flow/scan_cells.tcl
source $::env(DEMOD_ROOT)/flow/spare_place.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan flops and their clock domains
# -----------------------------------------------------------------------------

# The root port of a clock pin, found back through buffers, inverters and
# clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                    break
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set scan_masters [dict values $::scan_twin]
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {core_clk ing_clk}} {
        error "scan flop [$inst getName] is clocked from '$root', not from core_clk or ing_clk"
    }
    dict set domain_of $inst $root
    lappend flops $inst
}

# -----------------------------------------------------------------------------
# Shift units
# -----------------------------------------------------------------------------

# A synchronizer's first stage shifts straight into its second stage, so that
# its output feeds no other flop and no chain ends on it.
proc next_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set paired [dict create]
set units {}
foreach inst $flops {
    if {![regexp {sync_stage(0|\\?\[0\\?\])} [$inst getName]]} {
        continue
    }
    set second [next_stage $inst]
    if {$second eq "NULL" || ![dict exists $domain_of $second]} {
        error "synchronizer stage [$inst getName] drives no scan flop"
    }
    dict set paired $inst 1
    dict set paired $second 1
    lappend units [list $inst $second]
}
foreach inst $flops {
    if {![dict exists $paired $inst]} {
        lappend units [list $inst]
    }
}

set core_units    {}
set ingress_units {}
foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set entry [list $x $y $unit]
    if {[dict get $domain_of [lindex $unit 0]] eq "ing_clk"} {
        lappend ingress_units $entry
    } else {
        lappend core_units $entry
    }
}

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {$chain_count != 8} {
    error "expected scan_in\[7:0\], found $chain_count scan inputs"
}

set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

proc length_of {entries} {
    set count 0
    foreach entry $entries {
        incr count [llength [lindex $entry 2]]
    }
    return $count
}

# -----------------------------------------------------------------------------
# Order by place
# -----------------------------------------------------------------------------

# Columns of 40 um, walked down and up in turn.
proc serpentine {entries} {
    set column_width [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach entry $entries {
        lassign $entry x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $entry]
    }
    set sorted [lsort -integer -index 1 $keyed]
    return [lmap item [lsort -integer -index 0 $sorted] {lindex $item 2}]
}

set core_order    [lsort -integer -index 0 $core_units]
set ingress_order [serpentine $ingress_units]

# Core flops are cut into chains from west to east. Ingress flops go into the
# middle of the westmost chains, so that every chain starts and ends on a
# core_clk flop.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]

    set ingress_part {}
    while {[llength $ingress_order] && [length_of $ingress_part] + [length_of [lrange $ingress_order 0 0]] <= $length - 2} {
        lappend ingress_part [lindex $ingress_order 0]
        set ingress_order [lrange $ingress_order 1 end]
    }

    set core_part {}
    while {[llength $core_order] && ([length_of $core_part] + [length_of $ingress_part] < $length || $chain == $chain_count - 1)} {
        lappend core_part [lindex $core_order 0]
        set core_order [lrange $core_order 1 end]
    }
    set core_part [serpentine $core_part]

    set middle [expr {[llength $core_part] / 2}]
    set entries [concat [lrange $core_part 0 [expr {$middle - 1}]] $ingress_part [lrange $core_part $middle end]]
    lappend chains [concat {*}[lmap entry $entries {lindex $entry 2}]]
}
if {[llength $ingress_order]} {
    error "[llength $ingress_order] ingress units left over after the chains were filled"
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
puts $report [format "%-6s %7s %8s %8s  %-40s %s" chain length ing_clk lockups first last]

for {set index 0} {$index < $chain_count} {incr index} {
    set chain    [lindex $chains $index]
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $source
    }
    set source_domain core_clk
    set source_clock  NULL
    set source_inst   NULL
    set lockups 0

    foreach inst $chain {
        set domain [dict get $domain_of $inst]

        # A lockup latch, open while the launching clock is low, gives the
        # next domain half a period of hold margin against clock skew.
        if {$domain ne $source_domain && $source_clock ne "NULL"} {
            set name "scan_lockup_${index}_$lockups"
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_n"]
            set latch_net [odb::dbNet_create $block "${name}_q"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $source_clock
            [$latch findITerm Q] connect $latch_net
            place_beside $latch $source_inst
            place_beside $tie $source_inst
            set source $latch_net
            incr lockups
        }

        [$inst findITerm SCD] connect $source
        set source        [output_net $inst]
        set source_domain $domain
        set source_clock  [[$inst findITerm CLK] getNet]
        set source_inst   $inst
    }

    # The RTL ties scan_out low. The last flop drives it instead, and a tie
    # cell left with no load goes.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }

    set ingress 0
    foreach inst $chain {
        if {[dict get $domain_of $inst] eq "ing_clk"} {
            incr ingress
        }
    }
    puts $report [format "%-6d %7d %8d %8d  %-40s %s" $index [llength $chain] $ingress $lockups \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

# The lockup latches and their ties join the supply nets.
global_connect

puts "Scan stitching: [llength $flops] flops in $chain_count chains"
