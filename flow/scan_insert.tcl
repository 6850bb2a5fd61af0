# =============================================================================
# scan_insert.tcl   Swap every flop for its mux-D scan twin
# =============================================================================

source $::env(DEMOD_ROOT)/flow/scan_cells.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# The memories' scan observation cells were held through the dead-logic
# removal of the floorplan (outline.tcl). The flops among them are swapped
# below, and all of them get their loads from the stitching.
foreach inst [$block getInsts] {
    if {[string first .u_observe_ [$inst getName]] >= 0} {
        $inst setDoNotTouch 0
    }
}

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "demod has no scan_en port"
}
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $scan_en connect $enable_net
}

# The scan twins have two more pins, so the master cannot be swapped in place.
# Each flop is rebuilt under its own name with its nets, and its scan enable
# joins scan_en. The scan data pins are wired when the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $plain]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $plain]] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}

puts "Scan insertion: $swapped flops replaced by mux-D scan flops"
