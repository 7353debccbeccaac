# ----------------------------------------------------------------------------
# reset_sim.mk : four-state reset check of the RTL
# ----------------------------------------------------------------------------

# Included after scan_sim.mk, whose gate_sim runs it: four states from X,
# only exit 0 with BENCH PASS passes, and the bench fails with $error when a
# control output is unknown after reset.
RESET_SOURCES := $(RTL_FILES) $(GATE_MODELS) tb/aldc_reset_tb.sv $(GATE_CELLS)

.PHONY: reset-check

reset-check: $(RESET_SOURCES)
	$(call gate_sim,reset,aldc_reset_tb,$(RESET_SOURCES))
