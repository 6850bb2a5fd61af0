# =============================================================================
# eco_checks.mk   Base, tool and spare cell checks of the ECO
# =============================================================================

BUILD            ?= build
ECO_CHECK_PYTHON := python3
ECO_CHECK_MAKE   := $(MAKE) --no-print-directory
ECO_CHECK_LEFS   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
ECO_CHECK_OUT    := $(BUILD)/checks/eco

.PHONY: check-base check-base-digest check-tool-versions base-digest check-spares-eco eco-checks eco-power-corners \
        eco-bad-inputs

# -----------------------------------------------------------------------------
# Base layers and tool versions
# -----------------------------------------------------------------------------

# Both checks run, so that one run shows every reason to stop before the
# patch.
BASE_DEF      ?= $(BUILD)/views/6_final.def
BASE_DIGEST   ?= eco/base_digest.txt
VERSION_TABLE ?= tools/README.rst

check-base:
	@status=0; \
	$(ECO_CHECK_MAKE) check-base-digest || status=1; \
	$(ECO_CHECK_MAKE) check-tool-versions || status=1; \
	exit $$status

check-base-digest:
	@$(ECO_CHECK_PYTHON) scripts/base_digest.py --def $(BASE_DEF) $(addprefix --lef ,$(ECO_CHECK_LEFS)) \
	    --check $(BASE_DIGEST)

check-tool-versions:
	@$(ECO_CHECK_PYTHON) tools/check_versions.py --table $(VERSION_TABLE)

# The committed digest is written only from the frozen release's own
# layout, never from a rebuild, so BASE_SOURCE must name that layout.
base-digest:
	@test -n "$(BASE_SOURCE)" || { echo "base-digest: BASE_SOURCE must name the layout in BASE_DEF"; exit 1; }
	$(ECO_CHECK_PYTHON) scripts/base_digest.py --def $(BASE_DEF) $(addprefix --lef ,$(ECO_CHECK_LEFS)) \
	    --source "$(BASE_SOURCE)" --write $(BASE_DIGEST)

# -----------------------------------------------------------------------------
# Spare cells after the patch
# -----------------------------------------------------------------------------

# checks.mk gives SPARES_DEF the base layout, so the ECO's layout is set as
# the default of these two targets alone. A value on the command line wins.
ECO_CHECK_DEF := $(BUILD)/views/eco/6_final.def
SPARES_PATCH  ?= flow/eco_patch.tcl

check-spares-eco eco-bad-inputs: SPARES_DEF = $(ECO_CHECK_DEF)

check-spares-eco:
	@$(ECO_CHECK_PYTHON) scripts/check_spares.py --def $(SPARES_DEF) $(addprefix --lef ,$(ECO_CHECK_LEFS)) \
	    --used-from $(SPARES_PATCH) --label "$(SPARES_DEF), used from $(SPARES_PATCH)" \
	    --report $(ECO_CHECK_OUT)/spares.rpt

# -----------------------------------------------------------------------------
# Project checks on the ECO layout
# -----------------------------------------------------------------------------

# The checks of checks.mk run on the ECO's database, netlist, GDS and sign-off
# output, with the patched bench copy and its cases. The scan chains are
# release 1.1's, so their stitching report is the base's, and the capture is
# compared with the base netlist's record. The base's own checks must have
# run first, since they write that netlist and record.
ECO_SIGNOFF_OUT    ?= $(BUILD)/signoff/demod_eco
ECO_SIGNOFF_CONFIG ?= signoff/demod_eco.toml
ECO_PATCHED        ?= eco/patched_registers.txt
ECO_BASE_NETLIST   := $(BUILD)/checks/netlist/6_final.v
ECO_BASE_RECORD    := $(BUILD)/checks/scan/capture_responses.tsv
ECO_CHECK_LIST     := check-em check-idle check-reset-x check-scan check-tm2 check-clock-slew check-memory-select \
                      check-spares-eco

