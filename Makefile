# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of aldc_dre
# ----------------------------------------------------------------------------

TOP      := aldc_dre
CHANNELS := 2
BUILD    := build/$(TOP)
THREADS  := 8
CPUS     := 0-7

RTL_DIR   := rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Sign-off reads the layout with the kit flow's technology LEF, whose via
# rules are named unlike the kit's own, so the layout is made with it too.
TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
SLOW_LIBS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
TYP_LIBS   := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
FAST_LIBS  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
GDS_FILES  := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map

# Release 1.0's abstract fixes the pins, which the floorplan places from it
PIN_REFERENCE := tests/cases/abstract_1.0.txt

SDC_FUNC  := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(TOP)_common.sdc

NETLIST := $(BUILD)/synth.v
REPORTS := $(BUILD)/reports
PYTHON  := $(or $(PYTHON_EXE),python3)

export TOP CHANNELS THREADS CPUS RTL_DIR RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS TYP_LIBS FAST_LIBS
export SDC_FUNC SDC_SHIFT NETLIST REPORTS PIN_REFERENCE

include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the checksums of its inputs and is rewritten only
# when one of them changed, so a stage runs again exactly when its inputs
# differ, whatever their dates.
define stamp
	@mkdir -p $(BUILD)/logs $(REPORTS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FORCE:
.PHONY: FORCE synth floorplan place cts groute route eco fill gds handoff picture clean
.PRECIOUS: $(BUILD)/report_%.sum
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:     $(NETLIST)
floorplan: $(BUILD)/3_grid.odb
place:     $(BUILD)/6_place.odb $(REPORTS)/timing_place_func.txt $(REPORTS)/timing_place_shift.txt
cts:       $(BUILD)/7_cts.odb $(REPORTS)/timing_cts_func.txt $(REPORTS)/timing_cts_shift.txt
groute:    $(BUILD)/8_groute.odb $(REPORTS)/timing_groute_func.txt $(REPORTS)/timing_groute_shift.txt
route:     $(BUILD)/9_route.odb $(REPORTS)/timing_route_func.txt $(REPORTS)/timing_route_shift.txt
eco:       $(BUILD)/10_eco.odb $(REPORTS)/timing_eco_func.txt $(REPORTS)/timing_eco_shift.txt
fill:      $(BUILD)/final.def $(BUILD)/final.odb $(REPORTS)/timing_fill_func.txt $(REPORTS)/timing_fill_shift.txt
gds:       $(BUILD)/final.gds
handoff:   $$(HANDOFF_VIEWS)
picture:   runs/layout_place.png runs/layout_final.png

$(BUILD)/synth.sum: FORCE
	$(call stamp,$@,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS))

$(NETLIST): $(BUILD)/synth.sum
	$(run_synthesis)

$(BUILD)/1_floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) flow/floorplan.tcl $(PIN_REFERENCE) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sum
	$(call run_router,flow/floorplan.tcl,,$(basename $@),1_floorplan)

$(BUILD)/2_scan.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD)/1_floorplan.odb flow/scan.tcl)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.sum
	$(call run_router,flow/scan.tcl,$(BUILD)/1_floorplan,$(basename $@),2_scan,SCAN_STEP=swap)

$(BUILD)/3_grid.sum: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$(BUILD)/2_scan.odb flow/pdn.tcl)

$(BUILD)/3_grid.odb: $(BUILD)/3_grid.sum
	$(call run_router,flow/pdn.tcl,$(BUILD)/2_scan,$(basename $@),3_grid)

$(BUILD)/4_global.sum: $(BUILD)/3_grid.odb FORCE
	$(call stamp,$@,$(BUILD)/3_grid.odb flow/place.tcl flow/capture.tcl flow/layers.tcl flow/common.tcl $(SDC_FILES))

$(BUILD)/4_global.odb: $(BUILD)/4_global.sum
	$(call run_router,flow/place.tcl,$(BUILD)/3_grid,$(basename $@),4_global,PLACE_STEP=global)

$(BUILD)/5_stitch.sum: $(BUILD)/4_global.odb FORCE
	$(call stamp,$@,$(BUILD)/4_global.odb flow/scan.tcl)

$(BUILD)/5_stitch.odb: $(BUILD)/5_stitch.sum
	$(call run_router,flow/scan.tcl,$(BUILD)/4_global,$(basename $@),5_stitch,SCAN_STEP=stitch)

