# =============================================================================
# checks.mk   Project checks beside sign-off, with their tool commands
# =============================================================================

BUILD        ?= build
DESIGN_JSON  ?= design.json
SYNTH_DIR    ?= $(BUILD)/synth
RESULTS      ?= $(BUILD)/flow/results/ihp-sg13g2/demod/base
REPORTS      ?= $(BUILD)/flow/reports/ihp-sg13g2/demod/base
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# Every check reads the final layout unless CHECK_STAGE names an earlier one
# (3_place, 4_cts, 5_route), of the base unless CHECK_RESULTS names another
# variant. Sign-off's outputs are read from SIGNOFF_OUT.
CHECK_STAGE   ?= 6_final
CHECK_RESULTS ?= $(RESULTS)
CHECK_DB      ?= $(CHECK_RESULTS)/$(CHECK_STAGE).odb
SIGNOFF_OUT   ?= $(BUILD)/signoff/demod
CHECKS        ?= $(BUILD)/checks
CHECK_OUT     ?= $(CHECKS)
CHECK_LABEL    = $(CHECK_STAGE)

# -----------------------------------------------------------------------------
# Tools and libraries
# -----------------------------------------------------------------------------

CHECK_THREADS := 4
CHECK_MAKE    ?= $(MAKE) --no-print-directory
CHECK_PYTHON  := python3
LAYOUT_PYTHON := $(PYTHON_EXE)
LAYOUT_TOOL   := laypnr -exit -no_init -threads $(CHECK_THREADS)
GRID_TOOL     := openroad -exit -no_init -threads $(CHECK_THREADS)
POWER_TOOL    := openroad -exit -no_init -threads 2
NETLIST_SIM   := poppy sim --timescale 1ns/1ps -nospecify --build-threads $(CHECK_THREADS) \
                 --threads $(CHECK_THREADS) --seed 1

CHECK_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_2P_256x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS   := tb/models/memory_model_activity.sv $(foreach macro,$(CHECK_MACROS),tb/models/$(macro).sv)
CHECK_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM_DIR)/lef/$(macro).lef)

corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
              $(foreach macro,$(CHECK_MACROS),$(CHECK_SRAM_DIR)/lib/$(macro)_$(2).lib)
