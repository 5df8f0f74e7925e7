SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.SECONDARY:
.DELETE_ON_ERROR:

THREADS ?= 4
export PYTHONDONTWRITEBYTECODE := 1
BUILD_ROOT ?= build

include flow/kit.mk
include tools/tools.mk

design_value = $(if $(wildcard $(2)),$(shell python3 flow/design.py $(1) $(2)))

vrf_lane_JSON := designs/vrf_lane.json
vrf_top_JSON := design.json
vrf_lane_FILES ?= $(call design_value,files,$(vrf_lane_JSON))
vrf_top_FILES ?= $(call design_value,files,$(vrf_top_JSON))
vrf_lane_SDC ?= constraints/vrf_lane.func.sdc
vrf_top_SDC ?= constraints/vrf_top.func.sdc
vrf_lane_SETTINGS ?= flow/vrf_lane.settings.tcl
vrf_top_SETTINGS ?= flow/vrf_top.settings.tcl
vrf_lane_PARAMS ?=
vrf_top_PARAMS ?=
vrf_lane_BLACKBOX :=
vrf_top_BLACKBOX := vrf_lane

LANE := $(BUILD_ROOT)/vrf_lane
TOP := $(BUILD_ROOT)/vrf_top
LANE_VIEWS := $(LANE)/vrf_lane.lef $(LANE)/vrf_lane_ss.lib

stage_env = BUILD=$(BUILD_ROOT)/$(1) TOP=$(1) SETTINGS=$($(1)_SETTINGS) \
  SDC=$($(1)_SDC) TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
  MACRO_LEFS="$(MACRO_LEFS) $(if $(filter vrf_top,$(1)),$(LANE)/vrf_lane.lef)" \
  LIBS="$(LIBS_SS) $(if $(filter vrf_top,$(1)),$(LANE)/vrf_lane_ss.lib)" \
  DONT_USE="$(DONT_USE)" THREADS=$(THREADS) SCAN_FREE=1

# every layout stage fails on constraints that match nothing or leave endpoints untimed
pnr_stage = $(call run_pnr,$(1),$(2)) && python3 flow/check_log.py $(2)

stamp = python3 flow/stamp.py $@ --text "$(THREADS) $(LIBS_SS) $(DONT_USE)"

.PHONY: all synth place lane top views depth-counts equiv check-floorplan check-floorplan-bad check-bad-inputs pictures ci clean-lane clean-top \
  signoff-lane-early signoff-top-early signoff-lane-sources signoff-top-sources
# Stamps run their recipe every time through FORCE and rewrite themselves only on
# a change of content. FORCE must not be phony: make takes a target behind a
# phony prerequisite as changed, which reran every stage on every call. Nor may it
# be intermediate: .SECONDARY would then skip a missing FORCE and never run a stamp.
# A stamp covers its own stage's inputs only, and the stages chain through their
# databases. Make takes a stamp that an earlier rule has already run as changed,
# so a stamp that was also a prerequisite of the next stamp reran every stage.
.NOTINTERMEDIATE: FORCE
FORCE:

all: place
lane: $(LANE)/6_timing.rpt
top: $(TOP)/6_timing.rpt
place: lane top
synth: $(LANE)/1_synth.v $(TOP)/1_synth.v
views: $(LANE_VIEWS) $(LANE)/vrf_lane_tt.lib $(LANE)/vrf_lane_ff.lib

# synthesis
$(BUILD_ROOT)/%/1_synth.stamp: FORCE
	@$(stamp) $($*_FILES) $($*_SDC) tools/synth.tcl flow/kit.mk \
	  $(if $(filter vrf_top,$*),$(LANE)/vrf_lane_ss.lib) --text "$($*_PARAMS)"

$(BUILD_ROOT)/%/1_synth.v: $(BUILD_ROOT)/%/1_synth.stamp
	@rm -rf $(@D)/1_synth.stages
	@echo $* $(notdir $@)
	@SYNTH_TOP=$* SYNTH_OUT=$@ SYNTH_FILES="$($*_FILES)" SYNTH_SDC=$($*_SDC) SCAN_FREE=1 \
	  SYNTH_LIBS="$(call cell_libs,SS) $(if $(filter vrf_top,$*),$(LANE)/vrf_lane_ss.lib) $(MACRO_LIBS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX="$($*_BLACKBOX)" SYNTH_PARAMS="$($*_PARAMS)" \
	  SYNTH_STAGES=$(@D)/1_synth.stages THREADS=$(THREADS) \
	  $(call run_synth,$(@D)/1_synth.log)
	@python3 flow/cell_report.py $@.cells.rpt > $(@D)/1_synth.summary
	@cat $(@D)/1_synth.summary

