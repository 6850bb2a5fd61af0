# =============================================================================
# sim.mk   Testbench builds and runs in Poppy and Verilator
# =============================================================================

SIM          ?= poppy
BUILD        ?= build
DESIGN_JSON  ?= design.json
BENCH_DIR    ?= $(BUILD)/bench
BENCH_SEED   ?= 1
BENCH_PERIOD ?= 8.333

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# The runs and their plusargs are those of the design file, so that these
# targets run what sign-off runs.
bench_json = $(shell python3 -c 'import json; \
    design = json.load(open("$(DESIGN_JSON)")); \
    bench = design["bench"]; \
    print($(1))' 2>/dev/null)

DESIGN_TOP     = $(call bench_json,design["top"])
BENCH_TOP      = $(call bench_json,bench["top"])
BENCH_FILES    = $(call bench_json," ".join(bench["files"]))
BENCH_RTL      = $(call bench_json," ".join(design["files"]))
BENCH_RUNS     = $(call bench_json," ".join(run.split()[0].split("=")[1] for run in bench["plusargs"]))
bench_plusargs = $(call bench_json," ".join(run for run in bench["plusargs"] if run.split()[0] == "+test=$(1)"))
BENCH_DEFINES  = $(call bench_json," ".join(__import__("shlex").quote(f"+define+{name}={value}") \
                     for name, value in bench.get("defines", {}).items()))

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Source list
# -----------------------------------------------------------------------------

$(BENCH_DIR)/sources.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_FILES) $(BENCH_RTL) > $@.new
	@printf -- '-v %s\n' $(CELL_MODELS) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

VERILATOR_BINARY = $(BENCH_DIR)/verilator/bench

$(VERILATOR_BINARY): $(BENCH_DIR)/sources.f $(shell cat $(BENCH_DIR)/sources.f 2>/dev/null | sed 's/^-v //')
	rm -rf $(BENCH_DIR)/verilator
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o bench $(BENCH_DEFINES) -f $(BENCH_DIR)/sources.f \
	    > $(BENCH_DIR)/verilator.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes when it exits with 0 and its last line of its own, after the
# simulators' closing lines, is BENCH PASS.
define bench_verdict
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && \
	    [ "$$(grep -v -e '^- ' -e '^poppy: ' $(1) | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "bench $(2) ($(SIM)): pass in $$(cat $(1:.log=.time))"; \
	else \
	    grep -m 5 -e 'BENCH FAIL' -e 'Error' $(1) || tail -n 5 $(1); \
	    echo "bench $(2) ($(SIM)): fail, see $(1)"; exit 1; \
	fi
endef

# BENCH_START=N starts the design's registers and memories from random values
# of seed N in place of unknowns.
POPPY_START = $(if $(BENCH_START),--two-state=random:$(BENCH_START) --two-state-module $(DESIGN_TOP))

ifeq ($(SIM),verilator)
bench-%: $(VERILATOR_BINARY)
	@test -n "$(call bench_plusargs,$*)" || { echo "no bench run $* in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/runs
	@status=0; /usr/bin/time -f '%e s' -o $(BENCH_DIR)/runs/$*.verilator.time \
	    $(VERILATOR_BINARY) $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD) \
	    +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    > $(BENCH_DIR)/runs/$*.verilator.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/runs/$*.verilator.log,$*)
else
bench-%: $(BENCH_DIR)/sources.f
	@test -n "$(call bench_plusargs,$*)" || { echo "no bench run $* in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_DIR)/runs $(BENCH_DIR)/poppy
	@status=0; /usr/bin/time -f '%e s' -o $(BENCH_DIR)/runs/$*.poppy.time \
	    poppy sim -f $(BENCH_DIR)/sources.f --top $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_DEFINES) \
	    --build-threads 4 --cache $(BENCH_DIR)/poppy --seed $(BENCH_SEED) $(POPPY_START) \
	    $(call bench_plusargs,$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/runs/$*.poppy.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(BENCH_DIR)/runs/$*.poppy.log,$*)
endif

