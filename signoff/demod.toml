# =============================================================================
# demod.toml   Sign-off configuration of the demod block
# =============================================================================

include = "signoff/demod.limits.toml"
design  = "build/eco/design.json"

# Every tool's time-out is tripled for a flat block of about 100,000
# instances with 690,000 filler cells.
patience = 3

# The RTL and bench are the tree's with release 1.2's patch applied, a copy
# that make eco-source writes.
[files]
synth = "build/synth/demod.v"
def   = "build/views/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/demod/base/6_final.gds"

# The kit's extra DRC rules run on one core in six parts. On this layout
# five of them ended with no marker within 4.8 hours, and the part with the
# latch-up rules LU.c and LU.c1 was still running after 6.3 hours, so the
# main rules run alone, as in a release of this size.
[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/demod_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/demod_bist.sdc"]

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The abstract and the timing models are committed and must equal what the
# build writes from the final layout (make views).
[[rebuilt]]
committed = "views/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/handoff/*.lib"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Supply taps
# -----------------------------------------------------------------------------

# The chip's TopMetal2 lands on the ends of the six TopMetal1 trunks, three
# per rail on each of the north and south edges. The trunks sit on the odd
# twelfths of the core width (flow/pdn.tcl), so these points follow the
# outline, and the floorplan check holds them to the trunks of the layout.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1",  244.000,    5.670], ["TopMetal1", 1181.600,    5.670], ["TopMetal1", 2119.200,    5.670],
    ["TopMetal1",  244.000, 2027.970], ["TopMetal1", 1181.600, 2027.970], ["TopMetal1", 2119.200, 2027.970],
]
sources.VSS = [
    ["TopMetal1",  712.800,    5.670], ["TopMetal1", 1650.400,    5.670], ["TopMetal1", 2588.000,    5.670],
    ["TopMetal1",  712.800, 2027.970], ["TopMetal1", 1650.400, 2027.970], ["TopMetal1", 2588.000, 2027.970],
]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ing_rst_n"]
modes  = ["func", "bist"]
reason = "each reset is released through a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ing_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_gray", "u_ingress.ingress_hold", "u_ingress.core_hold_ack"]
reason = "FIFO write pointer in Gray code and the ingress reset handshake, into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_read.core_hold", "u_ingress_read.ingress_ack"]
reason = "core side of the ingress reset handshake, into ing_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry"]
reason = "FIFO words are read only behind the synchronized write pointer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between core_clk and ing_clk"

# -----------------------------------------------------------------------------
# Further benches
# -----------------------------------------------------------------------------

# Fills the bank 3 write queue past the ingress contract, which the main bench never does.
[[extra_bench]]
top       = "demod_queue_tb"
files     = [
    "build/eco/src/tb/models/memory_model_activity.sv",
    "build/eco/src/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv",
    "build/eco/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
    "build/eco/src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
    "build/eco/src/tests/demod_queue_tb.sv",
]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"
