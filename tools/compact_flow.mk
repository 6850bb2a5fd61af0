# =============================================================================
# compact_flow.mk   Tool command lines of the derivative demod_compact
# =============================================================================

# The derivative's layout runs the layout flow with its own settings
# (flow/compact.mk) on the patched RTL's netlist, which the same synthesis
# script writes (make eco-synth), in a flow variant of its own.
COMPACT_VARIANT := compact

COMPACT_LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=$(CURDIR)/flow/compact.mk \
                      WORK_HOME=$(abspath $(BUILD)/flow) \
                      SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_DIR)/demod.v) \
                      FLOW_VARIANT=$(COMPACT_VARIANT) \
                      OPENROAD_EXE=/usr/local/bin/laypnr

# A script of the layout tool run in the derivative's flow environment
COMPACT_LAYOUT_SCRIPT = $(COMPACT_LAYOUT_FLOW) run RUN_SCRIPT=