TYPICAL_LIBS     := $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)
SLOW_CORNER_LIBS := $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
FAST_CORNER_LIBS := $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# Testbench runs and the first clock's period, from the design file
check_json         = $(shell $(CHECK_PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')
run_plusargs       = $(call check_json,[run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=$(1)"][0])
CHECK_BENCH_TOP   := $(call check_json,design["bench"]["top"])
CHECK_BENCH_FILES := $(call check_json," ".join(design["bench"]["files"]))
CHECK_PERIOD      := $(call check_json,design["clocks"][0]["period_ns"])

# The bench's own defines, such as the case folder of a patched source copy
CHECK_BENCH_DEFINES := $(call check_json," ".join(__import__("shlex").quote(f"+define+{item[0]}={item[1]}") \
                       for item in (design["bench"].get("defines") or {}).items()))

# Modes and their constraints, from the sign-off configuration
SIGNOFF_CONFIG ?= signoff/demod.toml
check_modes     = $(shell $(CHECK_PYTHON) -c 'import tomllib; \
                  modes = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["mode"]; print($(1))')

.PHONY: checks checks-bad-inputs grid-currents check-em check-idle check-reset-x check-scan check-tm2 check-clock-slew \
        check-memory-select check-spares power-corners

# -----------------------------------------------------------------------------
# Netlist of a layout stage
# -----------------------------------------------------------------------------

$(CHECKS)/netlist/%.v: $(CHECK_RESULTS)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYOUT_TOOL) scripts/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -5 $(@:.v=.log); rm -f $@; exit 1; }

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

# Every check runs, whatever the others give, and the target fails if any did.
# A check with nothing to judge says so and counts as not applicable.
CHECK_LIST ?= check-em check-idle check-reset-x check-scan check-tm2 check-clock-slew check-memory-select \
              check-spares

checks:
	@mkdir -p $(CHECKS); failed=""; passed=0; inapplicable=""; \
	for check in $(CHECK_LIST); do \
	    if $(CHECK_MAKE) $$check > $(CHECKS)/$$check.log 2>&1; then \
	        if grep -q "^check $${check#check-}: not applicable" $(CHECKS)/$$check.log; then \
	            inapplicable="$$inapplicable $$check"; else passed=$$((passed + 1)); fi; \
	    else failed="$$failed $$check"; fi; \
	    cat $(CHECKS)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: $$passed pass, not applicable:$${inapplicable:- none}"

# -----------------------------------------------------------------------------
# Grid electromigration
# -----------------------------------------------------------------------------

# The currents are sign-off's, and the widths are read from the layout that
# sign-off analysed. Before sign-off has run, grid-currents computes them on
# the stage's DEF at the workload's instance powers from check-idle, and
# EM_CURRENTS=$(CHECKS)/power/STAGE/grid with EM_LAYOUT=$(CHECK_DB) reads them.
EM_CURRENTS ?= $(SIGNOFF_OUT)/ir
EM_LAYOUT   ?= $(SIGNOFF_OUT)/layout/final.def
EM_LEF      ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
EM_DIR      := $(CHECKS)/em
EM_SHAPES   := $(EM_DIR)/$(notdir $(basename $(EM_LAYOUT))).shapes.tsv

check-em:
	@mkdir -p $(EM_DIR)
	@rm -f $(EM_SHAPES)
	@SHAPES_LAYOUT=$(EM_LAYOUT) SHAPES_LEFS="$(CHECK_LEFS)" SHAPES_FILE=$(EM_SHAPES) \
	    $(LAYOUT_TOOL) scripts/supply_shapes.tcl > $(EM_SHAPES:.tsv=.log) 2>&1 || true
	@$(CHECK_PYTHON) scripts/check_em.py --lef $(EM_LEF) --shapes $(EM_SHAPES) \
	    --currents $(EM_CURRENTS) --scale 1.25 --limit 0.70 --label "$(EM_LAYOUT), $(EM_CURRENTS)" \
	    --report $(CHECK_OUT)/em.rpt

# The layout tool's grid analysis put TopMetal1 nodes of the trunks at the y
# of a via's x, up to 80 um off the die, so OpenROAD runs this step.
GRID_DEF ?= $(BUILD)/views/$(CHECK_STAGE).def

grid-currents:
	@rm -rf $(POWER_DIR)/grid
	@test -s $(POWER_DIR)/$(POWER_RUN).instances.tsv \
	    || { echo "grid-currents: no instance powers in $(POWER_DIR), run check-idle first"; exit 1; }
	GRID_SETUP=$(POWER_DIR)/$(POWER_RUN).setup.tcl GRID_POWER=$(POWER_DIR)/$(POWER_RUN).instances.tsv \
	    GRID_DEF=$(GRID_DEF) GRID_LEFS="$(CHECK_LEFS)" GRID_VOLTS=1.2 GRID_OUT=$(POWER_DIR)/grid \
	    $(GRID_TOOL) scripts/grid_currents.tcl > $(POWER_DIR)/grid.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/grid.log; exit 1; }
	@grep -A2 "Worstcase IR drop" $(POWER_DIR)/grid.log

# -----------------------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------------------

# Both runs are simulated on the layout's netlist from an unknown state, with
# the cells' models and no delays, and dumped in full. Power is taken at the
# typical corner with the typical parasitics that sign-off extracts. An empty
# POWER_SPEF takes the placement estimate instead.
POWER_NETLIST ?= $(CHECKS)/netlist/$(CHECK_STAGE).v
POWER_SPEF    ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
POWER_IDLE    ?= idle
POWER_RUN     ?= workload
POWER_DIR     := $(CHECKS)/power/$(CHECK_STAGE)

# Simulation and power of one run: name, extra power settings
define power_run
	rm -f $(POWER_DIR)/$(1).vcd $(POWER_DIR)/$(1).setup.tcl $(POWER_DIR)/$(1).power.* $(POWER_DIR)/$(1).instances.tsv
	$(NETLIST_SIM) --top $(CHECK_BENCH_TOP) --cache $(POWER_DIR)/poppy $(CHECK_BENCH_DEFINES) \
	    $(CHECK_BENCH_FILES) $(POWER_NETLIST) $(addprefix -v ,$(CHECK_CELLS)) \
	    $(call run_plusargs,$(1)) +period_ns=$(CHECK_PERIOD) -vcd $(POWER_DIR)/$(1).vcd \
	    > $(POWER_DIR)/$(1).sim.log 2>&1 || true
	$(CHECK_PYTHON) scripts/power_setup.py --config $(SIGNOFF_CONFIG) --run $(1) \
	    --log $(POWER_DIR)/$(1).sim.log --vcd $(POWER_DIR)/$(1).vcd $(2) \
	    --output $(POWER_DIR)/$(1).setup.tcl || true
	POWER_SETUP=$(POWER_DIR)/$(1).setup.tcl POWER_OUT=$(POWER_DIR)/$(1).power POWER_LIBS="$(TYPICAL_LIBS)" \
	    POWER_DB=$(CHECK_DB) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_DIR)/$(1).vcd \
	    POWER_SCOPE=$(CHECK_BENCH_TOP)/dut PLATFORM_DIR=$(PLATFORM_DIR) POWER_VOLTS=1.2 $(3) \
	    $(LAYOUT_TOOL) scripts/power.tcl > $(POWER_DIR)/$(1).power.log 2>&1 || true
