# =============================================================================
# compact.mk   OpenROAD-flow-scripts settings of demod_compact, release 2.0
# =============================================================================

# The derivative is release 1.2's block on a smaller outline. It takes every
# setting of the base (config.mk) but those below.
include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = compact

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# A die of at most 80% of release 1.2's 5,786,599 um2 (4,629,279 um2) at an
# aspect of 1.35 to 1.45, in whole sites and rows: a core of 5,264 sites by
# 475 rows, with the base's margins of 20 sites and 3 rows, gives a die of
# 2,545.92 by 1,818.18 um (4,628,942 um2, aspect 1.400). Three banks in a row
# take 2,353.44 um, which leaves two bank channels of 86.64 um.
export DEMOD_CORE_WIDTH  = 2526.72
export DEMOD_CORE_HEIGHT = 1795.50

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# The pins keep release 1.2's order along each edge, read from its abstract.
export DEMOD_PIN_ORDER     = $(DEMOD_ROOT)/build/compact/pin_order.tsv
export PRE_IO_PLACEMENT_TCL = $(DEMOD_ROOT)/flow/pins_ordered.tcl

# -----------------------------------------------------------------------------
# Placement and global routing
# -----------------------------------------------------------------------------

# The first placement needed 61% of the free area, above the base's target
# density, and overflowed 7,009 tracks in global routing (runs/ record of
# attempt 1). The bank channels of 86.64 um take cells here, which adds
# 66,000 um2 of room, the densest transforms are padded, and global routing
# keeps less of Metal2 and Metal3 in reserve.
export DEMOD_BLOCKED_CHANNEL = 0

# The 40 um edge channels beside the west pair and the energy column
# overflowed on vertical tracks by up to 14 a gcell (attempt 2), with nets of
# the coherent and noncoherent passes going round the macros. Both sit flush
# with the core edge instead, so those nets pass on the side of the middle
# band, which is 80 um wider for it.
export DEMOD_EDGE_GAP = 0
export PRE_GLOBAL_PLACE_TCL  = $(DEMOD_ROOT)/flow/compact_padding.tcl
export FASTROUTE_TCL         = $(DEMOD_ROOT)/flow/compact_fastroute.tcl

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Sign-off found four outputs of the first routed layout 10% over the 300 fF
# capacitance limit, on nets that the flow's estimates kept under it, so
# repair keeps a fifth of the limit in reserve.
export CAP_MARGIN = 20

# Repair of the first routed layout aimed 0.15 ns beyond zero setup slack and
# drew 14.60 mW, of which 1.09 mW in repair buffers. Aimed 0.05 ns beyond,
# it drew 14.11 mW with 0.09 ns of setup slack left at sign-off.
export SETUP_SLACK_MARGIN = 0.05

# The layout repeats exactly at a fixed thread count, and the derivative was
# closed at seven.
export NUM_CORES = 7
