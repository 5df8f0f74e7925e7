# hand-off constraints by mode and corner, the lane's pin order and its port budgets
HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SDC_WORK := $(BUILD_ROOT)/flow/handoff_sdc
HANDOFF_SDC_BAD := $(HANDOFF_SDC_WORK)/bad

# the routed top, the final lane and the top's parasitics of each corner
HANDOFF_TOP_BUILD ?= $(TOP)
HANDOFF_LANE_BUILD ?= $(LANE)
HANDOFF_TOP_SPEF_ss ?= $(HANDOFF)/spef/vrf_top_ss.spef
HANDOFF_TOP_SPEF_tt ?= $(HANDOFF)/spef/vrf_top_tt.spef
HANDOFF_TOP_SPEF_ff ?= $(HANDOFF)/spef/vrf_top_ff.spef

HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/vrf_top.$(mode).$(corner).sdc))
HANDOFF_LANE_FILES := $(HANDOFF)/lane/vrf_lane_pins.txt $(HANDOFF)/lane/vrf_lane_budgets.csv

.PHONY: handoff-sdc handoff-sdc-bad handoff-lane handoff-pins-bad budget-table budget-table-current budget-table-current-bad

handoff-sdc: $(HANDOFF_SDC_FILES)
handoff-lane: $(HANDOFF_LANE_FILES)

# corner, mode
handoff_sdc_env = BUILD=$(HANDOFF_TOP_BUILD) TOP=vrf_top SETTINGS=$(vrf_top_SETTINGS) \
  TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(HANDOFF_LANE_BUILD)/final/vrf_lane.lef" \
  LIBS="$(call cell_libs,$(shell echo $(1) | tr a-z A-Z)) $(MACRO_LIBS) $(HANDOFF_LANE_BUILD)/final/vrf_lane_$(1).lib" \
  SPEF=$(HANDOFF_TOP_SPEF_$(1)) CORNER=$(1) MODE=$(2)

# the routed top read again with a written file: corner, mode, file, log
handoff_sdc_check = $(call handoff_sdc_env,$(1),$(2)) SDC=$(3) SLACK_LIMIT=2 \
  REFERENCE_SLACKS=$(HANDOFF_SDC_WORK)/$(2)_$(1).project.slacks SLACKS=$(basename $(4)).slacks \
  $(call run_pnr,flow/handoff_sdc.tcl,$(4))

define handoff_sdc_session
$(HANDOFF)/sdc/vrf_top.$(2).$(1).sdc: $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_LANE_BUILD)/final/vrf_lane.lef \
  $(HANDOFF_LANE_BUILD)/final/vrf_lane_$(1).lib $(HANDOFF_TOP_SPEF_$(1)) constraints/vrf_top.$(2).sdc flow/handoff_sdc.tcl
	@echo handoff sdc $(2) $(1)
	@mkdir -p $$(@D) $(HANDOFF_SDC_WORK)
	@$$(call handoff_sdc_env,$(1),$(2)) SDC=constraints/vrf_top.$(2).sdc SDC_OUT=$$@ \
	  WRITTEN=$(HANDOFF_SDC_WORK)/$(2)_$(1).written.sdc SLACKS=$(HANDOFF_SDC_WORK)/$(2)_$(1).project.slacks \
	  $$(call run_pnr,flow/handoff_sdc.tcl,$(HANDOFF_SDC_WORK)/$(2)_$(1).log)
	@$$(call handoff_sdc_check,$(1),$(2),$$@,$(HANDOFF_SDC_WORK)/$(2)_$(1).check.log)
	@grep -h "^without pessimism removal\|^as signed off" $(HANDOFF_SDC_WORK)/$(2)_$(1).check.log | sed "s/^/$(2) $(1), /"
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_session,$(corner),$(mode)))))

# expected failure: case, command, log, message
handoff_failure = if ( $(2) ) > $(3) 2>&1; then echo "$(1): the check passed a bad input"; exit 1; \
  elif grep -q "$(4)" $(3); then echo "$(1): failed as it should"; \
  else tail -5 $(3); echo "$(1): failed for another reason"; exit 1; fi

