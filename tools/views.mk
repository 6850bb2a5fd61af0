# =============================================================================
# views.mk   Hand-off views of the final layout and their checks
# =============================================================================

BUILD          ?= build
RESULTS        ?= $(BUILD)/flow/results/ihp-sg13g2/demod/base
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_CONFIG ?= signoff/demod.toml

# VIEWS_OUT receives everything that is written here. The views follow the
# layout flow (VIEWS_AFTER), and VIEWS_AFTER= reads a finished build as it
# stands, without starting the flow there.
VIEWS_OUT       ?= $(BUILD)/handoff
VIEWS_AFTER     ?= gds
VIEWS_DB        ?= $(RESULTS)/6_final.odb
VIEWS_GDS       ?= $(RESULTS)/6_final.gds
VIEWS_DEF       ?= $(BUILD)/views/6_final.def
VIEWS_COMMITTED := views
VIEWS_WORK      := $(VIEWS_OUT)/work

VIEWS_TOOL   := laypnr -exit -no_init -threads 4
VIEWS_PYTHON := python3

# -----------------------------------------------------------------------------
# Libraries, corners and modes
# -----------------------------------------------------------------------------

VIEWS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_2P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM_DIR)/lef/$(macro).lef)
VIEWS_FILL     := sg13g2_fill_1 sg13g2_fill_2
VIEWS_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# Memory BIST sets the same case analysis and port budgets as the functional
# mode, so it shares that mode's models. The model check times it with its
# own constraints all the same.
VIEWS_MODES       := func shift bist
VIEWS_MODEL_MODES := func shift
VIEWS_CORNERS     := slow_1p08V_125C fast_1p32V_m40C
model_mode         = $(if $(filter bist,$(1)),func,$(1))

VIEWS_LIBS_slow_1p08V_125C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
VIEWS_LIBS_fast_1p32V_m40C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# The kit's extraction rules hold one nominal model. Sign-off takes its slow
# and fast corners at 12% more and less capacitance than nominal, and the
# views are extracted the same way.
VIEWS_CAPACITANCE_slow_1p08V_125C := 1.12
VIEWS_CAPACITANCE_fast_1p32V_m40C := 0.88

