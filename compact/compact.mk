# =============================================================================
# compact.mk   Release 2.0: demod_compact, release 1.2 on a smaller outline
# =============================================================================

# The derivative's RTL is the patched copy that make eco-source writes,
# synthesized by the same script as the base (make eco-synth). Its layout is
# a flow variant with its own settings (flow/compact.mk), built beside the
# base's, which it leaves alone.

COMPACT_DIR     := $(BUILD)/compact
COMPACT_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/demod/$(COMPACT_VARIANT)
COMPACT_REPORTS := $(BUILD)/flow/reports/ihp-sg13g2/demod/$(COMPACT_VARIANT)
COMPACT_VIEWS   := $(VIEWS)/$(COMPACT_VARIANT)
COMPACT_CONFIG  := flow/compact.mk flow/config.mk tools/flow.mk tools/compact_flow.mk
COMPACT_NETLIST := $(ECO_SYNTH_DIR)/demod.v

# -----------------------------------------------------------------------------
# Pin order of release 1.2
# -----------------------------------------------------------------------------

# Read from release 1.2's abstract, which equals release 1.1's
$(COMPACT_DIR)/pin_order.tsv: views/demod.lef scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py views/demod.lef --out $@

# -----------------------------------------------------------------------------
# Content stamps of the derivative's stages
# -----------------------------------------------------------------------------

$(STAMPS)/compact_floorplan.hash: $(COMPACT_NETLIST) $(MEMORY_LEFS) FORCE
	$(call write_stamp,$(COMPACT_NETLIST) $(CONSTRAINTS) $(COMPACT_CONFIG) \
	    flow/outline.tcl flow/scan_cells.tcl flow/scan_insert.tcl flow/make_tracks.tcl \
	    flow/compact_fastroute.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/spare_place.tcl,$(COMPACT_LAYOUT_FLOW))

$(STAMPS)/compact_global_place.hash: $(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_DIR)/pin_order.tsv FORCE
	$(call write_stamp,$(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_DIR)/pin_order.tsv flow/scan_stitch.tcl \
	    flow/spare_place.tcl flow/pins_ordered.tcl flow/place_padding.tcl flow/compact_padding.tcl $(COMPACT_CONFIG),)

$(STAMPS)/compact_place.hash: $(COMPACT_RESULTS)/3_3_place_gp.odb FORCE
	$(call write_stamp,$(COMPACT_RESULTS)/3_3_place_gp.odb $(COMPACT_CONFIG),)

$(STAMPS)/compact_cts.hash: $(COMPACT_RESULTS)/3_place.odb FORCE
	$(call write_stamp,$(COMPACT_RESULTS)/3_place.odb flow/post_cts.tcl flow/port_buffers.tcl \
	    flow/memory_outputs.tcl flow/memory_select.tcl flow/memory_observe.tcl $(CONSTRAINTS) $(COMPACT_CONFIG),)

$(STAMPS)/compact_route.hash: $(COMPACT_RESULTS)/4_cts.odb FORCE
	$(call write_stamp,$(COMPACT_RESULTS)/4_cts.odb flow/memory_select.tcl flow/memory_observe.tcl $(COMPACT_CONFIG),)

$(STAMPS)/compact_gds.hash: $(COMPACT_RESULTS)/5_route.odb FORCE
	$(call write_stamp,$(COMPACT_RESULTS)/5_route.odb $(COMPACT_CONFIG),)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

.PHONY: compact-floorplan compact-global-place compact-place compact-cts compact-route compact-gds
compact-floorplan:    $(COMPACT_RESULTS)/2_floorplan.odb
compact-global-place: $(COMPACT_RESULTS)/3_3_place_gp.odb
compact-place:        $(COMPACT_RESULTS)/3_place.odb $(COMPACT_VIEWS)/3_place.def
compact-cts:          $(COMPACT_RESULTS)/4_cts.odb $(COMPACT_VIEWS)/4_cts.def
compact-route:        $(COMPACT_RESULTS)/5_route.odb $(COMPACT_VIEWS)/5_route.def
compact-gds:          $(COMPACT_RESULTS)/6_final.gds $(COMPACT_VIEWS)/6_final.def

