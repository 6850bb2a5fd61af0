# =============================================================================
# Makefile   Synthesis, layout and checks of demod
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD       ?= build
DESIGN_JSON ?= $(BUILD)/eco/design.json
SYNTH_DIR   := $(BUILD)/synth
RESULTS     := $(BUILD)/flow/results/ihp-sg13g2/demod/base
REPORTS     := $(BUILD)/flow/reports/ihp-sg13g2/demod/base
VIEWS       := $(BUILD)/views
CHECK_DIR   := $(BUILD)/checks/placed
STAMPS      := $(BUILD)/stamps
MODES       := flow func shift bist

include tools/flow.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

design_field = $(shell python3 -c 'import json, sys; \
    value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
    print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))' 2>/dev/null)

MEMORY_LEFS := $(foreach macro,$(SRAM_MACROS),$(BUILD)/lef/$(macro).lef)
RTL_FILES   = $(call design_field,files)
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_CONFIG = flow/config.mk tools/flow.mk

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage's stamp lists the hashes of its inputs and its command. It is
# rewritten only when these change, so stages follow content, not file dates.
# A stamp first makes the stage's inputs, and a missing input fails it.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.hash: $(DESIGN_JSON) FORCE
	$(call write_stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),$(SYNTH_COMMAND))

$(STAMPS)/floorplan.hash: $(SYNTH_DIR)/demod.v $(MEMORY_LEFS) FORCE
	$(call write_stamp,$(SYNTH_DIR)/demod.v $(MEMORY_LEFS) $(CONSTRAINTS) $(FLOW_CONFIG) \
	    flow/outline.tcl flow/scan_cells.tcl flow/scan_insert.tcl flow/make_tracks.tcl \
	    flow/fastroute.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/spare_place.tcl,$(LAYOUT_FLOW))

$(STAMPS)/global_place.hash: $(RESULTS)/2_floorplan.odb $(BUILD)/pins/pin_places.tsv FORCE
	$(call write_stamp,$(RESULTS)/2_floorplan.odb $(BUILD)/pins/pin_places.tsv flow/scan_stitch.tcl \
	    flow/spare_place.tcl flow/pins_fixed.tcl \
	    flow/place_padding.tcl $(FLOW_CONFIG),)

$(STAMPS)/place.hash: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call write_stamp,$(RESULTS)/3_3_place_gp.odb $(FLOW_CONFIG),)

$(STAMPS)/cts.hash: $(RESULTS)/3_place.odb FORCE
	$(call write_stamp,$(RESULTS)/3_place.odb flow/post_cts.tcl flow/port_buffers.tcl \
	    flow/memory_outputs.tcl flow/memory_select.tcl flow/memory_observe.tcl $(CONSTRAINTS) $(FLOW_CONFIG),)

$(STAMPS)/route.hash: $(RESULTS)/4_cts.odb FORCE
	$(call write_stamp,$(RESULTS)/4_cts.odb flow/memory_select.tcl flow/memory_observe.tcl $(FLOW_CONFIG),)

$(STAMPS)/gds.hash: $(RESULTS)/5_route.odb FORCE
	$(call write_stamp,$(RESULTS)/5_route.odb $(FLOW_CONFIG),)

# -----------------------------------------------------------------------------
# Memory abstracts of the layout
# -----------------------------------------------------------------------------