endef

check-idle: $(POWER_NETLIST)
	@mkdir -p $(POWER_DIR)
	@$(call power_run,$(POWER_IDLE),,)
	@$(call power_run,$(POWER_RUN),--workload,POWER_INSTANCES=$(POWER_DIR)/$(POWER_RUN).instances.tsv)
	@$(CHECK_PYTHON) scripts/check_idle.py --limit 0.15 --label "$(CHECK_LABEL)" \
	    --idle $(POWER_DIR)/$(POWER_IDLE).power --idle-log $(POWER_DIR)/$(POWER_IDLE).sim.log \
	    --workload $(POWER_DIR)/$(POWER_RUN).power --workload-log $(POWER_DIR)/$(POWER_RUN).sim.log \
	    --report $(CHECK_OUT)/idle.rpt

# The chip's budget of the worst-case supply current takes sign-off's own
# activity of its workload run, and the idle check's idle dump, at the
# typical, slow and fast corners, each with its Liberty and sign-off's
# parasitics of that corner, on sign-off's database. check-idle must have
# run on the stage first, and sign-off on the layout. The typical workload
# must equal sign-off's power. OpenROAD runs these, as sign-off does: the
# layout tool has no command for a pin's activity by rate, and on one dump
# its power of the scan flops was 2.0 mW below OpenROAD's.
POWER_SIGNOFF_RUN ?= signoff_workload
POWER_ACTIVITY    ?= $(SIGNOFF_OUT)/activity/activity.tcl

power-corners:
	@test -s $(POWER_ACTIVITY) || { echo "power-corners: $(POWER_ACTIVITY) is missing, run sign-off first"; exit 1; }
	@for corner in typ slow fast; do \
	    case $$corner in \
	        typ)  libs="$(TYPICAL_LIBS)"; spef=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef ;; \
	        slow) libs="$(SLOW_CORNER_LIBS)"; spef=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef ;; \
	        fast) libs="$(FAST_CORNER_LIBS)"; spef=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef ;; \
	    esac; \
	    for run in $(POWER_SIGNOFF_RUN) $(POWER_IDLE); do \
	        if [ $$run = $(POWER_SIGNOFF_RUN) ]; then \
	            activity=$(POWER_ACTIVITY); setup=$(POWER_DIR)/$(POWER_RUN).setup.tcl; \
	        else activity=""; setup=$(POWER_DIR)/$$run.setup.tcl; fi; \
	        rm -f $(POWER_DIR)/$$run.$$corner.power.*; \
	        POWER_SETUP=$$setup POWER_OUT=$(POWER_DIR)/$$run.$$corner.power POWER_LIBS="$$libs" \
	        POWER_DB=$(SIGNOFF_OUT)/layout/final.odb POWER_SPEF=$$spef POWER_VCD=$(POWER_DIR)/$$run.vcd \
	        POWER_ACTIVITY="$$activity" POWER_SCOPE=$(CHECK_BENCH_TOP)/dut PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(POWER_TOOL) scripts/power.tcl > $(POWER_DIR)/$$run.$$corner.power.log 2>&1 || true & \
	    done; \
	done; wait
	@$(CHECK_PYTHON) scripts/supply_currents.py --power-dir $(POWER_DIR) --idle $(POWER_IDLE) \
	    --workload $(POWER_SIGNOFF_RUN) --signoff-report $(SIGNOFF_OUT)/report.json --label "$(CHECK_LABEL)" \
	    --report $(CHECK_OUT)/supply_currents.rpt

