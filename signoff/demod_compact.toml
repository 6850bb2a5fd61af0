# =============================================================================
# demod_compact.toml   Sign-off configuration of the release 2.0 derivative
# =============================================================================

include = "signoff/demod.limits.toml"
design  = "build/eco/design.json"

# As for release 1.1, every tool's time-out is tripled for this flat block.
patience = 3

# The derivative's RTL and bench are release 1.2's patched copy, which make
# eco-source writes, synthesized by the same script as the base.
[files]
synth = "build/eco/synth/demod.v"
def   = "build/views/compact/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/demod/compact/6_final.gds"

[decks]
extra_rules = false

# -----------------------------------------------------------------------------
# Targets of the derivative
# -----------------------------------------------------------------------------

# At most 80% of release 1.2's die of 5,786,599 um2, at an aspect of 1.35 to
# 1.45, and no more workload power than release 1.2's 13.86 mW
[[goal]]
figure = "die_area_um2"
max    = 4629279

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.35
max    = 1.45

[[goal]]
figure = "power_mw"
max    = 13.86

# The cycle timing of release 1.2 stays.
[[goal]]
figure = "bench_latency_cycles"
max    = 257

[[goal]]
figure = "bench_clear_cycles"
max    = 3247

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

# The derivative's abstract and timing models are committed apart from
# release 1.2's, and must equal what the build writes from its layout.
[[rebuilt]]
committed = "views/compact/*.lef"
built     = "build/handoff/compact/*.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built     = "build/handoff/compact/*.lib"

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
# per rail on each of the north and south edges, in the middle of the die
# margin. The trunks sit on the odd twelfths of the derivative's core width
# (flow/pdn.tcl), and the floorplan check holds these points to them.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1",  220.160,    5.670], ["TopMetal1", 1062.400,    5.670], ["TopMetal1", 1904.640,    5.670],
    ["TopMetal1",  220.160, 1812.510], ["TopMetal1", 1062.400, 1812.510], ["TopMetal1", 1904.640, 1812.510],
]
sources.VSS = [
    ["TopMetal1",  641.280,    5.670], ["TopMetal1", 1483.520,    5.670], ["TopMetal1", 2325.760,    5.670],
    ["TopMetal1",  641.280, 1812.510], ["TopMetal1", 1483.520, 1812.510], ["TopMetal1", 2325.760, 1812.510],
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