$(BUILD)/6_place.sum: $(BUILD)/5_stitch.odb FORCE
	$(call stamp,$@,$(BUILD)/5_stitch.odb flow/place.tcl flow/layers.tcl flow/common.tcl $(SDC_FILES))

$(BUILD)/6_place.odb: $(BUILD)/6_place.sum
	$(call run_router,flow/place.tcl,$(BUILD)/5_stitch,$(basename $@),6_place,PLACE_STEP=detail)

$(BUILD)/7_cts.sum: $(BUILD)/6_place.odb FORCE
	$(call stamp,$@,$(BUILD)/6_place.odb flow/cts.tcl flow/layers.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sum
	$(call run_router,flow/cts.tcl,$(BUILD)/6_place,$(basename $@),7_cts)

$(BUILD)/8_groute.sum: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$@,$(BUILD)/7_cts.odb flow/route.tcl flow/pdn_inner.tcl flow/layers.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS))

$(BUILD)/8_groute.odb: $(BUILD)/8_groute.sum
	$(call run_router,flow/route.tcl,$(BUILD)/7_cts,$(basename $@),8_groute,ROUTE_STEP=global)

$(BUILD)/9_route.sum: $(BUILD)/8_groute.odb FORCE
	$(call stamp,$@,$(BUILD)/8_groute.odb flow/route.tcl flow/layers.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS))

$(BUILD)/9_route.odb: $(BUILD)/9_route.sum
	$(call run_router,flow/route.tcl,$(BUILD)/8_groute,$(basename $@),9_route,ROUTE_STEP=detail)

$(BUILD)/10_eco.sum: $(BUILD)/9_route.odb FORCE
	$(call stamp,$@,$(BUILD)/9_route.odb flow/eco.tcl flow/common.tcl flow/metal_fill.tcl flow/layers.tcl $(SDC_FILES) $(FAST_LIBS))

$(BUILD)/10_eco.odb: $(BUILD)/10_eco.sum
	$(call run_router,flow/eco.tcl,$(BUILD)/9_route,$(basename $@),10_eco)

$(BUILD)/11_fill.sum: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$@,$(BUILD)/10_eco.odb flow/fill.tcl flow/common.tcl flow/metal_fill.tcl flow/layers.tcl $(SDC_FILES) $(SLOW_LIBS) $(FAST_LIBS))

$(BUILD)/11_fill.odb: $(BUILD)/11_fill.sum
	$(call run_router,flow/fill.tcl,$(BUILD)/10_eco,$(basename $@),11_fill)

$(BUILD)/final.def: $(BUILD)/11_fill.odb
	cp $(BUILD)/11_fill.def $@

$(BUILD)/final.odb: $(BUILD)/11_fill.odb
	cp $< $@

$(BUILD)/gds.sum: $(BUILD)/final.def FORCE
	$(call stamp,$@,$(BUILD)/final.def flow/stream.py $(LAYER_MAP) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(GDS_FILES))

$(BUILD)/final.gds: $(BUILD)/gds.sum
	taskset -c $(CPUS) $(PYTHON) flow/stream.py --def $(BUILD)/final.def --map $(LAYER_MAP) --out $@ \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) \
	    $(foreach gds,$(GDS_FILES),--gds $(gds)) \
	    > $(BUILD)/logs/stream.log 2>&1 || { tail -20 $(BUILD)/logs/stream.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF         := $(BUILD)/handoff
HANDOFF_RUN     := $(HANDOFF)/run
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_SDC     := $(HANDOFF_RUN)/$(TOP)_func.sdc
HANDOFF_VIEWS   := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_typ  := $(TYP_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)

# The sessions' logs and stamps stay with the views, in run/.
$(HANDOFF_RUN)/abstract.sum: $(BUILD)/final.odb FORCE
	@mkdir -p $(HANDOFF_RUN)
	$(call stamp,$@,$(BUILD)/final.odb flow/handoff.tcl $(SLOW_LIBS))

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: $(HANDOFF_RUN)/abstract.sum
	$(call run_router,flow/handoff.tcl,$(BUILD)/final,$(HANDOFF)/$(TOP),../handoff/run/abstract,HANDOFF_STEP=abstract)

# A timing model counts the port driver of set_driving_cell into each of its
# arcs, so the models are made from a copy of the functional constraints
# without those lines. The copy is taken from the hand-off constraints, whose
# reference pins were resolved once on the layout, so that every session
# times the port budgets from the same registers.
$(HANDOFF_SDC): $(HANDOFF)/$(TOP)_func.sdc
	@mkdir -p $(HANDOFF_RUN)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	@if grep -n set_driving_cell $@.new; then echo "set_driving_cell left in $@.new"; exit 1; fi
	mv $@.new $@

# One session a corner, with only that corner's libraries read. The stamps
# are named in full, since a stamp that make takes as intermediate has it
# remake the SPEF on every call.
HANDOFF_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/timing_$(corner).sum)