# shows the check failing on a copy with the sign of one resolved output delay flipped
handoff-sdc-bad: $(HANDOFF)/sdc/vrf_top.func.ss.sdc
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	@awk '!flipped && /^set_output_delay -[0-9.]+ .* -max / { $$2 = -$$2; flipped = 1 } { print }' $< > $(HANDOFF_SDC_BAD)/vrf_top.func.ss.sdc
	@! cmp -s $< $(HANDOFF_SDC_BAD)/vrf_top.func.ss.sdc
	@$(call handoff_failure,flipped_delay,$(call handoff_sdc_check,ss,func,$(HANDOFF_SDC_BAD)/vrf_top.func.ss.sdc,$(HANDOFF_SDC_BAD)/check.log),$(HANDOFF_SDC_BAD)/make.log,port slacks depart from the project's constraints)

# pin order of the final lane, each of its pins checked against it
pins_order = python3 flow/pins.py --def $(1) --settings $(vrf_lane_SETTINGS) --order $(2)

$(HANDOFF)/lane/vrf_lane_pins.txt: $(HANDOFF_LANE_BUILD)/final.def $(vrf_lane_SETTINGS) flow/pins.py flow/settings.py
	@mkdir -p $(@D)
	@$(call pins_order,$<,$@)

# shows the check failing on a copy of the DEF with one signal pin a track higher
handoff-pins-bad: $(HANDOFF_LANE_BUILD)/final.def
	@mkdir -p $(HANDOFF_SDC_BAD)/pins
	@awk '/^PINS /{ pins = 1 } /^END PINS/{ pins = 0 } pins && /^ *- /{ signal = /USE SIGNAL/ } \
	  pins && signal && !moved && /\+ (FIXED|PLACED) \(/ { $$5 = $$5 + 48; moved = 1 } { print }' $< > $(HANDOFF_SDC_BAD)/pins/final.def
	@! cmp -s $< $(HANDOFF_SDC_BAD)/pins/final.def
	@$(call handoff_failure,moved_pin,$(call pins_order,$(HANDOFF_SDC_BAD)/pins/final.def,$(HANDOFF_SDC_BAD)/pins/vrf_lane_pins.txt),$(HANDOFF_SDC_BAD)/pins/check.log,pins of .* lie off the order)

# lane port budgets, from the lane's constraints with the layout flow's reserves off
# (the generator runs in tclsh)
BUDGET_SDC := constraints/vrf_lane.func.sdc constraints/vrf_lane.shift.sdc
BUDGET_DOC := doc/lane_budgets.rst
BUDGET_WORK := $(BUILD_ROOT)/flow/budget_table
budget_table = tclsh flow/budget_table.tcl $(1) $(BUDGET_SDC)

budget-table:
	@$(call budget_table,-rst $(BUDGET_DOC))

# the committed table against a fresh one: table, log
budget_current = mkdir -p $(BUDGET_WORK) && $(call budget_table,-rst $(BUDGET_WORK)/lane_budgets.rst) && \
  { diff -u $(1) $(BUDGET_WORK)/lane_budgets.rst > $(2) || { echo "$(1) differs from what flow/budget_table.tcl gives (make budget-table)"; exit 1; }; }

budget-table-current:
	@$(call budget_current,$(BUDGET_DOC),$(BUDGET_WORK)/current.diff)
	@echo "$(BUDGET_DOC) is current"

# shows the comparison failing on a copy with one budget changed
budget-table-current-bad:
	@mkdir -p $(BUDGET_WORK)/bad
	@sed '0,/  700  /s//  750  /' $(BUDGET_DOC) > $(BUDGET_WORK)/bad/lane_budgets.rst
	@! cmp -s $(BUDGET_DOC) $(BUDGET_WORK)/bad/lane_budgets.rst
	@$(call handoff_failure,changed_budget,$(call budget_current,$(BUDGET_WORK)/bad/lane_budgets.rst,$(BUDGET_WORK)/bad/current.diff),$(BUDGET_WORK)/bad/check.log,differs from what flow/budget_table.tcl gives)

$(HANDOFF)/lane/vrf_lane_budgets.csv: $(HANDOFF_LANE_BUILD)/final/vrf_lane.lef $(BUDGET_SDC) flow/budget_table.tcl
	@mkdir -p $(@D)
	@$(call budget_table,-csv $@ -lef $<)