$(COMPACT_RESULTS)/2_floorplan.odb: $(STAMPS)/compact_floorplan.hash
	@mkdir -p $(COMPACT_RESULTS)
	cp $(COMPACT_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v
	cp constraints/demod_flow.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_LAYOUT_FLOW) do-1_synth do-floorplan

$(COMPACT_RESULTS)/3_3_place_gp.odb: $(STAMPS)/compact_global_place.hash
	$(COMPACT_LAYOUT_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(COMPACT_RESULTS)/3_place.odb: $(STAMPS)/compact_place.hash
	$(COMPACT_LAYOUT_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(COMPACT_RESULTS)/4_cts.odb: $(STAMPS)/compact_cts.hash
	$(COMPACT_LAYOUT_FLOW) do-cts

$(COMPACT_RESULTS)/5_1_grt.odb: $(STAMPS)/compact_route.hash
	$(COMPACT_LAYOUT_FLOW) do-5_1_grt

$(COMPACT_RESULTS)/5_route.odb: $(COMPACT_RESULTS)/5_1_grt.odb
	$(COMPACT_LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(COMPACT_RESULTS)/6_final.gds: $(STAMPS)/compact_gds.hash
	$(COMPACT_LAYOUT_FLOW) do-finish do-gds

$(COMPACT_VIEWS)/%.def: $(COMPACT_RESULTS)/%.odb
	@mkdir -p $(@D)
	DEMOD_STAGE=$* DEMOD_DEF=$(abspath $@) \
	    $(COMPACT_LAYOUT_SCRIPT)$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def_$*

$(COMPACT_VIEWS)/6_final.def: $(COMPACT_RESULTS)/6_final.gds

# -----------------------------------------------------------------------------
# Global route of a floorplan attempt
# -----------------------------------------------------------------------------

# Each floorplan attempt is judged at global route: overflow by layer, the
# congestion map and the slack, before detailed routing starts.
.PHONY: compact-grt
compact-grt: $(COMPACT_DIR)/grt/congestion.txt

$(COMPACT_DIR)/grt/congestion.txt: $(COMPACT_VIEWS)/5_1_grt.def scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --report $(COMPACT_REPORTS)/congestion.rpt --def $< \
	    --png $(@D)/congestion.png --bin 14.4 --title "Global route of demod_compact" > $@
	grep -A9 "Final congestion report" $(BUILD)/flow/logs/ihp-sg13g2/demod/$(COMPACT_VARIANT)/5_1_grt.log >> $@
	grep -E "^(tns|wns|worst slack) " $(COMPACT_REPORTS)/5_global_route.rpt >> $@
	cat $@

# -----------------------------------------------------------------------------
# Hand-off views of the derivative
# -----------------------------------------------------------------------------

# Written as for the base, from the derivative's layout. Its abstract and
# timing models are committed apart, in views/compact.
COMPACT_VIEWS_OUT := $(BUILD)/handoff/$(COMPACT_VARIANT)
COMPACT_HANDOFF    = $(MAKE) --no-print-directory VIEWS_OUT=$(COMPACT_VIEWS_OUT) \
                     VIEWS_DB=$(COMPACT_RESULTS)/6_final.odb VIEWS_GDS=$(COMPACT_RESULTS)/6_final.gds \
                     VIEWS_DEF=$(COMPACT_VIEWS)/6_final.def VIEWS_AFTER=compact-gds \
                     VIEWS_COMMITTED=views/$(COMPACT_VARIANT) SIGNOFF_CONFIG=signoff/demod_compact.toml

.PHONY: compact-views compact-views-update compact-check-views
compact-views:
	$(COMPACT_HANDOFF) views

compact-views-update: compact-views
	$(COMPACT_HANDOFF) views-update

compact-check-views:
	$(COMPACT_HANDOFF) check-views

# -----------------------------------------------------------------------------
# Project checks of the derivative
# -----------------------------------------------------------------------------

# The checks of checks.mk run on the derivative's database, netlist, GDS and
# sign-off output, with release 1.2's patched bench copy and its cases. Its
# scan chains are its own, so the capture is recorded from its own netlist.
COMPACT_CHECK_OUT := $(BUILD)/checks/$(COMPACT_VARIANT)
COMPACT_FINAL_DEF := $(COMPACT_VIEWS)/6_final.def
COMPACT_SETTINGS   = CHECK_RESULTS=$(COMPACT_RESULTS) CHECKS=$(COMPACT_CHECK_OUT) \
                     SIGNOFF_OUT=$(BUILD)/signoff/demod_compact SIGNOFF_CONFIG=signoff/demod_compact.toml \
                     DESIGN_JSON=$(ECO_DESIGN) RESET_X_NETLIST=$(COMPACT_NETLIST) GRID_DEF=$(COMPACT_FINAL_DEF) \
                     SCAN_REPORT=$(COMPACT_REPORTS)/3_scan_chains.rpt SPARES_DEF=$(COMPACT_FINAL_DEF)

.PHONY: compact-checks compact-power-corners
compact-checks: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory checks $(COMPACT_SETTINGS)

compact-power-corners:
	@$(MAKE) --no-print-directory power-corners $(COMPACT_SETTINGS)

# -----------------------------------------------------------------------------
# Flow checks of the derivative, as in continuous integration
# -----------------------------------------------------------------------------

# The placed netlist of the derivative is proved against release 1.2's
# patched RTL, with the job of the base (tools/flow.mk).
COMPACT_CHECK_DIR := $(BUILD)/checks/compact_placed

.PHONY: compact-equivalence compact-signoff-early
compact-equivalence: $(COMPACT_CHECK_DIR)/demod.def $(ECO_DESIGN)
	mkdir -p $(BUILD)
	folder=$$(realpath $(BUILD))/compact_equivalence; \
	rm -rf $$folder && mkdir -p $$folder/in; \
	cp $(COMPACT_CHECK_DIR)/demod_equivalence.v $$folder/in/demod.v; \
	cp -r $(ECO_SYNTH_DIR)/stages $$folder/in/stages; \
	$(REFERENCE_COMMAND) $(foreach folder,$(call eco_field,inc),-I $(folder)) \
	    $(foreach define,$(call eco_field,defines),-D $(define)) \
	    -o $$folder/in/reference.v --findings $$folder/in/findings.txt $(call eco_field,files); \
	cd $$folder; \
	printf '%s\n' "$$EQUIVALENCE_JOB" | sed "s/@GOLDEN_X@/$$($(EQUIVALENCE_X))/" > job.yaml; \
	$(EQUIVALENCE_COMMAND) job.yaml

compact-signoff-early: $(COMPACT_CHECK_DIR)/demod.def $(ECO_DESIGN)
	signoff run signoff/demod_compact.toml --early $(COMPACT_CHECK_DIR)/demod.def \
	    --out $(BUILD)/signoff/compact_early -j $(THREADS)

# -----------------------------------------------------------------------------
# Pictures of the derivative
# -----------------------------------------------------------------------------

# The layout as for the base, and the global-route congestion map beside it
.PHONY: compact-picture
compact-picture: $(COMPACT_VIEWS)/demod_compact_layout.png

$(COMPACT_VIEWS)/demod_compact_layout.png: $(COMPACT_VIEWS)/6_final.def flow/layout_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEMOD_DEF=$< DEMOD_IMAGE=$@ DEMOD_IMAGE_WIDTH=800 \
	    DEMOD_MACRO_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/layout_image.tcl

# -----------------------------------------------------------------------------
# Floorplan and pin order of the final layout
# -----------------------------------------------------------------------------

.PHONY: compact-check-layout
compact-check-layout:
	@status=0; \
	$(MAKE) --no-print-directory compact-check-floorplan COMPACT_FLOORPLAN_DEF=$(COMPACT_FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory compact-check-pin-order COMPACT_ABSTRACT=$(COMPACT_VIEWS_OUT)/demod.lef \
	    COMPACT_PIN_DEF=$(COMPACT_FINAL_DEF) || status=1; \
	exit $$status