# -----------------------------------------------------------------------------
# Control outputs after reset
# -----------------------------------------------------------------------------

RESET_X_NETLIST ?= $(SYNTH_DIR)/demod.v
RESET_X_DIR     := $(CHECK_OUT)/reset_x

check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@status=0; $(NETLIST_SIM) --top reset_x_tb --cache $(RESET_X_DIR)/poppy \
	    $(MACRO_MODELS) tests/reset_x_tb.sv $(RESET_X_NETLIST) $(addprefix -v ,$(CHECK_CELLS)) \
	    > $(RESET_X_DIR)/sim.log 2>&1 || status=$$?; \
	$(CHECK_PYTHON) scripts/check_simulation.py --name reset-x --log $(RESET_X_DIR)/sim.log --status $$status \
	    --require $(RESET_X_NETLIST) --label $(RESET_X_NETLIST) --report $(CHECK_OUT)/reset_x.rpt

# -----------------------------------------------------------------------------
# Scan shift and capture
# -----------------------------------------------------------------------------

# The chains are stitched after global placement, so every later stage's
# netlist holds them, and their lengths stand in the stitching report.
SCAN_NETLIST ?= $(CHECKS)/netlist/$(CHECK_STAGE).v
SCAN_REPORT  ?= $(REPORTS)/3_scan_chains.rpt
SCAN_DIR     := $(CHECK_OUT)/scan

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@failed=0; \
	if lengths=$$($(CHECK_PYTHON) scripts/scan_lengths.py --chains 8 \
	    --failure-report $(CHECK_OUT)/scan.rpt $(SCAN_REPORT)); then \
	    status=0; $(NETLIST_SIM) --top scan_shift_tb --cache $(SCAN_DIR)/poppy \
	        $(MACRO_MODELS) tests/scan_shift_tb.sv $(SCAN_NETLIST) $(addprefix -v ,$(CHECK_CELLS)) $$lengths \
	        > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	    $(CHECK_PYTHON) scripts/check_simulation.py --name scan --log $(SCAN_DIR)/sim.log --status $$status \
	        --require $(SCAN_NETLIST) --label $(SCAN_NETLIST) --report $(CHECK_OUT)/scan.rpt || failed=1; \
	else failed=1; fi; \
	$(CHECK_MAKE) check-scan-capture || failed=1; \
	exit $$failed

# Random patterns are loaded, captured and unloaded. A capture holds scan_en
# low for a pulse of core_clk alone and then one of ing_clk alone, and a
# pulse of both clocks together fails. The memories' observation registers
# must be known, toggle and match the parity of their pins at the core_clk
# capture edge. Every flop's response is compared with those recorded from
# SCAN_GOOD_NETLIST. A passing run on that netlist itself records them where
# no record of it exists, and the comparison then says that it is not
# applicable. A bank's data lane carries the chip only while the pattern
# selects that lane in the functional position, so its group's parity is odd
# in about one pattern in sixteen. 64 patterns then leave one group in 60
# without a toggle, and 256 fewer than one in ten million.
SCAN_PATTERNS     ?= 256
SCAN_SEED         ?= 1
SCAN_GOOD_NETLIST ?= $(SCAN_NETLIST)
SCAN_RECORD       ?= $(SCAN_DIR)/capture_responses.tsv
SCAN_WRAPPERS     := rtl/demod_sram_512x64.sv rtl/demod_sram_2p256x32.sv rtl/demod_sram_256x32.sv
CAPTURE_DIR       := $(SCAN_DIR)/capture

# A patched netlist is compared with the record of the netlist it was patched
# from. The registers in SCAN_PATCHED may differ there, and a passing run is
# recorded again in SCAN_PATCHED_RECORD, which later runs must also equal.
SCAN_PATCHED        ?=
SCAN_PATCHED_RECORD ?= $(SCAN_DIR)/capture_responses.tsv

