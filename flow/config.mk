# =============================================================================
# config.mk   OpenROAD-flow-scripts settings for demod
# =============================================================================

export DEMOD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = demod
export DESIGN_NICKNAME = demod
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(DEMOD_ROOT)/build/synth/demod.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(DEMOD_ROOT)/constraints/demod_flow.sdc

# The flow drops SDC_FILE after synthesis, so the clock tree step reads the
# constraints again under this name.
export DEMOD_SDC = $(SDC_FILE)

# Spare cells are held through the floorplan's dead-logic removal here, and
# spread on a grid before the chains are stitched (scan_stitch.tcl).
export POST_SYNTH_TCL = $(DEMOD_ROOT)/flow/spare_place.tcl

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

DEMOD_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DEMOD_MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x32_c2_bm_bist

export CORNERS         = slow fast
# The layout reads copies of the memories' abstracts that give every input's
# gate area on Metal2 too (scripts/memory_lef.py), so that its antenna check
# and repair count the Metal2 wire into each pin as sign-off's check does.
export ADDITIONAL_LEFS = $(foreach macro,$(DEMOD_MACROS),$(DEMOD_ROOT)/build/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(DEMOD_MACROS),$(DEMOD_SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(DEMOD_MACROS),$(DEMOD_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach macro,$(DEMOD_MACROS),$(DEMOD_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES       = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline frozen at RTL freeze: the cell area after scan (1,376,937 um2)
# plus the macro area (1,635,374 um2) at 53% utilization and an aspect ratio
# of 1.4, in whole sites and rows. It is wider than a row of three banks
# with two channels (2,433.44 um). Each facing channel of the energy column
# holds the capture and accumulation logic of two memories, which did not
# fit in 60 um and spilled above the column.
export DEMOD_CORE_WIDTH     = 2820.96
export DEMOD_CORE_HEIGHT    = 2014.74
export DEMOD_MACRO_CHANNEL  = 40.0
export DEMOD_ENERGY_CHANNEL = 100.0
export DEMOD_CAPTURE_BAND   = 100.0

export PRE_FLOORPLAN_TCL   = $(DEMOD_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL  = $(DEMOD_ROOT)/flow/scan_insert.tcl
export MAKE_TRACKS         = $(DEMOD_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(DEMOD_ROOT)/flow/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(DEMOD_ROOT)/flow/macro_place.tcl
export TAPCELL_TCL         = $(DEMOD_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(DEMOD_ROOT)/flow/pdn.tcl

# Macros keep channels of 40 um or more between them, but cells keep off them
# by 5 um only, because each bank's read data is captured within about 30 um
# of its pins.
export MACRO_PLACE_HALO = 5 5

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DEMOD_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(DEMOD_ROOT)/flow/pins_fixed.tcl
export DEMOD_PIN_ORDER               = $(DEMOD_ROOT)/build/pins/pin_places.tsv
export PRE_GLOBAL_PLACE_TCL          = $(DEMOD_ROOT)/flow/place_padding.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Liberty limits every IHP cell to a fanout of 8, clock buffers included.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 200

# Unbounded, the tree builder spent 1.3 ns of skew on data paths, which puts
# port registers far from the mean arrival. The skew bound keeps every
# register within 0.3 ns. A clock slew of 0.15 ns at the slow corner stays
# below sign-off's 150 ps at typical and shortens the trunk. CTS_ARGS
# replaces the variables above, so they are repeated as options.
export CTS_MAX_SKEW = 0.3
export CTS_MAX_SLEW = 0.15
export CTS_ARGS     = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                      -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                      -distance_between_buffers $(CTS_BUF_DISTANCE) \
                      -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW)

# Timing repair waits for POST_CTS_TCL, which reads the constraints against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DEMOD_ROOT)/flow/post_cts.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold into the SRAM inputs needs margin beyond the cells' own. Sign-off
# reads setup with 1.12 times the extracted capacitance at the slow corner.
# On the die-wide enable paths into the block clock gate, whose setup time
# grows with the input slew, that came to 0.37 ns below the layout tool's
# figure, so setup repair aims 0.3 ns beyond zero. Hold repair after the
# tree and at global route buffers only behind the memories' test selection.
export SETUP_SLACK_MARGIN   = 0.3
export HOLD_SLACK_MARGIN    = 0.1
export TNS_END_PERCENT      = 100

# The last slew repair runs on global routes. A parity cell's 1 mm wire to
# the energy column's read enable read 2.52 ns after detailed routing against
# a limit of 2.51 ns, so slew is repaired with a tenth to spare.
export SLEW_MARGIN          = 10
export PRE_GLOBAL_ROUTE_TCL = $(DEMOD_ROOT)/flow/memory_select.tcl

# -----------------------------------------------------------------------------
# Routing and fill
# -----------------------------------------------------------------------------

# Decap cells break the kit's rule M1.b, so the rows are filled with plain
# filler cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