# floorplan
$(BUILD_ROOT)/%/2_floorplan.stamp: FORCE
	@$(stamp) flow/read.tcl flow/check_log.py flow/$*_floorplan.tcl $($*_SETTINGS) flow/outline.py flow/pins.py \
	  $(if $(filter vrf_top,$*),$(LANE)/vrf_lane.lef)

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/2_floorplan.stamp $(BUILD_ROOT)/%/1_synth.v
	@echo $* $(notdir $@)
	@$(call stage_env,$*) $(call pnr_stage,flow/$*_floorplan.tcl,$(@D)/2_floorplan.log)

# power grid
$(BUILD_ROOT)/%/3_pdn.stamp: FORCE
	@$(stamp) flow/$*_pdn.tcl $($*_SETTINGS)

$(BUILD_ROOT)/%/3_pdn.odb: $(BUILD_ROOT)/%/3_pdn.stamp $(BUILD_ROOT)/%/2_floorplan.odb
	@echo $* $(notdir $@)
	@$(call stage_env,$*) $(call pnr_stage,flow/$*_pdn.tcl,$(@D)/3_pdn.log)

# scan flops
$(BUILD_ROOT)/%/4_scan.stamp: FORCE
	@$(stamp) flow/scan_swap.tcl $($*_SETTINGS)

$(BUILD_ROOT)/%/4_scan.odb: $(BUILD_ROOT)/%/4_scan.stamp $(BUILD_ROOT)/%/3_pdn.odb
	@echo $* $(notdir $@)
	@$(call stage_env,$*) $(call pnr_stage,flow/scan_swap.tcl,$(@D)/4_scan.log)

# global placement, scan stitching
$(BUILD_ROOT)/%/5_global.stamp: FORCE
	@$(stamp) flow/global_place.tcl flow/scan_stitch.tcl $($*_SETTINGS)

$(BUILD_ROOT)/%/5_global.odb: $(BUILD_ROOT)/%/5_global.stamp $(BUILD_ROOT)/%/4_scan.odb
	@echo $* $(notdir $@)
	@$(call stage_env,$*) $(call pnr_stage,flow/global_place.tcl,$(@D)/5_global.log)

# detailed placement
$(BUILD_ROOT)/%/6_detail.stamp: FORCE
	@$(stamp) flow/detail_place.tcl $($*_SETTINGS)

$(BUILD_ROOT)/%/6_detail.odb: $(BUILD_ROOT)/%/6_detail.stamp $(BUILD_ROOT)/%/5_global.odb
	@echo $* $(notdir $@)
	@$(call stage_env,$*) $(call pnr_stage,flow/detail_place.tcl,$(@D)/6_detail.log)

# timing at the slow corner
$(BUILD_ROOT)/%/6_timing.stamp: FORCE
	@$(stamp) flow/timing.tcl

$(BUILD_ROOT)/%/6_timing.rpt: $(BUILD_ROOT)/%/6_timing.stamp $(BUILD_ROOT)/%/6_detail.odb
	@echo $* $(notdir $@)
	@$(call stage_env,$*) $(call pnr_stage,flow/timing.tcl,$(@D)/6_timing.log)

# lane views for the top, one corner a session, without input drivers
$(LANE)/vrf_lane.lef: $(LANE)/6_detail.odb flow/lane_views.tcl
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) VIEW=lef $(call run_pnr,flow/lane_views.tcl,$(LANE)/views_lef.log)

$(LANE)/vrf_lane_%.lib: $(LANE)/6_detail.odb flow/lane_views.tcl
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) VIEW=lib CORNER=$* TIMING_VIEW=1 \
	  LIBS="$(call cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)" \
	  $(call run_pnr,flow/lane_views.tcl,$(LANE)/views_$*.log)

# the top needs the placed lane
$(TOP)/1_synth.stamp: $(LANE)/vrf_lane_ss.lib
$(TOP)/2_floorplan.stamp: $(LANE)/vrf_lane.lef