$(HANDOFF_STAMPS): $(HANDOFF_RUN)/timing_%.sum: $(BUILD)/final.odb $(HANDOFF_SDC) FORCE
	@mkdir -p $(HANDOFF_RUN)
	$(call stamp,$@,$(BUILD)/final.odb flow/handoff.tcl scripts/derate_model.py $(HANDOFF_SDC) $(PLATFORM_DIR)/rcx_patterns.rules $(CORNER_LIBS_$*))

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_RUN)/timing_%.sum
	$(call run_router,flow/handoff.tcl,$(BUILD)/final,$(HANDOFF)/$(TOP),../handoff/run/timing_$*,HANDOFF_STEP=timing CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC) PYTHON=$(PYTHON))

# Stand-alone constraints of each mode. The port budgets are resolved on the
# final layout, and the file must set the same constraints there as the
# project's own.
HANDOFF_SDC_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RUN)/sdc_$(mode).sum)

$(HANDOFF_SDC_STAMPS): $(HANDOFF_RUN)/sdc_%.sum: $(BUILD)/final.odb FORCE
	@mkdir -p $(HANDOFF_RUN)
	$(call stamp,$@,$(BUILD)/final.odb flow/handoff_sdc.tcl constraints/$(TOP)_$*.sdc constraints/$(TOP)_common.sdc $(PLATFORM_DIR)/rcx_patterns.rules $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_RUN)/sdc_%.sum
	$(call run_router,flow/handoff_sdc.tcl,$(BUILD)/final,$(HANDOFF)/$(TOP),../handoff/run/sdc_$*,HANDOFF_STEP=sdc MODE=$* STAGE=fill HANDOFF_RUN=$(HANDOFF_RUN))

# Worst slacks of the views alone, one corner a session, against the timing
# reports of the fill stage
HANDOFF_REFERENCE := $(REPORTS)/timing_fill
HANDOFF_SLACKS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/slack_$(corner).txt)

$(HANDOFF_SLACKS): $(HANDOFF_RUN)/slack_%.txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
	$(call run_router,flow/handoff_sdc.tcl,$(HANDOFF)/$(TOP),$(basename $@),../handoff/run/slack_$*,HANDOFF_STEP=measure CORNER=$* MODES="$(HANDOFF_MODES)")

$(HANDOFF_RUN)/timing_check.txt: $(HANDOFF_SLACKS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REFERENCE)_$(mode).txt)
	$(call run_router,flow/handoff_sdc.tcl,$(HANDOFF_RUN)/slack,$(basename $@),../handoff/run/timing_check,HANDOFF_STEP=compare CORNERS="$(HANDOFF_CORNERS)" MODES="$(HANDOFF_MODES)" REFERENCE=$(HANDOFF_REFERENCE))

handoff: $(HANDOFF_RUN)/timing_check.txt $(HANDOFF_RUN)/check.txt $(HANDOFF_RUN)/abstract_compare.txt

# One session a corner links the hand-off netlist from the kit's Liberty
# files alone and times one path of each interface on the corner's SPEF,
# with the constraints that the timing model was made from.
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/check_$(corner).txt)

$(HANDOFF_CHECKS): $(HANDOFF_RUN)/check_%.txt: $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/$(TOP)_%.lib \
                   $(HANDOFF_SDC) $$(CORNER_LIBS_$$*) flow/handoff_check.tcl
	$(call run_router,flow/handoff_check.tcl,$(HANDOFF)/$(TOP),$(HANDOFF_RUN)/check,../handoff/run/check_$*,CORNER=$* HANDOFF_SDC=$(HANDOFF_SDC))

