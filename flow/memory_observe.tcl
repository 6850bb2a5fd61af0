# =============================================================================
# memory_observe.tcl   Scan observation taps moved onto the memories' pins
# =============================================================================

# Each memory wrapper observes its functional input pins in scan through
# parity cells (instances u_observe_*). Synthesis and timing repair may
# leave such a tap on a net ahead of a buffer that drives the pin, and a
# fault in that buffer would then pass unseen. After each timing repair,
# every tap goes onto the net that reaches the pin itself. A tap moves only
# between nets that one chain of buffers and inverters drives with the same
# polarity, so the logic is unchanged. Pins that carry copies of one signal
# share their taps in any order: each group still holds one copy.

# The observation register is named after the wrapper's output port
# (observed) or after its own variable (observed_q), as synthesis names it.
proc demod_observe_is_register {name} {
    regexp {\.u_observe_[^.]+\.observed(_q)?(\$|$)} $name
}

proc demod_observe_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net at the head of the chain of buffers and inverters that ends at
# this net, the parity of the inverters on the way, and whether a tie cell
# holds it constant. Timing repair builds such chains, with inverter pairs
# as buffers.
proc demod_observe_stem {net} {
    set inverted 0
    while 1 {
        set driver [demod_observe_driver $net]
        if {$driver eq ""} {
            return [list $net $inverted 0]
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return [list $net $inverted 1]
        }
        if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf_[0-9]+|dlygate)} $master]} {
            return [list $net $inverted 0]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list $net $inverted 0]
        }
        set net [$input getNet]
    }
}

# A tap may sit behind cells of its own, such as the delay cells of its
# register's hold repair. It moves with them: its head is the input of the
# first such cell, climbing while each net has this one load only, and
# stopping only where the inverters passed are even in number.
proc demod_observe_head {iterm} {
    set head $iterm
    set best $iterm
    set inverted 0
    while 1 {
        set net [$head getNet]
        set loads 0
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                incr loads
            }
        }
        set driver [demod_observe_driver $net]
        if {$loads != 1 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
            return $best
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\w*|inv_[0-9]+)$} $master]} {
            return $best
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $best
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set head $input
        if {!$inverted} {
            set best $head
        }
    }
}

# Cells of the design that a timing repair must leave as they are: the
# parity cells and registers, and the driver at the head of each observed
# pin's chain. Restructured or cloned, such a driver would put pins and
# their taps on separate chains. Their nets stay free for hold buffers.
proc demod_observe_holds {} {
    set holds {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string first .u_observe_ [$inst getName]] >= 0} {
            lappend holds $inst
        } elseif {[string match RM_IHPSG13_* $master]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![regexp {^(A|B)_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} {
                    continue
                }
                lassign [demod_observe_stem $net] stem inverted constant
                set driver [demod_observe_driver $stem]
                if {!$constant && $driver ne ""} {
                    lappend holds [$driver getInst]
                }
            }
        }
    }
    return [lsort -unique $holds]
}

# Buffers and inverters that a move left without a load go.
proc demod_observe_orphans {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\w*|inv_[0-9]+)$} [[$inst getMaster] getName]]
                || [$inst isDoNotTouch]} {
                continue
            }
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm Y]
            }
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# The place of a tap among its chain's taps: its group, then the pin's
# index within the group, from the parity tree's node numbers (node 0 is the
# root, and the leaves follow the inner nodes in pin order).
proc demod_observe_order {iterm} {
    while 1 {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[regexp {\.(u_observe_[^.]+)\.} $name -> group]} {
            if {[regexp {level\\?\[([0-9]+)\\?\]} $name -> level]} {
                set node [expr {2 * $level + ([[$iterm getMTerm] getName] eq "A" ? 1 : 2)}]
            } else {
                set node 0
            }
            return [format "%s/%05d" $group $node]
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        set next {}
        foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend next $load
            }
        }
        set iterm [lindex $next 0]
    }
}

# Whether a load is a parity input, or the head of a chain of cells that
# carries only one.
proc demod_observe_is_tap {iterm} {
    while 1 {
        set inst [$iterm getInst]
        if {[string first .u_observe_ [$inst getName]] >= 0} {
            return 1
        }
        if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\w*|inv_[0-9]+)$} [[$inst getMaster] getName]]} {
            return 0
        }
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return 0
        }
        set next {}
        foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            return 0
        }
        set iterm [lindex $next 0]
    }
}

