.PHONY: unit-cells unit-cells-bad

# the top's own cells by unit: the flat netlist by cone, each unit synthesized on its own
UNITS := vrf_spine_xbar vrf_sequencer vrf_issue vrf_check_gen vrf_lsu_port vrf_ring_node
UNITS_BUILD = $(BUILD_ROOT)/flow/units
UNIT_NETLIST ?= $(TOP)/1_synth.v
UNIT_LANE_LIB ?= $(LANE)/vrf_lane_ss.lib
UNIT_RUN ?=
vrf_ring_node_UNIT_PARAMS := NODE_ID=2 COUNTERS=2 STATUS=0 CONTROLS=0
UNIT_NETLISTS = $(foreach unit,$(UNITS),$(UNITS_BUILD)/$(unit)/1_synth.v)

$(UNIT_NETLISTS): $(UNITS_BUILD)/%/1_synth.v: $(vrf_top_FILES) constraints/vrf_units.sdc tools/synth.tcl flow/kit.mk
	@mkdir -p $(@D)
	@echo $* $(notdir $@)
	@SYNTH_TOP=$* SYNTH_OUT=$@ SYNTH_FILES="$(vrf_top_FILES)" SYNTH_SDC=constraints/vrf_units.sdc SCAN_FREE=1 \
	  SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX= SYNTH_PARAMS="$($*_UNIT_PARAMS)" \
	  SYNTH_STAGES= THREADS=$(THREADS) $(call run_synth,$(@D)/1_synth.log)

# the top's own registers and gates, with the units and lanes as boxes
$(UNITS_BUILD)/vrf_top/1_synth.v: $(vrf_top_FILES) $(vrf_top_SDC) tools/synth.tcl flow/kit.mk
	@test -f $(UNIT_LANE_LIB) || { echo "unit-cells: no lane Liberty $(UNIT_LANE_LIB)"; exit 1; }
	@mkdir -p $(@D)
	@echo vrf_top own logic $(notdir $@)
	@SYNTH_TOP=vrf_top SYNTH_OUT=$@ SYNTH_FILES="$(vrf_top_FILES)" SYNTH_SDC=$(vrf_top_SDC) SCAN_FREE=1 \
	  SYNTH_LIBS="$(LIBS_SS) $(UNIT_LANE_LIB)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX="vrf_lane $(UNITS)" \
	  SYNTH_PARAMS= SYNTH_STAGES= THREADS=$(THREADS) $(call run_synth,$(@D)/1_synth.log)

unit_cells = python3 flow/unit_cells.py $(1) --liberty $(call cell_libs,SS) $(UNIT_LANE_LIB) \
  --expect $(UNIT_NETLIST).cells.rpt $(if $(UNIT_RUN),--run $(UNIT_RUN)) \
  --alone $(foreach unit,$(UNITS) vrf_top,$(unit)=$(UNITS_BUILD)/$(unit)/1_synth.v.cells.rpt) \
  --xbar-alone $(UNITS_BUILD)/vrf_spine_xbar/1_synth.v

unit-cells: $(UNIT_NETLISTS) $(UNITS_BUILD)/vrf_top/1_synth.v
	@$(call unit_cells,$(UNIT_NETLIST)) | tee $(UNITS_BUILD)/unit_cells.txt

# shows the count failing on a netlist that lost a cell against its own cell report
unit-cells-bad: $(UNIT_NETLISTS) $(UNITS_BUILD)/vrf_top/1_synth.v
	@mkdir -p $(UNITS_BUILD)/bad
	@awk '!dropped && /^  (AND|OR|AO|OA)[0-9]+x[0-9]+_ASAP7/ {skip = 1; dropped = 1} !skip {print} skip && /\);/ {skip = 0}' \
	  $(UNIT_NETLIST) > $(UNITS_BUILD)/bad/1_synth.v
	@if $(call unit_cells,$(UNITS_BUILD)/bad/1_synth.v) > $(UNITS_BUILD)/bad/check.log 2>&1; then \
	  echo "unit_cells: passed a bad input"; exit 1; \
	elif grep -q "differs from the cell report" $(UNITS_BUILD)/bad/check.log; then echo "unit_cells: failed as it should"; \
	else tail -5 $(UNITS_BUILD)/bad/check.log; echo "unit_cells: failed for another reason"; exit 1; fi