# pictures of the placed levels
pictures: $(LANE)/layout.png $(TOP)/layout.png

$(BUILD_ROOT)/%/layout.png: $(BUILD_ROOT)/%/6_detail.odb flow/picture.tcl
	@echo $* $(notdir $@)
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(MACRO_LEFS) $(if $(filter vrf_top,$*),$(LANE)/vrf_lane.lef)" \
	  DEF=$(BUILD_ROOT)/$*/6_detail.def PICTURE=$@ PICTURE_WIDTH=$(if $(filter vrf_top,$*),1600,800) $(call run_viewer,flow/picture.tcl,$(BUILD_ROOT)/$*/picture.log)

# lane size at each staging depth, for sizing only: the design keeps the rtl default
depth-counts:
	@for depth in 1 2 3 4; do \
	  $(MAKE) --no-print-directory BUILD_ROOT=$(BUILD_ROOT)/flow/depth$$depth \
	    vrf_lane_PARAMS=OPERAND_STAGING_DEPTH=$$depth $(BUILD_ROOT)/flow/depth$$depth/vrf_lane/1_synth.v; \
	done

# equivalence of the placed lane, chains stitched
$(LANE)/equiv_synth.v: $(LANE)/1_synth.v flow/equiv_netlist.tcl
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) SOURCE=$< NETLIST=$@ $(call run_pnr,flow/equiv_netlist.tcl,$(LANE)/equiv_synth.log)

$(LANE)/equiv.v: $(LANE)/5_global.odb flow/equiv_netlist.tcl
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) SOURCE=$< NETLIST=$@ $(call run_pnr,flow/equiv_netlist.tcl,$(LANE)/equiv_netlist.log)

equiv: $(LANE)/equiv_synth.v $(LANE)/equiv.v
	@echo vrf_lane equivalence
	@$(call run_equiv,vrf_lane,$(LANE)/equiv_synth.v,$(LANE)/equiv.v,$(LANE)/1_synth.stages,$(LANE)/equiv,$(vrf_lane_FILES))

# The sequencer's slot choice was moved after its group arithmetic for timing, a
# change that keeps its behaviour. It is checked against the sequencer before it
# (commit 397ccec, release 1.2's first candidate), each synthesized alone, and a
# copy with the waiting command's first beat moved must fail.
SEQ_BASE := 397ccec
EQUIV_SEQ := $(BUILD_ROOT)/flow/equiv_sequencer
.PHONY: equiv-sequencer equiv-sequencer-bad

equiv-sequencer:
	@mkdir -p $(EQUIV_SEQ)
	@git show $(SEQ_BASE):rtl/vrf_sequencer.sv > $(EQUIV_SEQ)/base_sequencer.sv
	@$(call run_equiv_rtl,vrf_sequencer,$(EQUIV_SEQ)/work,$(EQUIV_SEQ)/base_sequencer.sv,rtl/vrf_sequencer.sv,rtl/vrf_top_pkg.sv,clk)

equiv-sequencer-bad:
	@mkdir -p $(EQUIV_SEQ)
	@git show $(SEQ_BASE):rtl/vrf_sequencer.sv > $(EQUIV_SEQ)/base_sequencer.sv
	@sed 's/beat_reads(nxt, 1.b1, 5.d0,/beat_reads(nxt, 1'"'"'b1, 5'"'"'d1,/' rtl/vrf_sequencer.sv > $(EQUIV_SEQ)/bad_sequencer.sv
	@! cmp -s rtl/vrf_sequencer.sv $(EQUIV_SEQ)/bad_sequencer.sv || { echo "the bad copy is unchanged"; exit 1; }
	@if $(call run_equiv_rtl,vrf_sequencer,$(EQUIV_SEQ)/bad,$(EQUIV_SEQ)/base_sequencer.sv,$(EQUIV_SEQ)/bad_sequencer.sv,rtl/vrf_top_pkg.sv,clk) \
	    > $(EQUIV_SEQ)/bad.log 2>&1; then echo "equiv-sequencer-bad: the check passed a bad input"; exit 1; \
	  elif grep -q "NOT-EQUIVALENT" $(EQUIV_SEQ)/bad.log; then echo "equiv-sequencer-bad: failed as it should"; \
	  else tail -5 $(EQUIV_SEQ)/bad.log; echo "equiv-sequencer-bad: failed for another reason"; exit 1; fi