# The parity inputs double the loads of a pin's net. Where a net then has
# more loads than the library's fanout limit of 8 allows, each pin goes with
# its parity input, four pairs at most, behind a buffer of their own, so that
# the parity input still shares the pin's net.
proc demod_observe_split {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [regexp {^(A|B)_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set buffers 0
    dict for {name net} $nets {
        set pins {}
        set taps {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins $iterm
            } elseif {[demod_observe_is_tap $iterm]} {
                lappend taps $iterm
            }
        }
        if {$loads <= 8 || [llength $pins] == 0} {
            continue
        }
        set pairs {}
        foreach pin $pins {
            set pair [list $pin]
            if {[llength $taps] > 0} {
                lappend pair [lindex $taps 0]
                set taps [lrange $taps 1 end]
            }
            lappend pairs $pair
        }
        for {set first 0} {$first < [llength $pairs]} {incr first 4} {
            set group [concat {*}[lrange $pairs $first [expr {$first + 3}]]]
            set x 0
            set y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
            }
            set x [expr {int($x / [llength $group])}]
            set y [expr {int($y / [llength $group])}]
            while {[$block findInst "observe_split_$::demod_observe_splits"] ne "NULL"} {
                incr ::demod_observe_splits
            }
            set buffer_name "observe_split_$::demod_observe_splits"
            incr ::demod_observe_splits
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set output_net [odb::dbNet_create $block "${buffer_name}_net"]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output_net
            }
            incr buffers
        }
    }
    if {$buffers > 0} {
        global_connect
    }
    return $buffers
}

# The net that a load reads through a chain of cells of its own, as the
# delay cells of an observation register's hold repair.
proc demod_observe_source {iterm} {
    set net [$iterm getNet]
    while 1 {
        set loads 0
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                incr loads
            }
        }
        set driver [demod_observe_driver $net]
        if {$loads != 1 || $driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf_[0-9]+|dlygate\w*|inv_[0-9]+)$} [[$inst getMaster] getName]]} {
            return $net
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

# The placer leaves the parity trees near their registers, far from the
# memory pins, so that the pins' nets would run to them. After the taps move
# at the tree stage, each parity cell, hold multiplexer and the cells in
# front of their inputs move to the mean position of the memory pins below
# them, and the detailed placement that follows makes room. The nets between
# a multiplexer and its register are then the long ones, which global
# route's design repair buffers.
proc demod_observe_place {} {
    set block [ord::get_db_block]
    set pin_sum [dict create]
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^(A|B)_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set key [$net getName]
            if {[dict exists $pin_sum $key]} {
                lassign [dict get $pin_sum $key] sx sy count
                dict set pin_sum $key [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
            } else {
                dict set pin_sum $key [list $x $y 1]
            }
        }
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[string first .u_observe_ [$inst getName]] >= 0} {
            lappend cells $inst
        }
    }
    # Sums of pin positions below each parity cell and register, leaves
    # first: a cell's inputs are pin nets or outputs of other parity cells.
    set sums [dict create]
    set chains [dict create]
    set pending $cells
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            set total [list 0 0 0]
            set ready 1
            set own {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {[demod_observe_is_register [$inst getName]] && $pin ne "D"} {
                    continue
                }
                set driver [demod_observe_driver [$iterm getNet]]
                if {$driver ne "" && [demod_observe_is_register [[$driver getInst] getName]]} {
                    # The register's own output, which holds it outside test mode
                    continue
                }
                if {$driver ne "" && [string first .u_observe_ [[$driver getInst] getName]] >= 0} {
                    set child [[$driver getInst] getName]
                    if {![dict exists $sums $child]} {
                        set ready 0
                        break
                    }
                    set part [dict get $sums $child]
                } else {
                    set source [demod_observe_source $iterm]
                    set part [list 0 0 0]
                    if {[dict exists $pin_sum [$source getName]]} {
                        set part [dict get $pin_sum [$source getName]]
                    }
                    set net [$iterm getNet]
                    while {[$net getName] ne [$source getName]} {
                        set driver [demod_observe_driver $net]
                        lappend own [$driver getInst]
                        set net [[[$driver getInst] findITerm A] getNet]
                    }
                }
                set total [list [expr {[lindex $total 0] + [lindex $part 0]}] \
                                [expr {[lindex $total 1] + [lindex $part 1]}] \
                                [expr {[lindex $total 2] + [lindex $part 2]}]]
            }
            if {$ready} {
                dict set sums [$inst getName] $total
                dict set chains [$inst getName] $own
            } else {
                lappend next $inst
            }
        }
        if {[llength $next] == [llength $pending]} {
            error "memory_observe: parity cells form a loop or read an unknown cell"
        }
        set pending $next
    }
    set moved 0
    foreach inst $cells {
        lassign [dict get $sums [$inst getName]] sx sy count
        # The registers stay where the clock tree reached them: a register
        # moved after the tree would draw a long clock wire.
        if {$count == 0 || [demod_observe_is_register [$inst getName]]} {
            continue
        }
        set x [expr {int($sx / $count)}]
        set y [expr {int($sy / $count)}]
        foreach cell [concat [list $inst] [dict get $chains [$inst getName]]] {
            if {[$cell isFixed]} {
                continue
            }
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr moved
        }
    }
    return $moved
}