ECO_CHECK_SETTINGS  = CHECK_RESULTS=$(ECO_RESULTS) CHECKS=$(ECO_CHECK_OUT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                      SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) DESIGN_JSON=$(ECO_DESIGN) \
                      RESET_X_NETLIST=$(ECO_SYNTH_DIR)/demod.v GRID_DEF=$(ECO_CHECK_DEF) \
                      SCAN_REPORT=$(REPORTS)/3_scan_chains.rpt SCAN_GOOD_NETLIST=$(ECO_BASE_NETLIST) \
                      SCAN_RECORD=$(ECO_BASE_RECORD) SCAN_PATCHED=$(ECO_PATCHED) CHECK_LIST="$(ECO_CHECK_LIST)"

eco-checks: $(ECO_DESIGN)
	@$(ECO_CHECK_MAKE) checks $(ECO_CHECK_SETTINGS)

eco-power-corners:
	@$(ECO_CHECK_MAKE) power-corners $(ECO_CHECK_SETTINGS)

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

# Each check must first pass on its clean input and then fail on the broken
# copy with its own verdict, not for want of an input. The strap and wire
# copies move one Metal5 segment by one track and leave every component in
# place, which a digest of the components alone would pass. The broken spare
# must be one that the patch leaves unused. The capture case judges the
# responses of the last eco-checks run again with the register list emptied,
# so eco-checks must have run first.
ECO_CHECK_BAD     := $(BUILD)/checks/eco_bad_inputs
BAD_BASE_CELL     ?= u_config\.reply_data\[0\]\$$.*
BAD_BASE_STRAP    ?= VDD
BAD_BASE_WIRE     ?= dec_valid
BAD_BASE_LAYER    ?= Metal5
BAD_ECO_SPARE     ?= u_spare_cells\.cluster\[75\]\.u_nand_1
BAD_ECO_SPARE_NET ?= ing_valid
ECO_CAPTURE        = $(ECO_CHECK_PYTHON) scripts/scan_capture.py responses --netlist $(ECO_CHECK_OUT)/netlist/6_final.v \
                     --good-netlist $(ECO_BASE_NETLIST) --order $(ECO_CHECK_OUT)/scan/capture/order.tsv \
                     --unload $(ECO_CHECK_OUT)/scan/capture/unload.mem --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) \
                     --record $(ECO_BASE_RECORD) --may-record

