# =============================================================================
# eco.mk   Release 1.2 metal-only change on the release 1.1 base
# =============================================================================

ECO_DIR    := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCH  := eco/demod_eco.patch

# Files that the patch may touch are copied whole, so that the copy builds
# and tests like the tree itself.
ECO_COPIED := rtl tb tests model design.json

# -----------------------------------------------------------------------------
# Patched copy of the sources
# -----------------------------------------------------------------------------

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(STAMPS)/eco_source.hash: FORCE
	$(call write_stamp,$(ECO_PATCH) scripts/eco_design.py $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f),)

$(ECO_DESIGN): $(STAMPS)/eco_source.hash
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 scripts/eco_design.py --design $(ECO_SOURCE)/design.json --prefix $(ECO_SOURCE) --out $@

$(ECO_DIR)/source.mk: $(ECO_DESIGN)
	@printf '# Written by make once the patched copy is up to date\n' > $@

# The patched model's own tests, in the copy
.PHONY: eco-model-test
eco-model-test: $(ECO_DESIGN)
	cd $(ECO_SOURCE) && python3 model/test_model.py

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The equivalence check of the ECO compares the patched layout's netlist with
# this one, register by register.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
eco_field      = $(shell python3 -c 'import json; \
    value = json.load(open("$(ECO_DESIGN)")).get("$(1)") or []; \
    print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))')

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/demod.v

$(STAMPS)/eco_synth.hash: $(ECO_DESIGN) FORCE
	$(call write_stamp,$(ECO_DESIGN) $(call eco_field,files) tools/synth.tcl $(CONSTRAINTS),$(SYNTH_COMMAND))

$(ECO_SYNTH_DIR)/demod.v: $(STAMPS)/eco_synth.hash
	@mkdir -p $(ECO_SYNTH_DIR)
	@printf 'set rtl_files    {%s}\nset include_dirs {%s}\nset defines      {%s}\n' \
	    '$(call eco_field,files)' '$(call eco_field,inc)' '$(call eco_field,defines)' > $(ECO_SYNTH_DIR)/design.tcl
	$(SYNTH_COMMAND) $(ECO_SYNTH_DIR) $(ECO_SYNTH_DIR)/design.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Patch, routing and final database
# -----------------------------------------------------------------------------

# The base is release 1.1's layout, rebuilt from the tree. The patch starts
# only once the rebuilt base matches the committed digest and the tools are
# those of tools/README.rst (check-base).
ECO_VARIANT  := eco
ECO_RESULTS  := $(BUILD)/flow/results/ihp-sg13g2/demod/$(ECO_VARIANT)
ECO_WORK     := $(ECO_DIR)/layout
ECO_DEF      := $(VIEWS)/$(ECO_VARIANT)/6_final.def
ECO_FLOW      = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

# Patch layers, chosen ahead of routing
ECO_BOTTOM_LAYER := Metal2
ECO_TOP_LAYER    := Metal4

.PHONY: eco-patch eco-route eco-layout
eco-patch:  $(ECO_WORK)/patched.def
eco-route:  $(ECO_WORK)/spliced.def
eco-layout: $(ECO_RESULTS)/6_final.gds $(ECO_DEF)

$(STAMPS)/eco_patch.hash: $(RESULTS)/6_final.odb FORCE
	$(call write_stamp,$(RESULTS)/6_final.odb flow/eco_patch.tcl eco/base_digest.txt tools/README.rst,)

$(ECO_WORK)/patched.def: $(STAMPS)/eco_patch.hash | $(VIEWS)/6_final.def
	$(MAKE) --no-print-directory check-base BASE_DEF=$(VIEWS)/6_final.def
	@mkdir -p $(ECO_WORK)
	ECO_BASE_DB=$(abspath $(RESULTS)/6_final.odb) ECO_NETS=$(abspath $(ECO_WORK)/nets.txt) \
	    ECO_PATCHED_DB=$(abspath $(ECO_WORK)/patched.odb) ECO_PATCHED_DEF=$(abspath $@) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch

$(ECO_WORK)/routed.def: $(ECO_WORK)/patched.def flow/eco_route.tcl
	ECO_PATCHED_DEF=$(abspath $<) ECO_NETS=$(abspath $(ECO_WORK)/nets.txt) \
	    ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	    ECO_ROUTE_DRC=$(abspath $(ECO_WORK)/route_drc.rpt) ECO_ANTENNA_REPORT=$(abspath $(ECO_WORK)/antenna.rpt) \
	    ECO_ROUTED_DEF=$(abspath $@) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route

$(ECO_WORK)/spliced.def: $(ECO_WORK)/routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(ECO_WORK)/patched.def --routed $< \
	    --nets $(ECO_WORK)/nets.txt --out $@

# The spliced DEF becomes the variant's filled database, so that the flow's
# own final report and GDS steps finish it.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_WORK)/spliced.def flow/eco_load.tcl
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	ECO_SPLICED_DEF=$(abspath $<) ECO_DB=$(abspath $@) \
	    $(LAYOUT_SCRIPT)$(CURDIR)/flow/eco_load.tcl RUN_LOG_NAME_STEM=eco_load

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