.PHONY: bench
bench:
	@test -n "$(BENCH_RUNS)" || { echo "no bench runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory SIM=$(SIM) bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "bench ($(SIM)): $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Test-mode probes
# -----------------------------------------------------------------------------

# Sign-off's bench may not look inside the design, so the probes on the
# clock gates and the memories' observation registers run beside it: the
# test_mode run with the probe file compiled after the bench.
PROBE_DIR := $(BENCH_DIR)/probes

.PHONY: bench-probes
bench-probes: $(BENCH_DIR)/sources.f
	@mkdir -p $(PROBE_DIR)/poppy
	@{ grep -v '^-v ' $(BENCH_DIR)/sources.f | sed '/demod_tb.sv$$/a tb/models/test_mode_probes.sv'; \
	    grep '^-v ' $(BENCH_DIR)/sources.f; } > $(PROBE_DIR)/sources.f
	@status=0; /usr/bin/time -f '%e s' -o $(PROBE_DIR)/test_mode.time \
	    poppy sim -f $(PROBE_DIR)/sources.f --top $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_DEFINES) \
	    --build-threads 4 --cache $(PROBE_DIR)/poppy --seed $(BENCH_SEED) \
	    +test=test_mode +probes +period_ns=$(BENCH_PERIOD) > $(PROBE_DIR)/test_mode.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(PROBE_DIR)/test_mode.log,test_mode with probes)

# -----------------------------------------------------------------------------
# Bound checks
# -----------------------------------------------------------------------------

# tb/demod_tb_checks.sv binds checks into five units: registers without a
# reset hold their reset value until their first write and are never read
# before it, no bank write waits more than 6 cycles, the four completion
# slots of the chip write are never all busy, every synchronizer output is
# its input delayed by its stage count and 0 in reset, and an occupied bank
# queue entry keeps its value until its pop. Sign-off's bench may not look
# inside the design, so they run here, in three runs of the bench.
CHECKS_DIR  := $(BENCH_DIR)/bound
CHECKS_RUNS := workload resets backpressure

.PHONY: bench-checks
bench-checks: $(BENCH_DIR)/sources.f
	@mkdir -p $(CHECKS_DIR)/poppy
	@{ grep -v '^-v ' $(BENCH_DIR)/sources.f | sed '/demod_tb.sv$$/a tb/demod_tb_checks.sv'; \
	    grep '^-v ' $(BENCH_DIR)/sources.f; } > $(CHECKS_DIR)/sources.f
	@failed=0; for run in $(CHECKS_RUNS); do \
	    status=0; /usr/bin/time -f '%e s' -o $(CHECKS_DIR)/$$run.time \
	    poppy sim -f $(CHECKS_DIR)/sources.f --top $(BENCH_TOP) --timescale 1ns/1ps $(BENCH_DEFINES) \
	        --build-threads 4 --cache $(CHECKS_DIR)/poppy --seed $(BENCH_SEED) \
	        $$(python3 -c 'import json, sys; print(next(run for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] \
	            if run.split()[0] == "+test=" + sys.argv[1]))' $$run) +period_ns=$(BENCH_PERIOD) \
	        > $(CHECKS_DIR)/$$run.log 2>&1 || status=$$?; \
	    ( $(call bench_verdict,$(CHECKS_DIR)/$$run.log,$$run with bound checks) ) || failed=1; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Completion slot proof
# -----------------------------------------------------------------------------

# k-induction on the chip write unit: under the input contract at most one
# completion slot is busy, and with contract violations at most three. The
# broken task tightens the bound to no busy slot, which is false only many
# cycles after reset, so its induction fails and it must end unproved.
FORMAL_DIR := $(BUILD)/formal

