# =============================================================================
# flow.mk   Tool command lines of every build step
# =============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
THREADS      := 8

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_COMMAND = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
                gatesyn tools/synth.tcl

# Reference for the equivalence check: the RTL as word-level cells, without
# the scan outputs, which the RTL ties low and the layout drives. Its register
# names follow synthesis (--names slang, as -arrays bits in tools/synth.tcl).
REFERENCE_COMMAND = gatesyn ref --top demod --names slang --threads $(THREADS) \
                    $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(abspath $(BUILD)/flow) \
              SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/demod.v) \
              OPENROAD_EXE=/usr/local/bin/laypnr

# A script of the layout tool run in the flow's environment
LAYOUT_SCRIPT = $(LAYOUT_FLOW) run RUN_SCRIPT=

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIVALENCE_COMMAND = eqcheck --config

# The job compares the placed netlist with the RTL register by register. Both
# clocks are listed, so the rule on pulses at clocks and clears is off, which
# leaves glitches and crossings to the timing and crossing checks. Scan and
# test mode are held off: with test_mode free, the proof of the memories'
# observation registers (a parity over up to 2,500 gates of the memory
# inputs' logic each) did not end within the budget. The test-mode logic
# rests on sign-off's equiv check (final against synthesized netlist, every
# input free but scan_en) and rtl check, and on the scan capture check.
define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/demod.v', 'in/reference.v.boxes']
verilog_design1_top: demod
verilog_design2_top: demod
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]
mode: replace
coarse_cells: true
golden_x: @GOLDEN_X@
clock: [core_clk, ing_clk]
reset: {core_rst_n: 0, ing_rst_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef

# Where the reference's findings name values that the RTL leaves open (x,
# undriven nets, full_case or parallel_case), an x of the reference may take
# any value that serves. Otherwise the netlist must agree with every value.
EQUIVALENCE_X = grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt && echo dont_care || echo free

comma := ,
empty :=
space := $(empty) $(empty)
