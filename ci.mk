# ----------------------------------------------------------------------------
# ci.mk : model, bench, flow checks and the CI sequence
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/aldc_dre.toml
PYTHON3        := python3

MODEL_TESTS     = $(PYTHON3) -m unittest discover -s model/tests -t model
BENCH_RUN       = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench
EARLY_RUN       = signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out build/signoff_early
LAYOUT_RUN      = signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing --out build/signoff_layout
FLOORPLAN_CHECK = $(PYTHON3) scripts/check_floorplan.py
FLOW_CHECK      = $(PYTHON3) scripts/check_flow.py --reports $(REPORTS) --stage fill --router-stage eco

.PHONY: ci ci-steps test-model bench early check-floorplan check-flow check-layout equivalence-final model signoff

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------
test-model:
	$(MODEL_TESTS)

bench:
	$(BENCH_RUN)

model:
	$(MAKE) -f formal/model.mk model

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
check-floorplan: place
	$(FLOORPLAN_CHECK)

# Slack is read after the metal fill, and router violations after the ECO
# stage, the last that routes.
check-flow: fill
	$(FLOW_CHECK)

early: place
	$(EARLY_RUN)

# Illegal macros, unconnected supplies, unrouted nets and router rules on the
# routed layout.
check-layout: fill
	$(LAYOUT_RUN)

# The proof takes the fill stage's database, the last of the flow. It runs in
# a second make, since the first one picked its default before the layout
# existed.
equivalence-final: fill
	$(MAKE) equivalence FINAL_DB=$(BUILD)/11_fill.odb

# ----------------------------------------------------------------------------
# CI steps
# ----------------------------------------------------------------------------
# The flow keeps CPUS and THREADS. The other steps run on cores of their own,
# and a group's steps follow one another. A core list that names cores the
# host lacks still pins to the rest, so the host is checked by count.
CI_CORES       := 0-14
CI_CORE_COUNT  := 15
CI_BENCH_CPUS  := 8-14
CI_LAYOUT_CPUS := 0-3
CI_CHECK_CPUS  := 4-7
CI_JOBS        := 12
CI_LOGS        := build/ci_logs
CI_MAKE         = $(MAKE) --no-print-directory

# Both simulations run even when the first fails. The proof's inputs are made
# one after another, as in a make without -j.
CI_SIMS  = status=0; \
           $(CI_MAKE) scan-check SCAN_CPUS=$(CI_CHECK_CPUS) || status=1; \
           $(CI_MAKE) bist-check SCAN_CPUS=$(CI_CHECK_CPUS) || status=1; exit $$status
CI_PROOF = $(CI_MAKE) -j1 equivalence FINAL_DB=$(abspath $(BUILD)/11_fill.odb) EQUIVALENCE_CPUS=$(CI_CHECK_CPUS)

CI_STEPS := test-model reset-check bench fault-check place fill reports check-layout \
            check-flow check-floorplan scan-bist equivalence-final early

# $(call ci_step,NAME,CORES,COMMAND): the command with its output in
# build/ci_logs/NAME.log and its result and time in NAME.status. This slot
# target always succeeds, so that the next step on the same cores still
# starts; the target ci-NAME fails on the result.
define ci_step
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/$(1).status
	@echo 'ci: $(1) started on cores $(2): $(strip $(3))'
	@start=$$(date +%s); \
	if ( $(3) ) > $(CI_LOGS)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds $(2)" > $(CI_LOGS)/$(1).status; \
	echo "ci: $(1) $$result after $$seconds s, log $(CI_LOGS)/$(1).log"
endef

CI_VERDICTS := $(addprefix ci-,$(CI_STEPS))
CI_SLOTS    := $(addprefix ci-run-,$(CI_STEPS))

.PHONY: $(CI_VERDICTS) $(CI_SLOTS)

ci-steps: $(CI_VERDICTS)

$(CI_VERDICTS): ci-%: ci-run-%
	@read result seconds cores < $(CI_LOGS)/$*.status && [ "$$result" = passed ] \
	    || { echo "ci: $* failed, last lines of $(CI_LOGS)/$*.log"; tail -20 $(CI_LOGS)/$*.log; exit 1; }

# Bench group, beside the flow
# The sign-off command runs as many of the bench's compiles and runs at once
# as it has cores, so the group gets the seven cores beside the flow.
ci-run-test-model:
	$(call ci_step,test-model,$(CI_BENCH_CPUS),taskset -c $(CI_BENCH_CPUS) $(MODEL_TESTS))