$(ECO_DEF): $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	DEMOD_STAGE=6_final DEMOD_DEF=$(abspath $@) \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def_6_final

# -----------------------------------------------------------------------------
# Slack of the patched endpoints
# -----------------------------------------------------------------------------

# The endpoints that the patch taps or feeds, timed from sign-off's database
# and parasitics of a configuration (SLACK_FROM) in every mode, slow corner
# for setup and fast for hold.
SLACK_FROM    ?= $(BUILD)/signoff/demod
SLACK_OUT     ?= $(ECO_DIR)/slack/$(notdir $(SLACK_FROM))
SLACK_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
slack_libs     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(SRAM_MACROS),$(SLACK_SRAM)/$(macro)_$(2).lib)
SLACK_SETUP   := slow_1p08V_125C
SLACK_HOLD    := fast_1p32V_m40C

.PHONY: eco-slack
eco-slack:
	@mkdir -p $(SLACK_OUT)
	@for mode in func shift bist; do \
	    SLACK_MODE=$$mode SLACK_CORNER=$(SLACK_SETUP) SLACK_KIND=max SLACK_ROOT=$(CURDIR) \
	        SLACK_LIBS="$(call slack_libs,slow_1p08V_125C,slow_1p08V_125C)" \
	        SLACK_DB=$(abspath $(SLACK_FROM))/layout/final.odb SLACK_SPEF=$(abspath $(SLACK_FROM))/parasitics/$(SLACK_SETUP).spef \
	        SLACK_TABLE=$(abspath $(SLACK_OUT))/$${mode}_setup.tsv \
	        openroad -no_splash -no_init -threads 2 -exit flow/eco_slack.tcl > $(SLACK_OUT)/$${mode}_setup.log 2>&1 & \
	    SLACK_MODE=$$mode SLACK_CORNER=$(SLACK_HOLD) SLACK_KIND=min SLACK_ROOT=$(CURDIR) \
	        SLACK_LIBS="$(call slack_libs,fast_1p32V_m40C,fast_1p32V_m55C)" \
	        SLACK_DB=$(abspath $(SLACK_FROM))/layout/final.odb SLACK_SPEF=$(abspath $(SLACK_FROM))/parasitics/$(SLACK_HOLD).spef \
	        SLACK_TABLE=$(abspath $(SLACK_OUT))/$${mode}_hold.tsv \
	        openroad -no_splash -no_init -threads 2 -exit flow/eco_slack.tcl > $(SLACK_OUT)/$${mode}_hold.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for table in $(SLACK_OUT)/*.tsv; do test -s $$table || failed=1; done; \
	test $$failed = 0 || { echo "eco-slack: a timing session failed, see $(SLACK_OUT)"; exit 1; }; \
	cat $(SLACK_OUT)/*_setup.tsv $(SLACK_OUT)/*_hold.tsv

# -----------------------------------------------------------------------------
# Hand-off views of the ECO
# -----------------------------------------------------------------------------

# The views are written as for the base, from the ECO's layout. Its abstract
# must equal release 1.1's, and its timing models are committed apart.
ECO_VIEWS_OUT := $(BUILD)/handoff/$(ECO_VARIANT)
ECO_VIEWS      = $(MAKE) --no-print-directory VIEWS_OUT=$(ECO_VIEWS_OUT) VIEWS_DB=$(ECO_RESULTS)/6_final.odb \
                 VIEWS_GDS=$(ECO_RESULTS)/6_final.gds VIEWS_DEF=$(ECO_DEF) VIEWS_AFTER=eco-layout \
                 SIGNOFF_CONFIG=signoff/demod_eco.toml

.PHONY: eco-views eco-views-update eco-check-views
eco-views:
	$(ECO_VIEWS) views

eco-views-update: eco-views
	@mkdir -p views/$(ECO_VARIANT)
	cp $(ECO_VIEWS_OUT)/*.lib views/$(ECO_VARIANT)/

eco-check-views:
	$(ECO_VIEWS) check-views

# -----------------------------------------------------------------------------
# Picture of the patch
# -----------------------------------------------------------------------------

# The patch nets around cluster 69, the soft-bit patch, with the wire that
# reaches bit 35's register 650 um to the east
.PHONY: eco-picture
eco-picture: $(VIEWS)/$(ECO_VARIANT)/demod_eco_patch.png

$(VIEWS)/$(ECO_VARIANT)/demod_eco_patch.png: $(ECO_DEF) flow/eco_image.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEMOD_DEF=$< DEMOD_NETS=$(ECO_WORK)/nets.txt DEMOD_IMAGE=$@ \
	    DEMOD_IMAGE_AREA="1060 1640 1200 1760" DEMOD_IMAGE_WIDTH=800 \
	    DEMOD_MACRO_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/eco_image.tcl
