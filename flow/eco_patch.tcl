# =============================================================================
# eco_patch.tcl   Release 1.2 spare-cell patch on the release 1.1 layout
# =============================================================================

read_db $::env(ECO_BASE_DB)

set block [ord::get_db_block]
set ::touched_nets {}

# Each call moves one pin onto a net, made if it is new. Every net whose pins
# change loses its wiring, so that only these nets are routed again.
proc reconnect {instance_name pin_name net_name} {
    set block    [ord::get_db_block]
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "no instance $instance_name"
    }
    set pin [$instance findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "no pin $pin_name on $instance_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    set old_net [$pin getNet]

    # Spare cells and their tie nets are dont_touch, which odb enforces on
    # every edit, so the mark is lifted for the edit and set again.
    set held {}
    foreach object [list $instance $old_net $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old_net ne "NULL"} {
        lappend ::touched_nets [$old_net getName]
        $pin disconnect
    }
    $pin connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    lappend ::touched_nets $net_name
}

# -----------------------------------------------------------------------------
# Soft bits: 6'h20 from the saturator becomes 6'h21
# -----------------------------------------------------------------------------

# The six soft-bit registers load the saturator's output through a hold
# multiplexer on their D pins. A D pin carries the saturator's bit whenever
# difference_valid loads the register, so the detection of 6'h20 reads the D
# nets of bits 31 to 35 and is qualified by difference_valid, and bit 30
# takes the OR. A held value is never changed.
# D nets of the soft-bit registers: bit 30 _3295_, 31 _3298_, 32 _3296_,
# 33 _3346_, 34 _3297_ and 35 _1231_.

# Bits 4 to 1 all zero
reconnect {u_spare_cells.cluster[69].u_nor_0} A  {u_datapath.u_coherent.u_dual_max._3297_}
reconnect {u_spare_cells.cluster[69].u_nor_0} B  {u_datapath.u_coherent.u_dual_max._3346_}
reconnect {u_spare_cells.cluster[69].u_nor_0} Y  {eco_soft_bits_4_3_low}
reconnect {u_spare_cells.cluster[69].u_nor_1} A  {u_datapath.u_coherent.u_dual_max._3296_}
reconnect {u_spare_cells.cluster[69].u_nor_1} B  {u_datapath.u_coherent.u_dual_max._3298_}
reconnect {u_spare_cells.cluster[69].u_nor_1} Y  {eco_soft_bits_2_1_low}
reconnect {u_spare_cells.cluster[69].u_nand_0} A  {eco_soft_bits_4_3_low}
reconnect {u_spare_cells.cluster[69].u_nand_0} B  {eco_soft_bits_2_1_low}
reconnect {u_spare_cells.cluster[69].u_nand_0} Y  {eco_soft_bits_4_1_set}
reconnect {u_spare_cells.cluster[69].u_inv_0} A  {eco_soft_bits_4_1_set}
reconnect {u_spare_cells.cluster[69].u_inv_0} Y  {eco_soft_bits_4_1_low}

# Sign set in a loaded value
reconnect {u_spare_cells.cluster[69].u_nand_1} A  {u_datapath.u_coherent.u_dual_max.difference_valid}
reconnect {u_spare_cells.cluster[69].u_nand_1} B  {u_datapath.u_coherent.u_dual_max._1231_}
reconnect {u_spare_cells.cluster[69].u_nand_1} Y  {eco_soft_negative_load_n}
reconnect {u_spare_cells.cluster[69].u_inv_1} A  {eco_soft_negative_load_n}
reconnect {u_spare_cells.cluster[69].u_inv_1} Y  {eco_soft_negative_load}

# Bit 0 forced on -32
reconnect {u_spare_cells.cluster[69].u_and_or} A1 {eco_soft_bits_4_1_low}
reconnect {u_spare_cells.cluster[69].u_and_or} A2 {eco_soft_negative_load}
reconnect {u_spare_cells.cluster[69].u_and_or} B1 {u_datapath.u_coherent.u_dual_max._3295_}
reconnect {u_spare_cells.cluster[69].u_and_or} X  {eco_soft_bit_0}
reconnect {u_datapath.u_coherent.u_dual_max.result_soft[30]$_DFFE_PN0P_} D  {eco_soft_bit_0}

# -----------------------------------------------------------------------------
# Identifier: revision 1 becomes 2
# -----------------------------------------------------------------------------

# ID's bit 0 enters the reply's bit-0 OR tree as decode_select[0] on B1 of
# u_config._0800_, a term of its own. That pin moves onto cluster 51's free
# tie-low net, which removes ID's bit 0 exactly as the RTL does. Clearing the
# bit at the register's D pin instead differs from the RTL where another
# select is set with decode_select[0] (run 47, equiv).
reconnect {u_config._0800_} B1 {u_spare_cells._0008_}

# The reply register loads read_data through a hold multiplexer, and
# u_config._0350_ is the inverted accepted read. An accepted read of ID
# (decode_select[0]) sets bit 1 of the loaded value, and a held reply stays.
reconnect {u_spare_cells.cluster[51].u_inv_0} A  {u_config._0350_}
reconnect {u_spare_cells.cluster[51].u_inv_0} Y  {eco_read_accepted}
reconnect {u_spare_cells.cluster[51].u_nand_0} A  {eco_read_accepted}
reconnect {u_spare_cells.cluster[51].u_nand_0} B  {u_config.decode_select[0]}
reconnect {u_spare_cells.cluster[51].u_nand_0} Y  {eco_identifier_read_n}

# Bit 1 set
reconnect {u_spare_cells.cluster[51].u_inv_1} A  {u_config._0552_}
reconnect {u_spare_cells.cluster[51].u_inv_1} Y  {eco_reply_bit_1_n}
reconnect {u_spare_cells.cluster[51].u_nand_1} A  {eco_reply_bit_1_n}
reconnect {u_spare_cells.cluster[51].u_nand_1} B  {eco_identifier_read_n}
reconnect {u_spare_cells.cluster[51].u_nand_1} Y  {eco_reply_bit_1}
reconnect {u_config.reply_data[1]$_DFFE_PN0P_} D  {eco_reply_bit_1}

# -----------------------------------------------------------------------------
# Nets over spare pins
# -----------------------------------------------------------------------------

# A held Metal2 wire that covers a used spare pin leaves the router no access
# point to it (DRT-0073), so that net is routed again with the patch.
proc reroute {net_name} {
    if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
        error "no net $net_name"
    }
    lappend ::touched_nets $net_name
}

# Over the Y pin of cluster 69's first inverter
reroute {net4562}

# -----------------------------------------------------------------------------
# Wiring of the touched nets
# -----------------------------------------------------------------------------

# The spare outputs' own nets are left without pins and are removed.
set rerouted {}
foreach net_name [lsort -unique $::touched_nets] {
    set net [$block findNet $net_name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco: removed empty net $net_name"
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbWire_destroy $wire
        $net setDoNotTouch $held
    }
    lappend rerouted $net_name
}

set listing [open $::env(ECO_NETS) w]
puts $listing [join $rerouted \n]
close $listing
puts "eco: [llength $rerouted] nets to route"

write_db $::env(ECO_PATCHED_DB)
write_def $::env(ECO_PATCHED_DEF)