ci-run-reset-check: | ci-run-test-model
	$(call ci_step,reset-check,$(CI_BENCH_CPUS),$(CI_MAKE) reset-check SCAN_CPUS=$(CI_BENCH_CPUS))

ci-run-bench: | ci-run-reset-check
	$(call ci_step,bench,$(CI_BENCH_CPUS),taskset -c $(CI_BENCH_CPUS) $(BENCH_RUN))

ci-run-fault-check: | ci-run-bench
	$(call ci_step,fault-check,$(CI_BENCH_CPUS),$(CI_MAKE) fault-check FAULT_CPUS=$(CI_BENCH_CPUS))

# Flow
# The flow is built by one make at a time, in three steps. A stage's stamp is
# rewritten through a temporary file whenever a make looks at it, so two
# makes that walk the flow at once can clash even when nothing is built. The
# steps after it name the databases by absolute path, which make takes as
# plain files, and the proof's make, which looks at the synthesis stamp,
# starts after the reports' make.
ci-run-place:
	$(call ci_step,place,$(CPUS),$(CI_MAKE) $(BUILD)/6_place.odb)

ci-run-fill: ci-place
	$(call ci_step,fill,$(CPUS),$(CI_MAKE) $(BUILD)/final.def $(BUILD)/final.odb)

ci-run-reports: ci-fill
	$(call ci_step,reports,$(CPUS),$(CI_MAKE) place fill)

# Layout check, after the flow
# The routing check sets its own threads (4), so it gets four of the flow's
# cores once the reports are written.
ci-run-check-layout: ci-fill | ci-run-reports
	$(call ci_step,check-layout,$(CI_LAYOUT_CPUS),taskset -c $(CI_LAYOUT_CPUS) $(LAYOUT_RUN))

# Check group, after the flow
# The flow check follows the reports' slot rather than their verdict, so that
# the group still runs when a report fails; the check then fails on it.
ci-run-check-flow: ci-fill | ci-run-reports
	$(call ci_step,check-flow,$(CI_CHECK_CPUS),taskset -c $(CI_CHECK_CPUS) $(FLOW_CHECK))

ci-run-check-floorplan: ci-place | ci-run-check-flow
	$(call ci_step,check-floorplan,$(CI_CHECK_CPUS),taskset -c $(CI_CHECK_CPUS) $(FLOORPLAN_CHECK))

ci-run-scan-bist: ci-fill | ci-run-check-floorplan
	$(call ci_step,scan-bist,$(CI_CHECK_CPUS),$(CI_SIMS))

ci-run-equivalence-final: ci-fill | ci-run-scan-bist
	$(call ci_step,equivalence-final,$(CI_CHECK_CPUS),$(CI_PROOF))

ci-run-early: ci-place | ci-run-equivalence-final
	$(call ci_step,early,$(CI_CHECK_CPUS),taskset -c $(CI_CHECK_CPUS) $(EARLY_RUN))

# ----------------------------------------------------------------------------
# Sequences
# ----------------------------------------------------------------------------
# The steps run in a second make, so that `make ci` is parallel without -j.
# Its errors are held until the table of steps is printed; a step that did
# not pass fails the target.
define ci_summary
	@status=0; \
	printf '%-18s %-8s %7s  %s\n' step result seconds cores; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOGS)/$$step.status ]; then read result seconds cores < $(CI_LOGS)/$$step.status; \
	    else result="not run"; seconds=-; cores=-; fi; \
	    printf '%-18s %-8s %7s  %s\n' $$step "$$result" $$seconds $$cores; \
	    [ "$$result" = passed ] || status=1; \
	done; \
	exit $$status
endef

ci:
	@test "$$(taskset -c $(CI_CORES) nproc)" = $(CI_CORE_COUNT) \
	    || { echo "ci: the steps are pinned to cores $(CI_CORES), which this host lacks"; exit 1; }
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	-$(MAKE) --no-print-directory --keep-going -j $(CI_JOBS) ci-steps
	$(ci_summary)

# The whole run, then the own checks on its drop analysis; the target fails
# when either fails.
signoff: gds handoff reset-check fault-check scan-check bist-check
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff || status=1; \
	$(PYTHON3) scripts/check_current_density.py --ir build/signoff/ir --def $(BUILD)/final.def || status=1; \
	exit $$status