.PHONY: formal
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; for task in contract violations; do \
	    rm -rf $(FORMAL_DIR)/completion_slots_$$task; \
	    if (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/completion_slots_$$task completion_slots.sby $$task) \
	        > $(FORMAL_DIR)/$$task.log 2>&1; then echo "formal $$task: pass"; \
	    else echo "formal $$task: fail, see $(FORMAL_DIR)/$$task.log"; failed=1; fi; \
	done; \
	rm -rf $(FORMAL_DIR)/completion_slots_broken; \
	if (cd formal && sby -f -d $(abspath $(FORMAL_DIR))/completion_slots_broken completion_slots.sby broken) \
	    > $(FORMAL_DIR)/broken.log 2>&1; then echo "formal broken: passed, but must fail"; failed=1; \
	elif grep -q -e 'DONE (FAIL' -e 'DONE (UNKNOWN' $(FORMAL_DIR)/broken.log; then \
	    echo "formal broken: not proved, as it must be"; \
	else echo "formal broken: ended without a verdict, see $(FORMAL_DIR)/broken.log"; failed=1; fi; \
	exit $$failed

# -----------------------------------------------------------------------------
# Bank queue bench
# -----------------------------------------------------------------------------

# A second bench of the block, also run by sign-off, which breaks the ingress
# contract to fill the bank 3 write queue and compares the well-behaved
# users' results with those of the same traffic alone.
QUEUE_DIR   := $(BENCH_DIR)/queue
QUEUE_TOP   := demod_queue_tb
QUEUE_FILES := tb/models/memory_model_activity.sv \
               tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
               tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
               tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
               tests/demod_queue_tb.sv

$(QUEUE_DIR)/sources.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(QUEUE_FILES) $(BENCH_RTL) > $@.new
	@printf -- '-v %s\n' $(CELL_MODELS) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: bench-queue
ifeq ($(SIM),verilator)
$(QUEUE_DIR)/verilator/bench: $(QUEUE_DIR)/sources.f $(QUEUE_FILES) $(BENCH_RTL)
	rm -rf $(QUEUE_DIR)/verilator
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module $(QUEUE_TOP) -Mdir $(QUEUE_DIR)/verilator -o bench -f $(QUEUE_DIR)/sources.f \
	    > $(QUEUE_DIR)/verilator.log 2>&1 || { tail -40 $(QUEUE_DIR)/verilator.log; exit 1; }

bench-queue: $(QUEUE_DIR)/verilator/bench
	@status=0; /usr/bin/time -f '%e s' -o $(QUEUE_DIR)/queue.verilator.time \
	    $(QUEUE_DIR)/verilator/bench +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	    +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) \
	    > $(QUEUE_DIR)/queue.verilator.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(QUEUE_DIR)/queue.verilator.log,queue)
else
bench-queue: $(QUEUE_DIR)/sources.f
	@mkdir -p $(QUEUE_DIR)/poppy
	@status=0; /usr/bin/time -f '%e s' -o $(QUEUE_DIR)/queue.poppy.time \
	    poppy sim -f $(QUEUE_DIR)/sources.f --top $(QUEUE_TOP) --timescale 1ns/1ps \
	    --build-threads 2 --cache $(QUEUE_DIR)/poppy --seed $(BENCH_SEED) \
	    +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(QUEUE_DIR)/queue.poppy.log 2>&1 || status=$$?; \
	$(call bench_verdict,$(QUEUE_DIR)/queue.poppy.log,queue)
endif

# -----------------------------------------------------------------------------
# Reset release bench
# -----------------------------------------------------------------------------

# A third bench of the block, outside sign-off, which releases the resets
# over a grid of clock phases in the six cases of the reset handshake. Its
# three groups of cases run side by side, one thread each.
RESETS_DIR    ?= $(BENCH_DIR)/resets
RESETS_TOP    := demod_reset_tb
RESETS_RTL    ?= $(BENCH_RTL)
RESETS_GRID   ?= 32
RESETS_GROUPS ?= alone both during
RESETS_FILES  := tb/models/memory_model_activity.sv \
                 tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
                 tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
                 tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                 tests/demod_reset_tb.sv

$(RESETS_DIR)/sources.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RESETS_FILES) $(RESETS_RTL) > $@.new
	@printf -- '-v %s\n' $(CELL_MODELS) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifeq ($(SIM),verilator)