$(BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef scripts/memory_lef.py
	python3 scripts/memory_lef.py $< $@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/demod.v

$(SYNTH_DIR)/demod.v: $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@printf 'set rtl_files    {%s}\nset include_dirs {%s}\nset defines      {%s}\n' \
	    '$(RTL_FILES)' '$(call design_field,inc)' '$(call design_field,defines)' > $(SYNTH_DIR)/design.tcl
	$(SYNTH_COMMAND) $(SYNTH_DIR) $(SYNTH_DIR)/design.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.rpt

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

.PHONY: floorplan global_place place cts route gds
floorplan:    $(RESULTS)/2_floorplan.odb
global_place: $(RESULTS)/3_3_place_gp.odb
place:        $(RESULTS)/3_place.odb $(VIEWS)/3_place.def
cts:          $(RESULTS)/4_cts.odb $(VIEWS)/4_cts.def
route:        $(RESULTS)/5_route.odb $(VIEWS)/5_route.def
gds:          $(RESULTS)/6_final.gds $(VIEWS)/6_final.def

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/demod.v $(RESULTS)/1_2_yosys.v
	cp constraints/demod_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan

# The pins keep the places of the committed abstract (flow/pins_fixed.tcl).
$(BUILD)/pins/pin_places.tsv: views/demod.lef scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py views/demod.lef --out $@

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.hash
	$(LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash
	$(LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(LAYOUT_FLOW) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(LAYOUT_FLOW) do-route

$(RESULTS)/6_final.gds: $(STAMPS)/gds.hash
	$(LAYOUT_FLOW) do-finish do-gds

# Sign-off and OpenROAD read DEF, not the layout tool's own database.
$(VIEWS)/%.def: $(RESULTS)/%.odb
	@mkdir -p $(VIEWS)
	DEMOD_STAGE=$* DEMOD_DEF=$(abspath $@) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def_$*

$(VIEWS)/6_final.def: $(RESULTS)/6_final.gds

# Picture of the final layout for the README, drawn by OpenROAD's viewer
# without a display.
.PHONY: picture
picture: $(VIEWS)/demod_layout.png

$(VIEWS)/demod_layout.png: $(VIEWS)/6_final.def flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEMOD_DEF=$< DEMOD_IMAGE=$@ DEMOD_IMAGE_WIDTH=800 \
	    DEMOD_MACRO_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/layout_image.tcl

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci ci-flow ci-signoff check-placed equivalence signoff-early

# Fragments of the verification targets add their own prerequisites to ci.
ci: ci-signoff ci-flow

ci-signoff: model-test bench-probes bench-checks bench-queue bench-resets formal eco-model-test
	signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)

.PHONY: model-test
model-test:
	python3 model/test_model.py
	python3 model/function_test_faults.py

ci-flow: check-placed check-floorplan equivalence signoff-early

check-placed: $(CHECK_DIR)/demod.def

$(CHECK_DIR)/constraints_%.rpt: $(RESULTS)/3_3_place_gp.odb $(CONSTRAINTS) flow/check_constraints.tcl
	DEMOD_MODE=$* DEMOD_CHECK_STAGE=3_3_place_gp DEMOD_CHECK_DIR=$(abspath $(CHECK_DIR)) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$*

$(CHECK_DIR)/demod.def: $(foreach mode,$(MODES),$(CHECK_DIR)/constraints_$(mode).rpt) flow/check_layout.tcl
	DEMOD_CHECK_STAGE=3_3_place_gp DEMOD_CHECK_DIR=$(abspath $(CHECK_DIR)) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=check_layout

# The equivalence checker refuses paths through links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
export EQUIVALENCE_JOB

equivalence: $(CHECK_DIR)/demod.def
	mkdir -p $(BUILD)
	folder=$$(realpath $(BUILD))/equivalence; \
	rm -rf $$folder && mkdir -p $$folder/in; \
	cp $(CHECK_DIR)/demod_equivalence.v $$folder/in/demod.v; \
	cp -r $(SYNTH_DIR)/stages $$folder/in/stages; \
	$(REFERENCE_COMMAND) $(foreach folder,$(call design_field,inc),-I $(folder)) \
	    $(foreach define,$(call design_field,defines),-D $(define)) \
	    -o $$folder/in/reference.v --findings $$folder/in/findings.txt $(RTL_FILES); \
	cd $$folder; \
	printf '%s\n' "$$EQUIVALENCE_JOB" | sed "s/@GOLDEN_X@/$$($(EQUIVALENCE_X))/" > job.yaml; \
	$(EQUIVALENCE_COMMAND) job.yaml

signoff-early: $(CHECK_DIR)/demod.def
	signoff run signoff/demod.toml --early $(CHECK_DIR)/demod.def --out $(BUILD)/signoff/early -j $(THREADS)

# -----------------------------------------------------------------------------
# Timing by mode after detailed placement
# -----------------------------------------------------------------------------

PLACED_TIMING := $(BUILD)/checks/3_place

.PHONY: timing-place
timing-place: $(foreach mode,func shift bist,$(PLACED_TIMING)/constraints_$(mode).rpt)

$(PLACED_TIMING)/constraints_%.rpt: $(RESULTS)/3_place.odb $(CONSTRAINTS) flow/check_constraints.tcl
	DEMOD_MODE=$* DEMOD_CHECK_STAGE=3_place DEMOD_CHECK_DIR=$(abspath $(PLACED_TIMING)) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=timing_place_$*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_FLAGS ?=

# The hand-off views are built first, since sign-off holds the committed
# ones equal to them, and checked after it with the project's checks.
.PHONY: signoff
signoff: gds views
	status=0; signoff run signoff/demod.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory power-corners || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

.PHONY: check-floorplan
check-floorplan: $(CHECK_DIR)/demod.def
	python3 scripts/check_floorplan.py --def $(CHECK_DIR)/demod.def --config flow/config.mk --signoff signoff/demod.toml \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(SRAM_MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef)

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(BUILD)/flow $(VIEWS) $(BUILD)/checks $(BUILD)/equivalence $(BUILD)/handoff $(STAMPS)

# =============================================================================
# Verification targets (bench, cases, checks) are defined in these fragments
# =============================================================================

-include tools/sim.mk tools/checks.mk tools/views.mk

# Release 1.2's source patch, and its metal-only change on the release 1.1
# base, which make signoff no longer builds
include eco/eco.mk
include tools/eco_checks.mk

# Release 2.0's derivative on a smaller outline, deferred and outside make
# signoff and CI
include tools/compact_flow.mk
include compact/compact.mk
include compact/checks.mk

# The design file is the patched copy's, which the fragments above read as
# they are parsed, so make writes the copy first and then reads them again.
-include $(ECO_DIR)/source.mk