if {![info exists ::demod_observe_splits]} {
    set ::demod_observe_splits 0
}

proc demod_observe_taps {} {
    set block [ord::get_db_block]
    set pin_nets [dict create]
    set taps [dict create]
    set pins 0
    set tap_count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match RM_IHPSG13_* $master]} {
            set wrapper [regsub {\.u_macro$} $name ""]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$net eq "NULL" || ![regexp {^(A|B)_(MEN|WEN|REN|ADDR|DIN|BM)(\[[0-9]+\])?$} $pin]} {
                    continue
                }
                lassign [demod_observe_stem $net] stem inverted constant
                if {$constant} {
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                dict lappend pin_nets [list $wrapper [$stem getName] $inverted] [list $x $y $net]
                incr pins
            }
        } elseif {[regexp {^(.*)\.u_observe_[^.]+\.} $name -> wrapper]} {
            set register [demod_observe_is_register $name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || ($register && [[$iterm getMTerm] getName] ne "D")} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set driver [demod_observe_driver $net]
                if {$driver ne "" && [string first "$wrapper.u_observe_" [[$driver getInst] getName]] == 0} {
                    continue
                }
                set head [demod_observe_head $iterm]
                lassign [demod_observe_stem [$head getNet]] stem inverted constant
                dict lappend taps [list $wrapper [$stem getName] $inverted] $head
                incr tap_count
            }
        }
    }
    if {$pins == 0 || $tap_count == 0} {
        error "memory_observe: $pins memory pins and $tap_count parity inputs found"
    }

    # A chain's pins, in their order along the memory's edge, take its taps
    # in the order of their groups and of the pins within each group. Pins
    # that carry copies of one signal then take the inputs of the copy's own
    # group, neighbouring pins the neighbouring inputs of a parity tree, and
    # each layout step gives a tap the same pin.
    set moved 0
    set missing 0
    dict for {key entries} $pin_nets {
        set chain_taps [expr {[dict exists $taps $key] ? [dict get $taps $key] : {}}]
        set ordered {}
        foreach iterm $chain_taps {
            lappend ordered [list [demod_observe_order $iterm] $iterm]
        }
        set ordered [lsort -dictionary -index 0 $ordered]
        set entries [lsort -real -index 1 [lsort -real -index 0 $entries]]
        set index 0
        foreach entry $entries {
            set net [lindex $entry 2]
            if {$index >= [llength $ordered]} {
                incr missing
                if {$missing <= 10} {
                    puts "memory_observe: no tap for [$net getName] of [lindex $key 0], chain from [lindex $key 1]"
                }
                continue
            }
            set iterm [lindex $ordered $index 1]
            incr index
            if {[[$iterm getNet] getName] ne [$net getName]} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
        }
    }
    set removed [demod_observe_orphans]
    set split [demod_observe_split]
    set placed 0
    if {!$::demod_observe_routed} {
        set placed [demod_observe_place]
    }
    puts "memory_observe: $pins observed memory pins, $moved taps moved onto their pins, $missing pins without a tap,\
        $removed cells left without a load removed, $split buffers for pins with their taps, $placed cells placed\
        by their pins"
    if {$missing > 0} {
        error "memory_observe: $missing memory pins have no observation tap"
    }
}
