.PHONY: check-layout check-layout-bad power-sources power-sources-bad \
  check-layout-bad-slvt check-layout-bad-utilization check-layout-bad-channel check-layout-bad-spine \
  check-layout-bad-outline check-layout-bad-lane-pins check-layout-bad-top-pins

LAYOUT_BUILD = $(BUILD_ROOT)/flow/layout
LAYOUT_BAD = $(LAYOUT_BUILD)/bad
LAYOUT_LANE_DEF = $(LANE)/final.def
LAYOUT_TOP_DEF = $(TOP)/final.def
LAYOUT_LANE_LEF = $(LANE)/final/vrf_lane.lef

# The final layouts are read where they lie and never made from here, so the
# targets below have no prerequisites and fail when a file is missing.

# floorplan rules on the final layouts, with the specification's SLVT and channel limits
check_layout = python3 flow/check_layout.py --lane-def $(1) --top-def $(2) --lane-lef $(LAYOUT_LANE_LEF) \
  --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
  --settings $(vrf_lane_SETTINGS) --top-settings $(vrf_top_SETTINGS) \
  --slvt-limit 0.35 --channel-limit 12.0 --summary $(3)

# lane sources where the top's M7 straps land on u_lane0, top sources standing for bumps
power_sources = python3 flow/power_sources.py --lane-def $(1) --top-def $(LAYOUT_TOP_DEF) --instance u_lane0 \
  --lane-layer M6 --top-layer M7 --bump-layer M9 --bump-pitch 50 --bump-columns 43.2 --bump-pad 16 \
  --lane-out $(2)/vrf_lane_sources.toml --top-out $(2)/vrf_top_sources.toml --summary $(2)/power_sources.txt

check-layout:
	@mkdir -p $(LAYOUT_BUILD)
	@$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_TOP_DEF),$(LAYOUT_BUILD)/check_layout.txt)

power-sources:
	@mkdir -p $(LAYOUT_BUILD)
	@$(call power_sources,$(LAYOUT_LANE_DEF),$(LAYOUT_BUILD))

# each rule fails once on an altered input: case, command, expected message
layout_failure = mkdir -p $(LAYOUT_BAD)/$(1) && \
  if $(2) > $(LAYOUT_BAD)/$(1)/check.log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; \
  elif grep -q "$(3)" $(LAYOUT_BAD)/$(1)/check.log; then echo "$(1): failed as it should"; \
  else tail -5 $(LAYOUT_BAD)/$(1)/check.log; echo "$(1): failed for another reason"; exit 1; fi

# a copy of a final DEF altered by one of the cases
altered_def = mkdir -p $(LAYOUT_BAD)/$(2) && awk -f tests/cases/layout_$(2).awk $(1) > $(LAYOUT_BAD)/$(2)/$(notdir $(1))

check-layout-bad: check-layout-bad-slvt check-layout-bad-utilization check-layout-bad-channel \
  check-layout-bad-spine check-layout-bad-outline check-layout-bad-lane-pins check-layout-bad-top-pins \
  power-sources-bad

check-layout-bad-slvt:
	@$(call altered_def,$(LAYOUT_LANE_DEF),slvt)
	@$(call layout_failure,slvt,$(call check_layout,$(LAYOUT_BAD)/slvt/final.def,$(LAYOUT_TOP_DEF),$(LAYOUT_BAD)/slvt/summary.txt),FAIL  SLVT share, lane:)

check-layout-bad-utilization:
	@$(call layout_failure,utilization,$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_TOP_DEF),$(LAYOUT_BAD)/utilization/summary.txt) \
	  --settings tests/cases/layout_utilization.tcl,FAIL  lane utilization)

check-layout-bad-channel:
	@$(call altered_def,$(LAYOUT_TOP_DEF),channel)
	@$(call layout_failure,channel,$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_BAD)/channel/final.def,$(LAYOUT_BAD)/channel/summary.txt),FAIL  west channel between lanes)

check-layout-bad-spine:
	@$(call layout_failure,spine,$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_TOP_DEF),$(LAYOUT_BAD)/spine/summary.txt) \
	  --top-settings tests/cases/layout_spine.tcl,FAIL  spine between west and east lanes)

check-layout-bad-outline:
	@$(call layout_failure,outline,$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_TOP_DEF),$(LAYOUT_BAD)/outline/summary.txt) \
	  --top-settings tests/cases/layout_outline.tcl,FAIL  block outline)

check-layout-bad-lane-pins:
	@$(call altered_def,$(LAYOUT_TOP_DEF),lane_pins)
	@$(call layout_failure,lane_pins,$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_BAD)/lane_pins/final.def,$(LAYOUT_BAD)/lane_pins/summary.txt),FAIL  u_lane2 (MY))

check-layout-bad-top-pins:
	@$(call altered_def,$(LAYOUT_TOP_DEF),top_pins)
	@$(call layout_failure,top_pins,$(call check_layout,$(LAYOUT_LANE_DEF),$(LAYOUT_BAD)/top_pins/final.def,$(LAYOUT_BAD)/top_pins/summary.txt),FAIL  top pins.* 1 off their tracks)

power-sources-bad:
	@$(call altered_def,$(LAYOUT_LANE_DEF),sources)
	@$(call layout_failure,sources,$(call power_sources,$(LAYOUT_BAD)/sources/final.def,$(LAYOUT_BAD)/sources),lies on no M6 wire of)