RESETS_BUILD := $(RESETS_DIR)/verilator/bench
RESETS_RUN    = $(RESETS_BUILD) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED)

$(RESETS_BUILD): $(RESETS_DIR)/sources.f $(RESETS_FILES) $(RESETS_RTL)
	rm -rf $(RESETS_DIR)/verilator
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique \
	    --top-module $(RESETS_TOP) -Mdir $(RESETS_DIR)/verilator -o bench -f $(RESETS_DIR)/sources.f \
	    > $(RESETS_DIR)/verilator.log 2>&1 || { tail -40 $(RESETS_DIR)/verilator.log; exit 1; }
else
RESETS_BUILD := $(RESETS_DIR)/sources.f
RESETS_RUN    = poppy sim -f $(RESETS_DIR)/sources.f --top $(RESETS_TOP) --timescale 1ns/1ps \
                --threads 1 --build-threads 1 --cache $(RESETS_DIR)/poppy_$$group --seed $(BENCH_SEED)
endif

.PHONY: bench-resets bench-resets-bad
bench-resets: $(RESETS_BUILD)
	@for group in $(RESETS_GROUPS); do \
	    { status=0; /usr/bin/time -f '%e s' -o $(RESETS_DIR)/$$group.$(SIM).time \
	        $(RESETS_RUN) +group=$$group +grid=$(RESETS_GRID) +period_ns=$(BENCH_PERIOD) \
	        > $(RESETS_DIR)/$$group.$(SIM).log 2>&1 || status=$$?; \
	      echo $$status > $(RESETS_DIR)/$$group.$(SIM).status; } & \
	done; wait; \
	failed=0; for group in $(RESETS_GROUPS); do \
	    grep '^resets: ' $(RESETS_DIR)/$$group.$(SIM).log || true; \
	    status=$$(cat $(RESETS_DIR)/$$group.$(SIM).status 2>/dev/null || echo 1); \
	    ( $(call bench_verdict,$(RESETS_DIR)/$$group.$(SIM).log,resets $$group) ) || failed=1; \
	done; exit $$failed

# The bench must fail on a copy of the RTL in which the write side sees the
# core's hold flag through three stages, one ingress cycle late, and must
# fail there on a release time.
RESETS_BAD_DIR := $(BENCH_DIR)/resets_bad
RESETS_BAD_RTL  = $(addprefix $(RESETS_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL)))

bench-resets-bad: $(DESIGN_JSON)
	@rm -rf $(RESETS_BAD_DIR)
	@mkdir -p $(RESETS_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(RESETS_BAD_DIR)/rtl/
	@sed -z -i 's/\.STAGES (2)\n    ) u_core_hold_sync/.STAGES (3)\n    ) u_core_hold_sync/' \
	    $(RESETS_BAD_DIR)/rtl/demod_ingress.sv
	@grep -B 1 'u_core_hold_sync' $(RESETS_BAD_DIR)/rtl/demod_ingress.sv | grep -q 'STAGES (3)' \
	    || { echo "bench-resets-bad: no synchronizer of the core's hold flag to change"; exit 1; }
	@status=0; $(MAKE) --no-print-directory SIM=$(SIM) bench-resets RESETS_DIR=$(RESETS_BAD_DIR) \
	    RESETS_GROUPS=alone RESETS_RTL="$(RESETS_BAD_RTL)" > $(RESETS_BAD_DIR)/bench.log 2>&1 || status=$$?; \
	cat $(RESETS_BAD_DIR)/bench.log; \
	if [ $$status -eq 0 ]; then \
	    echo "bench-resets-bad: the bench passed with a three-stage hold flag synchronizer, but must fail"; exit 1; \
	elif grep -q '^BENCH FAIL .*first word taken after' $(RESETS_BAD_DIR)/alone.$(SIM).log; then \
	    echo "bench-resets-bad: the bench failed with a three-stage hold flag synchronizer, as it must"; \
	else \
	    echo "bench-resets-bad: the bench ended without a release time verdict, see $(RESETS_BAD_DIR)"; exit 1; \
	fi
