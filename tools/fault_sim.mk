# ----------------------------------------------------------------------------
# fault_sim.mk : RTL bench runs on patched copies of the SRAM models
# ----------------------------------------------------------------------------

# Included after scan_sim.mk, which sets SIMULATOR, GATE_MODELS and
# GATE_CELLS. Each case patches its own copy of tb/models, never the tree.
FAULT_SIM     := build/fault_sim
FAULT_CPUS    := 11-14
FAULT_THREADS := 4
FAULT_TIMEOUT := 600
FAULT_SEED    := 1

FAULT_CASES := bist_port_b_stuck_bit bist_slow_read
FAULT_ARGS.bist_port_b_stuck_bit := +test=bist_result +bist_fail=7f7f
FAULT_ARGS.bist_slow_read        := +test=bist_result +bist_fail=0

# Sources, top and clock as the sign-off bench takes them
design_field = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print($(1))" 2>/dev/null)
FAULT_RTL    := $(call design_field,' '.join(d['files']))
FAULT_BENCH  := $(call design_field,' '.join(d['bench']['files']))
FAULT_TOP    := $(call design_field,d['bench']['top'])
FAULT_PERIOD := $(call design_field,d['clocks'][0]['period_ns'])

FAULT_DIR    = $(FAULT_SIM)/$(FAULT_CASE)
FAULT_MODELS = $(patsubst tb/%,$(FAULT_DIR)/tb/%,$(GATE_MODELS))

.PHONY: fault-check fault-case

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Every case runs, also after one has failed.
fault-check:
	@status=0; \
	for name in $(FAULT_CASES); do \
	    $(MAKE) --no-print-directory fault-case FAULT_CASE=$$name || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "fault-check: PASS"; else echo "fault-check: FAIL"; fi; \
	exit $$status

# The runs are two-state, like the sign-off bench. In four states an unknown
# read word fails no compare, so a read captured too early would pass.
# Only exit 0 with BENCH PASS in the log passes.
fault-case:
	@test -n "$(FAULT_ARGS.$(FAULT_CASE))" || { echo "fault-case: no case named '$(FAULT_CASE)'"; exit 1; }
	@test -n "$(FAULT_RTL)" && test -n "$(FAULT_BENCH)" && test -n "$(FAULT_TOP)" && test -n "$(FAULT_PERIOD)" \
	    || { echo "$(FAULT_CASE): design.json gives no RTL, bench, top or clock"; exit 1; }
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)/tb
	@cp -r tb/models $(FAULT_DIR)/tb/models
	@patch -p1 -s --no-backup-if-mismatch -d $(FAULT_DIR) < tests/faults/$(FAULT_CASE).patch \
	    || { echo "$(FAULT_CASE): tests/faults/$(FAULT_CASE).patch does not apply"; exit 1; }
	@printf '%s\n' $(FAULT_RTL) $(GATE_CELLS) $(FAULT_MODELS) $(FAULT_BENCH) > $(FAULT_DIR)/files.f
	@start=$$(date +%s); \
	timeout $(FAULT_TIMEOUT) taskset -c $(FAULT_CPUS) $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module $(FAULT_TOP) \
	    -j $(FAULT_THREADS) --threads $(FAULT_THREADS) --Mdir $(FAULT_DIR)/obj -o bench -f $(FAULT_DIR)/files.f \
	    > $(FAULT_DIR)/build.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ ! -x $(FAULT_DIR)/obj/bench ]; then \
	    echo "$(FAULT_CASE): build exit $$status, log $(FAULT_DIR)/build.log"; tail -20 $(FAULT_DIR)/build.log; exit 1; fi; \
	timeout $(FAULT_TIMEOUT) taskset -c $(FAULT_CPUS) $(FAULT_DIR)/obj/bench +verilator+seed+$(FAULT_SEED) \
	    $(FAULT_ARGS.$(FAULT_CASE)) +period_ns=$(FAULT_PERIOD) > $(FAULT_DIR)/run.log 2>&1; \
	status=$$?; \
	echo "$(FAULT_CASE): $(FAULT_ARGS.$(FAULT_CASE)) exit $$status after $$(( $$(date +%s) - start )) s, log $(FAULT_DIR)/run.log"; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(FAULT_DIR)/run.log || grep -q "^BENCH FAIL" $(FAULT_DIR)/run.log; then \
	    grep -E "^(ERROR|BENCH)|%Error" $(FAULT_DIR)/run.log | head -40; tail -3 $(FAULT_DIR)/run.log; exit 1; fi
	@grep -E "^BENCH" $(FAULT_DIR)/run.log
