# ----------------------------------------------------------------------------
# reset_sim.mk : four-state reset check with poppy
# ----------------------------------------------------------------------------

SIMULATOR     := poppy
RESET_SIM     := build/reset_sim
CELL_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tb/aldc_reset_tb.sv $(CELL_MODELS)

.PHONY: reset-check

# poppy simulates in four states from X and exits 1 on $error; the bench
# fails when a control output is unknown after reset.
reset-check: $(RESET_SOURCES)
	@mkdir -p $(RESET_SIM)
	printf '%s\n' $(RESET_SOURCES) > $(RESET_SIM)/files.f
	$(SIMULATOR) sim -f $(RESET_SIM)/files.f --top aldc_reset_tb --seed 1 --threads 4 -nospecify \
	    > $(RESET_SIM)/run.log 2>&1 || { tail -20 $(RESET_SIM)/run.log; exit 1; }
	@grep -q "RESET CHECK PASS" $(RESET_SIM)/run.log || { tail -20 $(RESET_SIM)/run.log; exit 1; }
	@grep "RESET CHECK PASS" $(RESET_SIM)/run.log
