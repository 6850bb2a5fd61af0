# =============================================================================
# checks.mk   Floorplan and pin order checks of demod_compact
# =============================================================================

COMPACT_SIGNOFF   ?= signoff/demod_compact.toml
COMPACT_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: compact-check-placed compact-check-floorplan compact-floorplan-bad-inputs \
        compact-check-pin-order compact-pin-order-bad-inputs

# -----------------------------------------------------------------------------
# Placed check DEF
# -----------------------------------------------------------------------------

compact-check-placed: $(COMPACT_CHECK_DIR)/demod.def

$(COMPACT_CHECK_DIR)/constraints_%.rpt: $(COMPACT_RESULTS)/3_3_place_gp.odb $(CONSTRAINTS) flow/check_constraints.tcl
	DEMOD_MODE=$* DEMOD_CHECK_STAGE=3_3_place_gp DEMOD_CHECK_DIR=$(abspath $(COMPACT_CHECK_DIR)) \
	    $(COMPACT_LAYOUT_SCRIPT)$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$*

$(COMPACT_CHECK_DIR)/demod.def: $(foreach mode,$(MODES),$(COMPACT_CHECK_DIR)/constraints_$(mode).rpt) \
                                flow/check_layout.tcl
	DEMOD_CHECK_STAGE=3_3_place_gp DEMOD_CHECK_DIR=$(abspath $(COMPACT_CHECK_DIR)) \
	    $(COMPACT_LAYOUT_SCRIPT)$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=check_layout

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

# COMPACT_FLOORPLAN_DEF=... names any other DEF of the derivative, such as a
# later stage in $(COMPACT_VIEWS).
COMPACT_FLOORPLAN_DEF ?= $(COMPACT_CHECK_DIR)/demod.def

# Level, DEF, flow settings, sign-off configuration
compact_floorplan = python3 scripts/check_floorplan.py --level $(1) --def $(2) --config $(3) --signoff $(4) \
                    $(addprefix --lef ,$(COMPACT_LEFS))

compact-check-floorplan: $(COMPACT_FLOORPLAN_DEF) $(COMPACT_SIGNOFF)
	$(call compact_floorplan,demod_compact,$(COMPACT_FLOORPLAN_DEF),flow/compact.mk,$(COMPACT_SIGNOFF))

# Each level's check must fail on the other level's DEF, and the
# derivative's on its own DEF with one bank turned or moved off the edge.
# A case counts only where the check names the fault that was made.
COMPACT_BAD_DIR  := $(COMPACT_CHECK_DIR)/floorplan_bad_inputs
COMPACT_BASE_DEF ?= $(CHECK_DIR)/demod.def
COMPACT_FLIPPED  ?= u_datapath.u_chip_buffer.bank[0].u_sram.u_macro
COMPACT_MOVED    ?= u_datapath.u_chip_buffer.bank[7].u_sram.u_macro

compact-floorplan-bad-inputs: $(COMPACT_FLOORPLAN_DEF) $(COMPACT_BASE_DEF) $(COMPACT_SIGNOFF)
	@rm -rf $(COMPACT_BAD_DIR) && mkdir -p $(COMPACT_BAD_DIR)
	@python3 tests/move_macro.py --instance '$(COMPACT_FLIPPED)' --orient FS \
	    $(COMPACT_FLOORPLAN_DEF) $(COMPACT_BAD_DIR)/macro_flipped.def
	@python3 tests/move_macro.py --instance '$(COMPACT_MOVED)' --shift-um 20 0 \
	    $(COMPACT_FLOORPLAN_DEF) $(COMPACT_BAD_DIR)/macro_moved.def
	@passed=""; unjudged=""; \
	expect_fail() { name=$$1; fault=$$2; shift 2; log=$(COMPACT_BAD_DIR)/$$name.log; \
	    if "$$@" > $$log 2>&1; then passed="$$passed $$name"; \
	    elif ! grep -q "^FAULT: .*$$fault" $$log; then unjudged="$$unjudged $$name"; fi; \
	    echo "$$name: $$(grep -m1 "^FAULT: .*$$fault" $$log || tail -1 $$log)"; }; \
	expect_fail base_on_compact "starting utilization" \
	    $(call compact_floorplan,demod,$(COMPACT_FLOORPLAN_DEF),flow/config.mk,signoff/demod.toml); \
	expect_fail compact_on_base "die area" \
	    $(call compact_floorplan,demod_compact,$(COMPACT_BASE_DEF),flow/compact.mk,$(COMPACT_SIGNOFF)); \
	expect_fail macro_flipped "does not face its pins south" \
	    $(call compact_floorplan,demod_compact,$(COMPACT_BAD_DIR)/macro_flipped.def,flow/compact.mk,$(COMPACT_SIGNOFF)); \
	expect_fail macro_moved "20.00 um from the west core edge" \
	    $(call compact_floorplan,demod_compact,$(COMPACT_BAD_DIR)/macro_moved.def,flow/compact.mk,$(COMPACT_SIGNOFF)); \
	if [ -n "$$passed" ]; then echo "compact-floorplan-bad-inputs: passed on bad inputs:$$passed"; exit 1; fi; \
	if [ -n "$$unjudged" ]; then echo "compact-floorplan-bad-inputs: failed on another fault:$$unjudged"; exit 1; fi; \
	echo "compact-floorplan-bad-inputs: every check failed on its bad input"

