# ----------------------------------------------------------------------------
# tools.mk : synthesis and router commands of the build
# ----------------------------------------------------------------------------

SYNTHESIS := gatesyn
ROUTER    := laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn reads the functional SDC, which sources the sign-off helper from
# /opt/signoff; the script takes its paths from the environment.
define run_synthesis
	$(SYNTHESIS) --version > $(BUILD)/logs/synth.version
	taskset -c $(CPUS) $(SYNTHESIS) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------
# $(call run_router,SCRIPT,INPUT,OUTPUT,LOG,VARIABLES): one flow step in a
# fresh session, on the pinned thread count and cores, ending with the script.
define run_router
	FLOW_IN=$(2) FLOW_OUT=$(3) $(5) \
	    taskset -c $(CPUS) $(ROUTER) -threads $(THREADS) -no_init -no_splash -exit -log $(BUILD)/logs/$(4).log $(1) \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/logs/$(4).log; exit 1; }
endef