VIEWS_CONSTRAINTS := $(wildcard constraints/*.sdc)

VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/demod_$(mode)_$(corner).lib))
VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/demod_$(corner).spef)
VIEWS_SDC     := $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/demod_$(mode).sdc)
VIEWS_ALL     := $(VIEWS_OUT)/demod.lef $(VIEWS_LIBERTY) $(VIEWS_OUT)/demod.v $(VIEWS_OUT)/demod_pg.v \
                 $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views views-update check-views check-abstract check-timing-model check-views-bad-inputs

# -----------------------------------------------------------------------------
# All views
# -----------------------------------------------------------------------------

# The GDS is copied on every run, since its rule in the flow would restart
# the layout of a build that VIEWS_AFTER= reads as it stands.
views: $(VIEWS_ALL) | $(VIEWS_AFTER)
	@test -s $(VIEWS_GDS) || { echo "views: no GDS at $(VIEWS_GDS)"; exit 1; }
	@cmp -s $(VIEWS_GDS) $(VIEWS_OUT)/demod.gds || cp $(VIEWS_GDS) $(VIEWS_OUT)/demod.gds
	@ls -l $(VIEWS_OUT)/demod.gds $(VIEWS_ALL)

# Copies the abstract and the timing models into the committed folder.
views-update: $(VIEWS_OUT)/demod.lef $(VIEWS_LIBERTY)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# -----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# -----------------------------------------------------------------------------

VIEWS_LAYOUT := $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/ports.tsv $(VIEWS_WORK)/nominal.spef \
                $(VIEWS_OUT)/demod.v $(VIEWS_OUT)/demod_pg.v

$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/views_layout.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_ABSTRACT=$(VIEWS_WORK)/abstract.lef VIEWS_PORTS=$(VIEWS_WORK)/ports.tsv \
	    VIEWS_NETLIST=$(VIEWS_OUT)/demod.v VIEWS_PG_NETLIST=$(VIEWS_OUT)/demod_pg.v \
	    VIEWS_SPEF=$(VIEWS_WORK)/nominal.spef VIEWS_RULES=$(VIEWS_RULES) VIEWS_FILL_CELLS="$(VIEWS_FILL)" \
	    $(VIEWS_TOOL) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/layout.log; rm -f $(VIEWS_LAYOUT); exit 1; }

$(VIEWS_OUT)/demod.lef: $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/ports.tsv $(SIGNOFF_CONFIG) \
                        scripts/finish_abstract.py scripts/lef_shapes.py
	$(VIEWS_PYTHON) scripts/finish_abstract.py --abstract $(VIEWS_WORK)/abstract.lef \
	    --ports $(VIEWS_WORK)/ports.tsv $(addprefix --lef ,$(VIEWS_LEFS)) --signoff $(SIGNOFF_CONFIG) \
	    --title "demod abstract, written by make views with flow/views_layout.tcl and scripts/finish_abstract.py" $@

$(VIEWS_OUT)/demod_%.spef: $(VIEWS_WORK)/nominal.spef scripts/corner_spef.py
	$(VIEWS_PYTHON) scripts/corner_spef.py --capacitance $(VIEWS_CAPACITANCE_$*) $< $@

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The models' constraints: the mode's own without driving cells and clock
# uncertainty (see flow/views_timing.tcl)
$(VIEWS_WORK)/demod_%_model.sdc: constraints/demod_%.sdc $(VIEWS_CONSTRAINTS) scripts/derive_sdc.py
	$(VIEWS_PYTHON) scripts/derive_sdc.py --drop set_driving_cell --drop set_clock_uncertainty \
	    --title "$* mode for the timing models, derived by make views from $<" $< $@

# The mode's constraints as the chip's integration reads them with the
# layout's clock tree
$(VIEWS_OUT)/demod_%.sdc: constraints/demod_%.sdc $(VIEWS_CONSTRAINTS) $(VIEWS_OUT)/demod_slow_1p08V_125C.spef \
                          $(VIEWS_DB) flow/views_sdc.tcl
	VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_DB=$(VIEWS_DB) \
	    VIEWS_SPEF=$(VIEWS_OUT)/demod_slow_1p08V_125C.spef VIEWS_SDC=$< VIEWS_SDC_OUT=$@ \
	    $(VIEWS_TOOL) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# Timing models, one session for each mode and corner
# -----------------------------------------------------------------------------

# Each corner has a session of its own, since a model written with several
# corners loaded takes the slow corner's clock-to-output delays.
define views_model
$(VIEWS_WORK)/demod_$(1)_$(2).lib: $(VIEWS_WORK)/demod_$(1)_model.sdc $(VIEWS_OUT)/demod_$(2).spef \
                                   $(VIEWS_DB) flow/views_timing.tcl
	VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/demod_$(1)_model.sdc \
	    VIEWS_SPEF=$(VIEWS_OUT)/demod_$(2).spef VIEWS_LIBRARY=demod_$(1)_$(2) VIEWS_MODEL=$$@ \
	    $(VIEWS_TOOL) flow/views_timing.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 \
	    || { tail -5 $(VIEWS_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1; }

$(VIEWS_OUT)/demod_$(1)_$(2).lib: $(VIEWS_WORK)/demod_$(1)_$(2).lib scripts/finish_liberty.py
	$(VIEWS_PYTHON) scripts/finish_liberty.py $$< $$@ \
	    --title "demod, $(1) mode at $(2), written by make views with flow/views_timing.tcl"
endef

$(foreach mode,$(VIEWS_MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# =============================================================================
# Checks of the views
# =============================================================================

VIEWS_CHECKS ?= $(VIEWS_OUT)/checks

check-views: check-abstract check-timing-model

# -----------------------------------------------------------------------------
# Abstract against the layout and the supply taps
# -----------------------------------------------------------------------------

ABSTRACT_LEF  ?= $(VIEWS_OUT)/demod.lef
VIEWS_BLOCKED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

check-abstract: $(ABSTRACT_LEF)
	@mkdir -p $(VIEWS_CHECKS)
	@$(VIEWS_PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_LEF) --def $(VIEWS_DEF) --signoff $(SIGNOFF_CONFIG) \
	    --blocked $(VIEWS_BLOCKED) --label $(ABSTRACT_LEF) --report $(VIEWS_CHECKS)/abstract.rpt

# -----------------------------------------------------------------------------
# Timing models against the netlist
# -----------------------------------------------------------------------------

# Each mode and corner is timed twice, in sessions of their own: the model
# and the netlist, each in the same wrapper. Both read the mode's
# constraints without driving cells, as the models were written, and
# without -ignore_clock_latency, because a model arc holds the block's
# clock latency and cannot leave it out.
MODEL_DIR      ?= $(VIEWS_OUT)
MODEL_CHECKS   := $(VIEWS_CHECKS)/timing_model
MODEL_SCENES   := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

$(VIEWS_WORK)/demod_%_check.sdc: constraints/demod_%.sdc $(VIEWS_CONSTRAINTS) scripts/derive_sdc.py
	$(VIEWS_PYTHON) scripts/derive_sdc.py --drop set_driving_cell --drop-option=-ignore_clock_latency \
	    --title "$* mode for the timing model check, derived by make views from $<" $< $@

$(VIEWS_WORK)/wrapper.v $(VIEWS_WORK)/wrapper.spef &: $(VIEWS_OUT)/demod.v scripts/make_wrapper.py
	$(VIEWS_PYTHON) scripts/make_wrapper.py --spef $(VIEWS_WORK)/wrapper.spef $< $(VIEWS_WORK)/wrapper.v

# One session: mode, corner, view (netlist or model)
model_ports = CHECK_KIND=$(3) CHECK_LIBS="$(if $(filter model,$(3)),$(MODEL_DIR)/demod_$(call model_mode,$(1))_$(2).lib,$(VIEWS_LIBS_$(2)))" \
    CHECK_NETLIST=$(VIEWS_OUT)/demod.v CHECK_WRAPPER=$(VIEWS_WORK)/wrapper.v CHECK_WRAPPER_SPEF=$(VIEWS_WORK)/wrapper.spef \
    CHECK_SDC=$(VIEWS_WORK)/demod_$(1)_check.sdc CHECK_SPEF=$(VIEWS_OUT)/demod_$(2).spef \
    CHECK_REPORT=$(MODEL_CHECKS)/$(1)_$(2)_$(3).tsv \
    $(VIEWS_TOOL) scripts/model_ports.tcl > $(MODEL_CHECKS)/$(1)_$(2)_$(3).log 2>&1 || true;

check-timing-model: $(VIEWS_OUT)/demod.v $(VIEWS_SPEF) $(VIEWS_WORK)/wrapper.v $(VIEWS_WORK)/wrapper.spef \
                    $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/demod_$(mode)_check.sdc) \
                    $(if $(filter $(VIEWS_OUT),$(MODEL_DIR)),$(VIEWS_LIBERTY))
	@rm -rf $(MODEL_CHECKS) && mkdir -p $(MODEL_CHECKS)
	@$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach view,netlist model, \
	    $(call model_ports,$(mode),$(corner),$(view)))))
	@$(VIEWS_PYTHON) scripts/check_timing_model.py --tolerance-ps 10 --label $(MODEL_DIR) \
	    --report $(VIEWS_CHECKS)/timing_model.rpt \
	    $(foreach scene,$(MODEL_SCENES),--scene $(scene) $(MODEL_CHECKS)/$(scene)_netlist.tsv $(MODEL_CHECKS)/$(scene)_model.tsv)

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

# Each check runs on a view made to break it and must fail there: an
# abstract with one supply landing off its tap, and a model whose setup
# checks at one input are 50 ps short.
VIEWS_BAD := $(VIEWS_CHECKS)/bad_inputs

VIEWS_MAKE ?= $(MAKE) --no-print-directory

check-views-bad-inputs: $(VIEWS_OUT)/demod.lef $(VIEWS_LIBERTY)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/models
	@$(VIEWS_PYTHON) tests/break_abstract.py --net VSS --shift-um 40 $(VIEWS_OUT)/demod.lef $(VIEWS_BAD)/landing_off.lef
	@cp $(VIEWS_LIBERTY) $(VIEWS_BAD)/models/
	@$(VIEWS_PYTHON) tests/break_liberty.py --pin dec_ready --check setup_rising --add-ns 0.05 \
	    $(VIEWS_OUT)/demod_func_slow_1p08V_125C.lib $(VIEWS_BAD)/models/demod_func_slow_1p08V_125C.lib
	@passed=""; unjudged=""; \
	expect_fail() { name=$$1; check=$$2; shift 2; \
	    if "$$@" > $(VIEWS_BAD)/$$name.log 2>&1; then passed="$$passed $$name"; \
	    elif ! grep -q "^check $$check: fail" $(VIEWS_BAD)/$$name.log; then unjudged="$$unjudged $$name"; fi; \
	    grep "^check " $(VIEWS_BAD)/$$name.log | tail -1 || tail -3 $(VIEWS_BAD)/$$name.log; }; \
	expect_fail landing_off abstract $(VIEWS_MAKE) check-abstract ABSTRACT_LEF=$(VIEWS_BAD)/landing_off.lef \
	    VIEWS_CHECKS=$(VIEWS_BAD)/landing_off; \
	expect_fail setup_short timing-model $(VIEWS_MAKE) check-timing-model MODEL_DIR=$(VIEWS_BAD)/models \
	    VIEWS_CHECKS=$(VIEWS_BAD)/setup_short; \
	if [ -n "$$passed" ]; then echo "check-views-bad-inputs: passed on bad inputs:$$passed"; exit 1; fi; \
	if [ -n "$$unjudged" ]; then echo "check-views-bad-inputs: failed before judging:$$unjudged"; exit 1; fi; \
	echo "check-views-bad-inputs: every check failed on its bad input"