.PHONY: check-scan-capture
check-scan-capture: $(SCAN_NETLIST)
	@rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)
	@$(CHECK_PYTHON) scripts/scan_capture.py prepare --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --rtl $(SCAN_WRAPPERS) --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --output-dir $(CAPTURE_DIR) \
	    --label $(SCAN_NETLIST) --report-file $(CHECK_OUT)/scan_capture.rpt > $(CAPTURE_DIR)/prepare.log \
	    || { tail -1 $(CAPTURE_DIR)/prepare.log; exit 1; }
	@failed=0; status=0; $(NETLIST_SIM) --top scan_capture_tb --cache $(SCAN_DIR)/poppy_capture \
	    +incdir+$(CAPTURE_DIR) $(MACRO_MODELS) tests/scan_capture_tb.sv $(SCAN_NETLIST) \
	    $(addprefix -v ,$(CHECK_CELLS)) +load=$(CAPTURE_DIR)/load.mem +unload=$(CAPTURE_DIR)/unload.mem \
	    > $(CAPTURE_DIR)/sim.log 2>&1 || status=$$?; \
	$(CHECK_PYTHON) scripts/check_simulation.py --name scan-capture --log $(CAPTURE_DIR)/sim.log \
	    --status $$status --require $(SCAN_NETLIST) --label $(SCAN_NETLIST) \
	    --report $(CHECK_OUT)/scan_capture.rpt || failed=1; \
	$(CHECK_PYTHON) scripts/scan_capture.py responses --netlist $(SCAN_NETLIST) \
	    --good-netlist $(SCAN_GOOD_NETLIST) --order $(CAPTURE_DIR)/order.tsv --unload $(CAPTURE_DIR)/unload.mem \
	    --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --record $(SCAN_RECORD) $$([ $$failed = 1 ] || echo --may-record) \
	    $(if $(SCAN_PATCHED),--patched $(SCAN_PATCHED) --patched-record $(SCAN_PATCHED_RECORD)) \
	    --label $(SCAN_NETLIST) --report-file $(CHECK_OUT)/scan_responses.rpt || failed=1; \
	exit $$failed

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------

# A DEF is read with the technology, cell and macro LEFs and the flow's layer
# map, for a look at a layout before its GDS exists.
TM2_LAYOUT ?= $(CHECK_RESULTS)/6_final.gds
TM2_TOP    ?= demod

check-tm2:
	@$(LAYOUT_PYTHON) scripts/check_tm2.py --layout $(TM2_LAYOUT) --top $(TM2_TOP) \
	    $(addprefix --lef ,$(CHECK_LEFS)) --map $(PLATFORM_DIR)/sg13g2.map --label $(TM2_LAYOUT) \
	    --report $(CHECK_OUT)/tm2.rpt

# -----------------------------------------------------------------------------
# Clock network slew
# -----------------------------------------------------------------------------

# One session for each mode and corner. A mode whose constraints set no
# clock path limit needs no parasitics, and the session ends there. An empty
# SLEW_SPEF_slow or SLEW_SPEF_fast takes the placement estimate.
SLEW_MODES      := $(call check_modes," ".join(mode["name"] for mode in modes))
SLEW_CORNERS    := slow fast
SLEW_SPEF_slow  ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SLEW_SPEF_fast  ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
SLEW_LIBS_slow  := $(SLOW_CORNER_LIBS)
SLEW_LIBS_fast  := $(FAST_CORNER_LIBS)
SLEW_SDC_MODE    = $(call check_modes," ".join(next(mode["sdc"] for mode in modes if mode["name"] == "$(1)")))
SLEW_DIR        := $(CHECK_OUT)/clock_slew/$(CHECK_STAGE)

check-clock-slew:
	@mkdir -p $(SLEW_DIR)
	@$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS), \
	    rm -f $(SLEW_DIR)/$(mode)_$(corner).rpt; \
	    SLEW_MODE=$(mode) SLEW_CORNER=$(corner) SLEW_LIBS="$(SLEW_LIBS_$(corner))" SLEW_DB=$(CHECK_DB) \
	    SLEW_SDC="$(call SLEW_SDC_MODE,$(mode))" SLEW_SPEF=$(SLEW_SPEF_$(corner)) PLATFORM_DIR=$(PLATFORM_DIR) \
	    SLEW_REPORT=$(SLEW_DIR)/$(mode)_$(corner).rpt \
	    $(LAYOUT_TOOL) scripts/clock_slew.tcl > $(SLEW_DIR)/$(mode)_$(corner).log 2>&1 || true;))
	@$(CHECK_PYTHON) scripts/check_clock_slew.py --label "$(CHECK_LABEL)" --report $(CHECK_OUT)/clock_slew.rpt \
	    $(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),$(SLEW_DIR)/$(mode)_$(corner).rpt))

