# =============================================================================
# synth.tcl   Synthesis of demod with gatesyn
# =============================================================================

# Arguments: the output folder, then the design file list written by make
set out_dir     [lindex $argv 0]
set design_list [lindex $argv 1]
source $design_list

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram_dir/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so the netlist holds plain
# flops only. The rest follows the platform's list.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set read_options {}
foreach folder $include_dirs {
    lappend read_options -include $folder
}
foreach define $defines {
    lappend read_options -define $define
}
# Bits of unpacked arrays are named as slang names them in Yosys (-arrays
# bits), which is how sign-off's rtl check reads the RTL: element[351] rather
# than element[7][7][18]. With the default names no register of such an array
# pairs with the RTL by name, and the check's verdict then rests on pairing
# them by other means, which a clean rebuild did not repeat.
read_rtl -top demod -arrays bits -ignore_assertions {*}$read_options {*}$rtl_files

# Registers keep their names, polarity and count so that the register-level
# equivalence checks of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept only to name the cells after their instance, which gives
# the area of each unit. Logic is still optimised across their borders, and
# the netlist is written flat.
set_keep_hierarchy -all -across
set_flatten_separator .

read_sdc -read_dir /opt/signoff constraints/demod_flow.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/demod.v

report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cell_usage.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_estimate -path_count 4   > $out_dir/estimate.rpt

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

# logic_cells counts every cell but buffers, ties and macros, as sign-off does.
# Cells are grouped by the top-level instance that starts their name.
set masters [dict create]
foreach lib_cell [get_lib_cells *] {
    set kind logic
    if {[get_property $lib_cell is_buffer] || [string match sg13g2_tie* [get_name $lib_cell]]} {
        set kind buffer
    } elseif {[string match RM_IHPSG13_* [get_name $lib_cell]]} {
        set kind macro
    }
    dict set masters [get_name $lib_cell] [list $kind [get_property $lib_cell area]]
}

set counts [dict create]
set netlist [open $out_dir/demod.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {![dict exists $masters $master]} {
        continue
    }
    lassign [dict get $masters $master] kind area
    set group [lindex [split $name .] 0]
    if {$group eq $name} {
        set group (top)
    }
    foreach key [list $group total] {
        dict incr counts "$key $kind"
        dict set counts "$key area" [expr {[dict exists $counts "$key area"] ? [dict get $counts "$key area"] + $area : $area}]
    }
}
close $netlist

proc count {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set groups [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set report [open $out_dir/cells.rpt w]
puts $report [format "%-24s %11s %8s %7s %14s" instance logic_cells buffers macros area_um2]
foreach group [concat [lsearch -all -inline -not $groups total] total] {
    puts $report [format "%-24s %11d %8d %7d %14.1f" $group [count $counts "$group logic"] \
        [count $counts "$group buffer"] [count $counts "$group macro"] [count $counts "$group area"]]
}
close $report
