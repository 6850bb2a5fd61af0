# =============================================================================
# eco_load.tcl   Spliced ECO layout as the flow's filled database
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)

write_db $::env(ECO_DB)
