# =============================================================================
# patched_registers.txt   Scan flops whose capture the ECO may change
# =============================================================================

# Reason: the patch feeds their D pins
u_datapath.u_coherent.u_dual_max.result_soft[30]$_DFFE_PN0P_
u_config.reply_data[0]$_DFFE_PN0P_
u_config.reply_data[1]$_DFFE_PN0P_