# -----------------------------------------------------------------------------
# Pin order of release 1.2
# -----------------------------------------------------------------------------

# The derivative's abstract and its placed DEF keep release 1.2's pin order
# along each edge. Either one is left out by setting it empty.
COMPACT_ABSTRACT ?= $(BUILD)/handoff/compact/demod.lef
COMPACT_PIN_DEF  ?= $(COMPACT_VIEWS)/3_place.def

compact-check-pin-order: $(COMPACT_ABSTRACT) $(COMPACT_PIN_DEF) views/demod.lef
	@test -n "$(strip $(COMPACT_ABSTRACT)$(COMPACT_PIN_DEF))" \
	    || { echo "compact-check-pin-order: neither an abstract nor a DEF to compare"; exit 1; }
	python3 scripts/pin_order.py views/demod.lef $(if $(strip $(COMPACT_ABSTRACT)),--compare $(COMPACT_ABSTRACT)) \
	    $(if $(strip $(COMPACT_PIN_DEF)),--def $(COMPACT_PIN_DEF))

# Two neighbouring pins of one edge exchange places in a copy of each input.
COMPACT_PIN_BAD  := $(COMPACT_CHECK_DIR)/pin_order_bad_inputs
COMPACT_PIN_EDGE ?= west

compact-pin-order-bad-inputs: $(COMPACT_ABSTRACT) $(COMPACT_PIN_DEF)
	@rm -rf $(COMPACT_PIN_BAD) && mkdir -p $(COMPACT_PIN_BAD)
	@passed=""; unjudged=""; cases=""; \
	expect_fail() { name=$$1; shift; cases="$$cases $$name"; log=$(COMPACT_PIN_BAD)/$$name.log; \
	    if "$$@" > $$log 2>&1; then passed="$$passed $$name"; \
	    elif ! grep -q "^pin_order: $(COMPACT_PIN_EDGE) *differs" $$log; then unjudged="$$unjudged $$name"; fi; \
	    echo "$$name: $$(grep -m1 "first difference" $$log || tail -1 $$log)"; }; \
	$(if $(strip $(COMPACT_ABSTRACT)), \
	    python3 tests/swap_pins.py --edge $(COMPACT_PIN_EDGE) $(COMPACT_ABSTRACT) $(COMPACT_PIN_BAD)/swapped.lef; \
	    expect_fail abstract_swapped $(MAKE) --no-print-directory compact-check-pin-order \
	        COMPACT_ABSTRACT=$(COMPACT_PIN_BAD)/swapped.lef COMPACT_PIN_DEF=;) \
	$(if $(strip $(COMPACT_PIN_DEF)), \
	    python3 tests/swap_pins.py --edge $(COMPACT_PIN_EDGE) $(COMPACT_PIN_DEF) $(COMPACT_PIN_BAD)/swapped.def; \
	    expect_fail def_swapped $(MAKE) --no-print-directory compact-check-pin-order \
	        COMPACT_ABSTRACT= COMPACT_PIN_DEF=$(COMPACT_PIN_BAD)/swapped.def;) \
	if [ -z "$$cases" ]; then echo "compact-pin-order-bad-inputs: neither an abstract nor a DEF to break"; exit 1; fi; \
	if [ -n "$$passed" ]; then echo "compact-pin-order-bad-inputs: passed on bad inputs:$$passed"; exit 1; fi; \
	if [ -n "$$unjudged" ]; then echo "compact-pin-order-bad-inputs: failed before comparing:$$unjudged"; exit 1; fi; \
	echo "compact-pin-order-bad-inputs: the order check failed on every swapped input"
