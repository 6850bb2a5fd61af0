# =============================================================================
# views_layout.tcl   Abstract, netlists and parasitics of the final layout
# =============================================================================

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline. The
# supply pins, the antenna figures and the openings at the pins are set
# afterwards from the connections listed below.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

# -----------------------------------------------------------------------------
# Port connections
# -----------------------------------------------------------------------------

set table [open $::env(VIEWS_PORTS) w]
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    puts $table [join [list port $name [$bterm getIoType]] "\t"]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        puts $table [join [list pin $name [$inst getName] [[$inst getMaster] getName] \
            [[$iterm getMTerm] getName] [$iterm getIoType]] "\t"]
    }
}
close $table

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# Filler cells carry no logic, so the timing netlist leaves them out. The
# netlist with supplies keeps every cell for LVS at the chip.
write_verilog -remove_cells $::env(VIEWS_FILL_CELLS) $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $::env(VIEWS_SPEF)