eco-bad-inputs:
	@rm -rf $(ECO_CHECK_BAD) && mkdir -p $(ECO_CHECK_BAD)
	@$(ECO_CHECK_PYTHON) tests/break_base.py --instance '$(BAD_BASE_CELL)' --sites 1 \
	    $(BASE_DEF) $(ECO_CHECK_BAD)/base_moved.def
	@$(ECO_CHECK_PYTHON) tests/break_base.py --strap $(BAD_BASE_STRAP) --layer $(BAD_BASE_LAYER) --tracks 1 \
	    $(BASE_DEF) $(ECO_CHECK_BAD)/base_strap_moved.def
	@$(ECO_CHECK_PYTHON) tests/break_base.py --wire '$(BAD_BASE_WIRE)' --layer $(BAD_BASE_LAYER) --tracks 1 \
	    $(BASE_DEF) $(ECO_CHECK_BAD)/base_wire_moved.def
	@sed -E '0,/^(gatesyn +gatesyn )[0-9]+/s//\199/' $(VERSION_TABLE) > $(ECO_CHECK_BAD)/version_changed.rst
	@! cmp -s $(VERSION_TABLE) $(ECO_CHECK_BAD)/version_changed.rst \
	    || { echo "eco-bad-inputs: no gatesyn version to change in $(VERSION_TABLE)"; exit 1; }
	@! grep -qF '{$(subst \,,$(BAD_ECO_SPARE))}' $(SPARES_PATCH) \
	    || { echo "eco-bad-inputs: $(SPARES_PATCH) uses $(BAD_ECO_SPARE), so set BAD_ECO_SPARE to an unused one"; exit 1; }
	@$(ECO_CHECK_PYTHON) tests/break_spares.py --instance '$(BAD_ECO_SPARE)' --pin A --net $(BAD_ECO_SPARE_NET) \
	    $(SPARES_DEF) $(ECO_CHECK_BAD)/spare_input.def
	@grep -v '^[^#]' $(ECO_PATCHED) > $(ECO_CHECK_BAD)/patched_none.txt || true
	@! cmp -s $(ECO_PATCHED) $(ECO_CHECK_BAD)/patched_none.txt \
	    || { echo "eco-bad-inputs: $(ECO_PATCHED) lists no register to take out"; exit 1; }
	@passed=""; unjudged=""; clean_failed=""; \
	expect_pass() { name=$$1; shift; \
	    if ! "$$@" > $(ECO_CHECK_BAD)/$$name.log 2>&1; then clean_failed="$$clean_failed $$name"; fi; \
	    grep "^check " $(ECO_CHECK_BAD)/$$name.log | tail -1 || tail -3 $(ECO_CHECK_BAD)/$$name.log; }; \
	expect_fail() { name=$$1; check=$$2; shift 2; \
	    if "$$@" > $(ECO_CHECK_BAD)/$$name.log 2>&1; then passed="$$passed $$name"; \
	    elif ! grep "^check $$check: fail" $(ECO_CHECK_BAD)/$$name.log | grep -vq "cannot run"; then \
	        unjudged="$$unjudged $$name"; fi; \
	    grep "^check " $(ECO_CHECK_BAD)/$$name.log | tail -1 || tail -3 $(ECO_CHECK_BAD)/$$name.log; }; \
	expect_pass base_clean $(ECO_CHECK_MAKE) check-base-digest; \
	expect_fail base_moved base-digest $(ECO_CHECK_MAKE) check-base-digest BASE_DEF=$(ECO_CHECK_BAD)/base_moved.def; \
	expect_fail base_strap_moved base-digest $(ECO_CHECK_MAKE) check-base-digest \
	    BASE_DEF=$(ECO_CHECK_BAD)/base_strap_moved.def; \
	expect_fail base_wire_moved base-digest $(ECO_CHECK_MAKE) check-base-digest \
	    BASE_DEF=$(ECO_CHECK_BAD)/base_wire_moved.def; \
	expect_pass version_clean $(ECO_CHECK_MAKE) check-tool-versions; \
	expect_fail version_changed tool-versions $(ECO_CHECK_MAKE) check-tool-versions \
	    VERSION_TABLE=$(ECO_CHECK_BAD)/version_changed.rst; \
	expect_pass spare_clean $(ECO_CHECK_MAKE) check-spares-eco SPARES_DEF=$(SPARES_DEF) \
	    ECO_CHECK_OUT=$(ECO_CHECK_BAD)/spare_clean; \
	expect_fail spare_input spares $(ECO_CHECK_MAKE) check-spares-eco SPARES_DEF=$(ECO_CHECK_BAD)/spare_input.def \
	    ECO_CHECK_OUT=$(ECO_CHECK_BAD)/spare_input; \
	expect_pass capture_clean $(ECO_CAPTURE) --patched $(ECO_PATCHED) \
	    --patched-record $(ECO_CHECK_BAD)/capture_clean.tsv --report-file $(ECO_CHECK_BAD)/capture_clean.rpt; \
	expect_fail capture_unlisted scan-responses $(ECO_CAPTURE) --patched $(ECO_CHECK_BAD)/patched_none.txt \
	    --patched-record $(ECO_CHECK_BAD)/capture_unlisted.tsv --report-file $(ECO_CHECK_BAD)/capture_unlisted.rpt; \
	if [ -n "$$clean_failed" ]; then echo "eco-bad-inputs: failed on the clean input:$$clean_failed"; exit 1; fi; \
	if [ -n "$$passed" ]; then echo "eco-bad-inputs: passed on bad inputs:$$passed"; exit 1; fi; \
	if [ -n "$$unjudged" ]; then echo "eco-bad-inputs: failed before judging:$$unjudged"; exit 1; fi; \
	echo "eco-bad-inputs: every check failed on its bad input"