# floorplan rules on the placed lane
check_floorplan = python3 flow/check_floorplan.py --def $(LANE)/6_detail.def \
  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
  --top-settings flow/vrf_top.settings.tcl --settings flow/vrf_lane.settings.tcl

check-floorplan: $(LANE)/6_detail.odb
	$(check_floorplan)

# shows that the check fails on a wrong utilization
check-floorplan-bad: $(LANE)/6_detail.odb
	! $(check_floorplan) --settings tests/cases/floorplan_bad_utilization.tcl

# each layout check fails once on a bad input: case, make variables, stage reached, message
BAD := $(BUILD_ROOT)/flow/bad
expect_failure = rm -rf $(BAD)/$(1) && mkdir -p $(BAD)/$(1) && \
  if $(MAKE) --no-print-directory BUILD_ROOT=$(BAD)/$(1) $(2) $(BAD)/$(1)/vrf_lane/$(3).odb > $(BAD)/$(1)/make.log 2>&1; then \
    echo "$(1): the flow passed a bad input"; exit 1; \
  elif grep -q "$(4)" $(BAD)/$(1)/make.log; then echo "$(1): failed as it should"; \
  else tail -20 $(BAD)/$(1)/make.log; echo "$(1): failed for another reason"; exit 1; fi

check-bad-inputs:
	@$(call expect_failure,unconstrained_endpoint,vrf_lane_SDC=tests/cases/unconstrained_endpoint.sdc,2_floorplan,unconstrained endpoints)
	@$(call expect_failure,unmatched_constraint,vrf_lane_SDC=tests/cases/unmatched_constraint.sdc,2_floorplan,constraint faults)
	@$(call expect_failure,macro_overlap,vrf_lane_SETTINGS=tests/cases/macro_overlap.tcl,2_floorplan,overlap)
	@$(call expect_failure,unconnected_supply,vrf_lane_SETTINGS=tests/cases/unconnected_supply.tcl,3_pdn,supply pins unconnected)

# sign-off checks that need no routed layout
signoff-lane-early: $(LANE)/6_detail.odb
	signoff run signoff/vrf_lane.toml --early $(LANE)/6_detail.def

# the top is judged on the lane's final views
signoff-top-early: $(TOP)/1_synth.v $(LANE)/final.gds $(LANE)/final/vrf_lane.lef $(LANE)/final/vrf_lane_ss.lib \
  $(LANE)/final/vrf_lane_tt.lib $(LANE)/final/vrf_lane_ff.lib
	signoff run signoff/vrf_top.toml --early $<

signoff-lane-sources:
	signoff run signoff/vrf_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/flow/sources_lane

signoff-top-sources:
	signoff run signoff/vrf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/flow/sources_top

model-tests:
	python3 -m pytest -q -p no:cacheprovider model

# ci: each bench compiles for minutes on one core, so the benches run beside each other and the layout steps
CI_BENCH := signoff-lane-sources signoff-top-sources model-tests eco-sources-lane eco3-sources-top eco3-model-tests
CI_FLOW := $(LANE)/5_global.odb check-bad-inputs equiv signoff-lane-early signoff-top-early \
  check-floorplan check-floorplan-bad budget-table-current budget-table-current-bad
CI_LOGS := $(BUILD_ROOT)/flow/ci