# -----------------------------------------------------------------------------
# Hold cells and the memories' test selection
# -----------------------------------------------------------------------------

# The functional-input test of BIST uses only the cells behind the selection
# in each memory wrapper, so no hold cell may stand ahead of it.
MEMORY_SELECT_NETLIST ?= $(CHECKS)/netlist/$(CHECK_STAGE).v

check-memory-select: $(MEMORY_SELECT_NETLIST)
	@$(CHECK_PYTHON) scripts/check_memory_select.py --netlist $(MEMORY_SELECT_NETLIST) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --label $(MEMORY_SELECT_NETLIST) \
	    --report $(CHECK_OUT)/memory_select.rpt

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

SPARES_DEF ?= $(BUILD)/views/$(CHECK_STAGE).def

check-spares:
	@$(CHECK_PYTHON) scripts/check_spares.py --def $(SPARES_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	    --label $(SPARES_DEF) --report $(CHECK_OUT)/spares.rpt

# -----------------------------------------------------------------------------
# Checks on bad inputs
# -----------------------------------------------------------------------------

# Each check is run on an input made to break it and must fail there. The
# idle and electromigration cases reuse the results of a check-idle run of
# the same stage, and the supply current case those of power-corners. The capture case is compared with the responses of the
# clean netlist, so that netlist must pass check-scan-capture first.
BAD_DIR             := $(CHECKS)/bad_inputs
BAD_REGISTER        ?= u_output_queue\.result_level\[0\].*
BAD_SELECT_REGISTER ?= u_datapath\.u_noncoherent\.energy_sum\[(4\]\[2|66)\]\$$.*
BAD_OBSERVED_MACRO  ?= u_datapath\.u_chip_buffer\.bank\[3\]\.u_sram\.u_macro
BAD_SPARE_INPUT     ?= u_spare_cells\.cluster\[0\]\.u_nand_0
BAD_SPARE_NET       ?= ing_valid

checks-bad-inputs: $(SCAN_NETLIST) $(MEMORY_SELECT_NETLIST)
	@mkdir -p $(BAD_DIR)
	@$(CHECK_PYTHON) tests/break_netlist.py --instance '$(BAD_REGISTER)' --pin RESET_B --tie 1 \
	    $(RESET_X_NETLIST) $(BAD_DIR)/reset_cut.v
	@$(CHECK_PYTHON) tests/break_netlist.py --instance '$(BAD_REGISTER)' --pin SCD --tie 0 \
	    $(SCAN_NETLIST) $(BAD_DIR)/chain_cut.v
	@$(CHECK_PYTHON) tests/plant_select_fault.py --macro 'u_datapath\.u_chip_buffer\.bank\[3\]\.u_sram\.u_macro' \
	    --pin A_ADDR --bit 4 --tie 0 $(SCAN_NETLIST) $(BAD_DIR)/capture_stuck.v
	@$(CHECK_PYTHON) tests/insert_buffer.py --instance '$(BAD_SELECT_REGISTER)' --pin Q --name hold900001 \
	    $(MEMORY_SELECT_NETLIST) $(BAD_DIR)/hold_ahead.v
	@$(CHECK_PYTHON) tests/insert_buffer.py --input --instance '$(BAD_OBSERVED_MACRO)' --pin A_WEN \
	    --name observe_ahead900001 $(MEMORY_SELECT_NETLIST) $(BAD_DIR)/observe_ahead.v
	@$(LAYOUT_PYTHON) tests/make_tm2_case.py --case close --output $(BAD_DIR)/tm2_close.gds
	@$(CHECK_PYTHON) tests/break_spares.py --instance '$(BAD_SPARE_INPUT)' --pin A --net $(BAD_SPARE_NET) \
	    $(SPARES_DEF) $(BAD_DIR)/spare_input.def
	@$(CHECK_PYTHON) tests/make_em_case.py --case overload $(EM_CURRENTS) $(BAD_DIR)/em_overload
	@$(CHECK_PYTHON) tests/make_em_case.py --case unparsed $(EM_CURRENTS) $(BAD_DIR)/em_unparsed
	@$(CHECK_PYTHON) tests/scale_figure.py --figure power_mw --factor 1.05 $(SIGNOFF_OUT)/report.json \
	    $(BAD_DIR)/power_off_report.json
	@printf '%s\n' 'source $(call SLEW_SDC_MODE,func)' \
	    'set_max_transition -clock_path 0.05 [all_clocks]' > $(BAD_DIR)/tight_clock_slew.sdc
	@passed=""; clean_failed=""; \
	expect_fail() { name=$$1; shift; if "$$@" > $(BAD_DIR)/$$name.log 2>&1; then passed="$$passed $$name"; fi; \
	    grep "^check " $(BAD_DIR)/$$name.log | tail -1 || true; }; \
	expect_fail reset_cut $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-reset-x RESET_X_NETLIST=$(BAD_DIR)/reset_cut.v; \
	expect_fail chain_cut $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-scan SCAN_NETLIST=$(BAD_DIR)/chain_cut.v; \
	if $(CHECK_MAKE) check-scan-capture > $(BAD_DIR)/capture_clean.log 2>&1; then \
	    expect_fail capture_stuck $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-scan-capture \
	        SCAN_NETLIST=$(BAD_DIR)/capture_stuck.v SCAN_GOOD_NETLIST=$(SCAN_NETLIST) SCAN_RECORD=$(SCAN_RECORD); \
	else clean_failed="$$clean_failed check-scan-capture"; tail -1 $(BAD_DIR)/capture_clean.log; fi; \
	expect_fail hold_ahead $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-memory-select \
	    MEMORY_SELECT_NETLIST=$(BAD_DIR)/hold_ahead.v; \
	expect_fail observe_ahead $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-memory-select \
	    MEMORY_SELECT_NETLIST=$(BAD_DIR)/observe_ahead.v; \
	expect_fail tm2_close $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-tm2 TM2_LAYOUT=$(BAD_DIR)/tm2_close.gds TM2_TOP=tm2_case; \
	expect_fail em_overload $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-em EM_CURRENTS=$(BAD_DIR)/em_overload; \
	expect_fail em_unparsed $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-em EM_CURRENTS=$(BAD_DIR)/em_unparsed; \
	expect_fail em_missing $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-em EM_CURRENTS=$(BAD_DIR)/em_none; \
	expect_fail idle_swapped $(CHECK_PYTHON) scripts/check_idle.py --limit 0.15 --label "idle and workload swapped" \
	    --idle $(POWER_DIR)/$(POWER_RUN).power --idle-log $(POWER_DIR)/$(POWER_RUN).sim.log \
	    --workload $(POWER_DIR)/$(POWER_IDLE).power --workload-log $(POWER_DIR)/$(POWER_IDLE).sim.log \
	    --report $(BAD_DIR)/idle.rpt; \
	expect_fail clock_slew_tight $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-clock-slew \
	    SLEW_SDC_MODE=$(BAD_DIR)/tight_clock_slew.sdc; \
	expect_fail spare_input $(CHECK_MAKE) CHECK_OUT=$(BAD_DIR) check-spares SPARES_DEF=$(BAD_DIR)/spare_input.def; \
	expect_fail supply_power_off $(CHECK_PYTHON) scripts/supply_currents.py --power-dir $(POWER_DIR) \
	    --idle $(POWER_IDLE) --workload $(POWER_SIGNOFF_RUN) --signoff-report $(BAD_DIR)/power_off_report.json \
	    --label "sign-off's power 5% higher" --report $(BAD_DIR)/supply_currents.rpt; \
	if [ -n "$$clean_failed" ]; then echo "checks-bad-inputs: failed on the clean input:$$clean_failed"; exit 1; fi; \
	if [ -n "$$passed" ]; then echo "checks-bad-inputs: passed on bad inputs:$$passed"; exit 1; fi; \
	echo "checks-bad-inputs: every check failed on its bad input"
