# ----------------------------------------------------------------------------
# scan_sim.mk : scan shift and BIST runs on the final netlist
# ----------------------------------------------------------------------------

# Included by the Makefile after BUILD, REPORTS, KIT, ROUTER and PYTHON are
# set. The default goal is kept as it was, wherever the include stands.
scan_including_goal := $(.DEFAULT_GOAL)

SIMULATOR ?= poppy

SCAN_SIM      := build/scan_sim
SCAN_THREADS  := 4
SCAN_CPUS     := 11-14
SCAN_TIMEOUT  := 600
# The database is named by its absolute path, so that make takes it as a
# plain file and never starts the layout flow for these runs.
SCAN_DB       ?= $(abspath $(BUILD)/final.odb)
SCAN_NETLIST  ?= $(SCAN_SIM)/final.v
SCAN_REPORT   ?= $(REPORTS)/scan_chains.txt
SCAN_CASE     := tests/cases/scan_chains.hex
SCAN_LOGS     ?= $(SCAN_SIM)/logs
GATE_MODELS   ?= $(sort $(wildcard tb/models/*.sv))
GATE_CELLS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SCAN_SOURCES := $(GATE_MODELS) $(GATE_CELLS) $(SCAN_NETLIST) tb/aldc_scan_tb.sv
BIST_SOURCES := $(GATE_MODELS) $(GATE_CELLS) $(SCAN_NETLIST) tb/aldc_tb_pkg.sv tb/aldc_bist_netlist_tb.sv

.PHONY: scan-check bist-check

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Written from the final database without fill, tap and antenna cells, as
# for the equivalence check, because the cell models have none of them.
$(SCAN_SIM)/final.v: $(SCAN_DB) tools/write_netlist.tcl
	@mkdir -p $(SCAN_LOGS)
	FLOW_IN=$(basename $<) FLOW_OUT=$@ \
	    taskset -c $(SCAN_CPUS) $(ROUTER) -threads $(SCAN_THREADS) -no_init -no_splash -exit \
	    -log $(SCAN_LOGS)/write_netlist.log tools/write_netlist.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(SCAN_LOGS)/write_netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# $(call gate_sim,NAME,TOP,SOURCES): one four-state run from X without
# specify blocks. Only exit 0 with BENCH PASS in the log passes, so a run
# that does not compile, stops early or times out fails.
define gate_sim
	@mkdir -p $(SCAN_LOGS)
	printf '%s\n' $(3) > $(SCAN_LOGS)/$(1).f
	@start=$$(date +%s); \
	timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) $(SIMULATOR) sim -f $(SCAN_LOGS)/$(1).f --top $(2) --seed 1 \
	    --threads $(SCAN_THREADS) -nospecify > $(SCAN_LOGS)/$(1).log 2>&1; \
	status=$$?; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(SCAN_LOGS)/$(1).log"; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(SCAN_LOGS)/$(1).log; then \
	    grep -E "^(ERROR|BENCH)" $(SCAN_LOGS)/$(1).log | head -40; tail -5 $(SCAN_LOGS)/$(1).log; exit 1; fi
	@grep -E "^BENCH" $(SCAN_LOGS)/$(1).log
endef

# The case file must hold the lengths of the current chain report.
scan-check: $(SCAN_SOURCES) $(SCAN_CASE) $(SCAN_REPORT) tests/gen_scan_chains.py
	@mkdir -p $(SCAN_LOGS)
	$(PYTHON) tests/gen_scan_chains.py --report $(SCAN_REPORT) --output $(SCAN_LOGS)/scan_chains.hex
	@cmp -s $(SCAN_LOGS)/scan_chains.hex $(SCAN_CASE) \
	    || { echo "scan-check: $(SCAN_CASE) differs from $(SCAN_REPORT), run $(PYTHON) tests/gen_scan_chains.py"; exit 1; }
	$(call gate_sim,scan,aldc_scan_tb,$(SCAN_SOURCES))

bist-check: $(BIST_SOURCES)
	$(call gate_sim,bist,aldc_bist_netlist_tb,$(BIST_SOURCES))

.DEFAULT_GOAL := $(scan_including_goal)