ci_steps = for step in $(1); do \
    if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$(basename $$step).log 2>&1; \
    then echo "$$step passed"; else echo "$$step failed"; fi; \
  done

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory eco-sources eco3-sources > $(CI_LOGS)/eco-sources.log 2>&1 || { cat $(CI_LOGS)/eco-sources.log; exit 1; }
	@for step in $(CI_BENCH); do \
	  { $(call ci_steps,$$step); } > $(CI_LOGS)/$$step.txt & \
	done; \
	{ $(call ci_steps,$(CI_FLOW)); } > $(CI_LOGS)/flow.txt; \
	wait
	@for step in $(CI_BENCH) $(CI_FLOW); do \
	  echo "== $$step"; cat $(CI_LOGS)/$$(basename $$step).log; \
	done; \
	cat $(CI_LOGS)/*.txt; \
	passed=$$(cat $(CI_LOGS)/*.txt | grep -c ' passed$$' || true); \
	failed=$$(cat $(CI_LOGS)/*.txt | grep -c ' failed$$' || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_BENCH) $(CI_FLOW))

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# lane from the clock tree to the final views, both corners loaded
.PHONY: finish signoff-lane-routed
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

finish: $(LANE)/final.gds $(LANE)/8_congestion.png $(LANE)/final/vrf_lane.lef $(LANE)/final/vrf_lane_ss.lib \
  $(LANE)/final/vrf_lane_tt.lib $(LANE)/final/vrf_lane_ff.lib

corner_env = LIBS= LIBS_SS="$(LIBS_SS)" LIBS_FF="$(LIBS_FF)"

# clock tree, repair after it
$(LANE)/7_cts.stamp: FORCE
	@$(stamp) flow/cts.tcl flow/corners.tcl flow/stage_report.tcl $(LIBS_FF) $(vrf_lane_SETTINGS)

$(LANE)/7_cts.odb: $(LANE)/7_cts.stamp $(LANE)/6_detail.odb
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) $(corner_env) $(call pnr_stage,flow/cts.tcl,$(LANE)/7_cts.log)

# global route
$(LANE)/8_global_route.stamp: FORCE
	@$(stamp) flow/global_route.tcl

$(LANE)/8_global_route.odb: $(LANE)/8_global_route.stamp $(LANE)/7_cts.odb
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) $(corner_env) $(call pnr_stage,flow/global_route.tcl,$(LANE)/8_global_route.log)

# congested gcells over the macros
$(LANE)/8_congestion.png: $(LANE)/8_global_route.odb flow/congestion_picture.py
	@python3 flow/congestion_picture.py --def $(LANE)/8_global_route.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	  --report $(LANE)/8_congestion.rpt --out $@

# detailed route, antennas
$(LANE)/9_route.stamp: FORCE
	@$(stamp) flow/route.tcl

$(LANE)/9_route.odb: $(LANE)/9_route.stamp $(LANE)/8_global_route.odb
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) $(corner_env) $(call pnr_stage,flow/route.tcl,$(LANE)/9_route.log)

# fill, final layout
$(LANE)/10_final.stamp: FORCE
	@$(stamp) flow/finish.tcl

$(LANE)/10_final.odb: $(LANE)/10_final.stamp $(LANE)/9_route.odb
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) $(corner_env) $(call pnr_stage,flow/finish.tcl,$(LANE)/10_final.log)

# eco on the routed layout, final layout
$(LANE)/11_eco.stamp: FORCE
	@$(stamp) flow/eco.tcl

$(LANE)/final.def: $(LANE)/11_eco.stamp $(LANE)/10_final.odb
	@echo vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) $(corner_env) $(call pnr_stage,flow/eco.tcl,$(LANE)/11_eco.log)

$(LANE)/final.gds: $(LANE)/final.def flow/gds.py
	@echo vrf_lane $(notdir $@)
	@$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(LANE)/final_gds.log 2>&1 || { tail -20 $(LANE)/final_gds.log; exit 1; }

# final lane views, one corner a session
$(LANE)/final/vrf_lane.lef: $(LANE)/final.def flow/lane_final_views.tcl
	@echo vrf_lane final/$(notdir $@)
	@mkdir -p $(@D)
	@$(call stage_env,vrf_lane) VIEW=lef $(call run_pnr,flow/lane_final_views.tcl,$(LANE)/final_views_lef.log)

$(LANE)/final/vrf_lane_%.lib: $(LANE)/final.def flow/lane_final_views.tcl
	@echo vrf_lane final/$(notdir $@)
	@mkdir -p $(@D)
	@$(call stage_env,vrf_lane) VIEW=lib CORNER=$* TIMING_VIEW=1 \
	  LIBS="$(call cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)" \
	  $(call run_pnr,flow/lane_final_views.tcl,$(LANE)/final_views_$*.log)

# the mean register insertion, written beside each timing view
$(LANE)/final/vrf_lane_%.insertion: $(LANE)/final/vrf_lane_%.lib
	@test -f $@ || { echo "$@ was not written with its view"; exit 1; }

signoff-lane-routed: $(LANE)/final.gds
	signoff run signoff/vrf_lane.toml --only slack,electrical,clocks --out $(BUILD_ROOT)/flow/signoff_lane

# top from the clock tree to the final layout, on the lane's final views
.PHONY: top-finish signoff-top-routed
LANE_FINAL := $(LANE)/final
TOP_FINAL_VIEWS := $(LANE_FINAL)/vrf_lane.lef $(LANE_FINAL)/vrf_lane_ss.lib $(LANE_FINAL)/vrf_lane_ff.lib

top-finish: $(TOP)/final.gds $(TOP)/8_congestion.png

top_env = $(call stage_env,vrf_top) MACRO_LEFS="$(MACRO_LEFS) $(LANE_FINAL)/vrf_lane.lef" \
  LANE_INSERTION=$(LANE_FINAL)/vrf_lane_ss.insertion \
  LIBS= LIBS_SS="$(LIBS_SS) $(LANE_FINAL)/vrf_lane_ss.lib" LIBS_FF="$(LIBS_FF) $(LANE_FINAL)/vrf_lane_ff.lib"

# clock tree, repair after it
# The placed top holds the lane's placed abstract, so a final abstract that differs
# stops here and the top must be placed again.
$(TOP)/7_cts.stamp: $(TOP_FINAL_VIEWS) $(LANE_FINAL)/vrf_lane_ss.insertion FORCE
	@$(stamp) flow/cts.tcl flow/corners.tcl flow/stage_report.tcl flow/lane_budgets.tcl $(LIBS_FF) $(vrf_top_SETTINGS) \
	  $(TOP_FINAL_VIEWS) $(LANE_FINAL)/vrf_lane_ss.insertion

$(TOP)/7_cts.odb: $(TOP)/7_cts.stamp $(TOP)/6_detail.odb
	@echo vrf_top $(notdir $@)
	@cmp -s $(LANE)/vrf_lane.lef $(LANE_FINAL)/vrf_lane.lef || \
	  { echo "the lane's final abstract differs from the placed one"; exit 1; }
	@$(top_env) $(call pnr_stage,flow/cts.tcl,$(TOP)/7_cts.log)

# global route
$(TOP)/8_global_route.stamp: FORCE
	@$(stamp) flow/global_route.tcl flow/lane_budgets.tcl

$(TOP)/8_global_route.odb: $(TOP)/8_global_route.stamp $(TOP)/7_cts.odb
	@echo vrf_top $(notdir $@)
	@$(top_env) $(call pnr_stage,flow/global_route.tcl,$(TOP)/8_global_route.log)

$(TOP)/8_congestion.png: $(TOP)/8_global_route.odb flow/congestion_picture.py
	@python3 flow/congestion_picture.py --def $(TOP)/8_global_route.def \
	  $(foreach lef,$(MACRO_LEFS) $(LANE_FINAL)/vrf_lane.lef,--lef $(lef)) \
	  --report $(TOP)/8_congestion.rpt --out $@

# detailed route
$(TOP)/9_route.stamp: FORCE
	@$(stamp) flow/route.tcl

$(TOP)/9_route.odb: $(TOP)/9_route.stamp $(TOP)/8_global_route.odb
	@echo vrf_top $(notdir $@)
	@$(top_env) $(call pnr_stage,flow/route.tcl,$(TOP)/9_route.log)

# fill, final layout
$(TOP)/10_final.stamp: FORCE
	@$(stamp) flow/finish.tcl

$(TOP)/10_final.odb: $(TOP)/10_final.stamp $(TOP)/9_route.odb
	@echo vrf_top $(notdir $@)
	@$(top_env) $(call pnr_stage,flow/finish.tcl,$(TOP)/10_final.log)

# eco on the routed layout, final layout
$(TOP)/11_eco.stamp: FORCE
	@$(stamp) flow/eco.tcl flow/lane_budgets.tcl

$(TOP)/final.def: $(TOP)/11_eco.stamp $(TOP)/10_final.odb
	@echo vrf_top $(notdir $@)
	@$(top_env) $(call pnr_stage,flow/eco.tcl,$(TOP)/11_eco.log)

# the lane comes in as its own layout
$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds flow/gds.py
	@echo vrf_top $(notdir $@)
	@$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(LANE_FINAL)/vrf_lane.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --macro-gds $(LANE)/final.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(TOP)/final_gds.log 2>&1 || { tail -20 $(TOP)/final_gds.log; exit 1; }

signoff-top-routed: $(TOP)/final.gds
	signoff run signoff/vrf_top.toml --only slack,clocks,electrical --out $(BUILD_ROOT)/flow/signoff_top

# project checks on the final layouts and the sign-off runs' netlists
include flow/flat.mk
include flow/layout.mk
include flow/sim.mk
include flow/cells.mk
include flow/units.mk
include flow/handoff.mk
include flow/eco.mk
include flow/eco_top.mk

# the committed source points match what the generator gives on the final layouts
sources-current: power-sources
	@python3 flow/sources_current.py signoff/vrf_lane.common.toml $(LAYOUT_BUILD)/vrf_lane_sources.toml
	@python3 flow/sources_current.py signoff/vrf_top.common.toml $(LAYOUT_BUILD)/vrf_top_sources.toml

# every lane signal pin meets one buffer inside the lane, which the top's exec ports rely on
.PHONY: check-port-buffers check-port-buffers-bad
check-port-buffers:
	@mkdir -p $(LAYOUT_BUILD)
	@python3 flow/check_port_buffers.py --def $(LANE)/final.def --summary $(LAYOUT_BUILD)/port_buffers.txt

# shows the check failing on a copy whose port buffers are turned into gates
check-port-buffers-bad:
	@mkdir -p $(LAYOUT_BAD)/port_buffers
	@sed 's/BUFx4f_ASAP7_75t_L/AND2x2_ASAP7_75t_L/' $(LANE)/final.def > $(LAYOUT_BAD)/port_buffers/final.def
	@! python3 flow/check_port_buffers.py --def $(LAYOUT_BAD)/port_buffers/final.def \
	  --summary $(LAYOUT_BAD)/port_buffers/summary.txt > $(LAYOUT_BAD)/port_buffers/check.log 2>&1
	@grep -q " [1-9][0-9]* without a lone buffer at the pin" $(LAYOUT_BAD)/port_buffers/check.log && echo "port_buffers: failed as it should"

# the project's own checks, each beside the case that shows it failing
PROJECT_CHECKS := check-layout check-layout-bad sources-current power-sources-bad check-port-buffers check-port-buffers-bad \
  sim-models sim-models-bad scan-sim scan-sim-bad reset-sim reset-sim-bad flat-timing flat-timing-bad \
  cell-classes cell-classes-bad equiv-sequencer equiv-sequencer-bad

# both levels from the sources to GDS, sign-off on each, lane first, then the project's checks
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures)
SIGNOFF_LOGS := $(BUILD_ROOT)/flow/signoff_logs
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff project-checks sources-current
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory finish top-finish
	@status=0; \
	signoff run signoff/vrf_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/vrf_lane.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_LOGS)/vrf_lane.log; \
	signoff run signoff/vrf_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/vrf_top.log 2>&1 || status=1; \
	tail -1 $(SIGNOFF_LOGS)/vrf_top.log; \
	$(MAKE) --no-print-directory project-checks > $(SIGNOFF_LOGS)/project.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/project.txt; \
	exit $$status

project-checks:
	@rm -f $(SIGNOFF_LOGS)/project.txt && mkdir -p $(SIGNOFF_LOGS)
	@status=0; for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; \
	  then echo "$$check passed"; else echo "$$check failed"; status=1; fi | tee -a $(SIGNOFF_LOGS)/project.txt; \
	done; \
	! grep -q ' failed$$' $(SIGNOFF_LOGS)/project.txt

# pictures of the final layouts, signal routing shown, supplies left out
.PHONY: final-pictures
final-pictures: $(LANE)/final.png $(TOP)/final.png
	cp $(LANE)/final.png doc/images/vrf_lane_final.png
	cp $(TOP)/final.png doc/images/vrf_top_final.png

$(LANE)/final.png: $(LANE)/final.def flow/picture.tcl
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	  DEF=$< PICTURE=$@ PICTURE_WIDTH=800 $(call run_viewer,flow/picture.tcl,$(LANE)/final_picture.log)

$(TOP)/final.png: $(TOP)/final.def flow/picture.tcl
	@TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(LANE_FINAL)/vrf_lane.lef" \
	  DEF=$< PICTURE=$@ PICTURE_WIDTH=1600 $(call run_viewer,flow/picture.tcl,$(TOP)/final_picture.log)