$(HANDOFF_RUN)/check.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/check_handoff.py
	taskset -c $(CPUS) $(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --top $(TOP) \
	    > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: check-handoff
check-handoff: $(HANDOFF_RUN)/check.txt

# A release must replace release 1.0 in place: same outline, pins, tap straps
# and supply grid in the abstract.
ABSTRACT_REFERENCE := $(PIN_REFERENCE)

$(HANDOFF_RUN)/abstract_compare.txt: $(HANDOFF)/$(TOP).lef $(ABSTRACT_REFERENCE) scripts/compare_abstracts.py
	taskset -c $(CPUS) $(PYTHON) scripts/compare_abstracts.py --reference $(ABSTRACT_REFERENCE) $< \
	    > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: compare-abstract
compare-abstract: $(HANDOFF_RUN)/abstract_compare.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# timing_STAGE_MODE.txt, from the stage's database in a session of its own
STAGE_DB_place  := $(BUILD)/6_place
STAGE_DB_cts    := $(BUILD)/7_cts
STAGE_DB_groute := $(BUILD)/8_groute
STAGE_DB_route  := $(BUILD)/9_route
STAGE_DB_eco    := $(BUILD)/10_eco
STAGE_DB_fill   := $(BUILD)/11_fill
stage_of = $(word 1,$(subst _, ,$(1)))
mode_of  = $(word 2,$(subst _, ,$(1)))

$(BUILD)/report_%.sum: $$(STAGE_DB_$$(call stage_of,$$*)).odb FORCE
	$(call stamp,$@,$< flow/report.tcl flow/layers.tcl $(SDC_FILES) $(TYP_LIBS) $(FAST_LIBS))

$(REPORTS)/timing_%.txt: $(BUILD)/report_%.sum
	$(call run_router,flow/report.tcl,$(STAGE_DB_$(call stage_of,$*)),,report_$*,STAGE=$(call stage_of,$*) MODE=$(call mode_of,$*))

# clock_tree_CORNER.txt, from the final database, one corner a session. The
# sessions' logs and stamps stay with the reports.
CLOCK_CORNERS   := slow fast
CLOCK_LIBS_slow := $(SLOW_LIBS)
CLOCK_LIBS_fast := $(FAST_LIBS)
CLOCK_STAMPS    := $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_tree_$(corner).sum)

.PHONY: clock-report
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_tree_$(corner).txt)

$(CLOCK_STAMPS): $(REPORTS)/clock_tree_%.sum: $(BUILD)/final.odb FORCE
	$(call stamp,$@,$(BUILD)/final.odb flow/clock_report.tcl $(SDC_FILES) $(PLATFORM_DIR)/rcx_patterns.rules $(CLOCK_LIBS_$*))

$(REPORTS)/clock_tree_%.txt: $(REPORTS)/clock_tree_%.sum
	$(call run_router,flow/clock_report.tcl,$(BUILD)/final,,../reports/clock_tree_$*,CORNER=$*)

# Buffers and delay cells by the step that made them, with their share of the
# sign-off power. The report reads the stage DEFs as they lie and names no
# layout target, so it never starts a stage.
SIGNOFF_POWER := build/signoff/power/instances.tsv

.PHONY: buffer-report
buffer-report:
	@mkdir -p $(REPORTS)
	taskset -c $(CPUS) $(PYTHON) scripts/report_buffers.py --build $(BUILD) --power $(SIGNOFF_POWER) \
	    $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) > $(REPORTS)/buffers.txt.new \
	    || { rm -f $(REPORTS)/buffers.txt.new; exit 1; }
	mv $(REPORTS)/buffers.txt.new $(REPORTS)/buffers.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
runs/layout_place.png: $(BUILD)/6_place.odb flow/picture.py
	@mkdir -p runs
	$(PYTHON) flow/picture.py --def $(BUILD)/6_place.def --out $@ $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

runs/layout_final.png: $(BUILD)/final.def flow/picture.py
	@mkdir -p runs
	$(PYTHON) flow/picture.py --def $(BUILD)/final.def --out $@ $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Equivalence and CI
# ----------------------------------------------------------------------------
include tools/equivalence.mk
include tools/scan_sim.mk
include tools/reset_sim.mk
include tools/fault_sim.mk
include ci.mk
