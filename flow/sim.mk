# gate-level simulation of the routed netlists: scan shift and four-state reset
.PHONY: sim-models sim-models-bad scan-sim scan-sim-bad reset-sim reset-sim-bad

GATESIM := $(BUILD_ROOT)/flow/gatesim
GATE_LANE_NETLIST ?= $(BUILD_ROOT)/signoff/vrf_lane/layout/final.v
GATE_TOP_NETLIST ?= $(BUILD_ROOT)/signoff/vrf_top/layout/final.v
GATE_SEED ?= 1

vrf_lane_GATE_NETLISTS = $(GATE_LANE_NETLIST)
vrf_top_GATE_NETLISTS = $(GATE_LANE_NETLIST) $(GATE_TOP_NETLIST)

# cell models
GATE_LIBERTY := $(foreach lib,$(call cell_libs,TT),--liberty $(lib))
GATE_MODELS := $(GATESIM)/cells.v tb/models/ICGx1_ASAP7_75t_L.sv $(GATESIM)/ICGx1_ASAP7_75t_SL.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv

$(GATESIM)/cells.v: tb/gate/cell_models.py $(call cell_libs,TT)
	@mkdir -p $(@D)
	@python3 tb/gate/cell_models.py $(GATE_LIBERTY) --out $@ > $(GATESIM)/cells.log

$(GATESIM)/ICGx1_ASAP7_75t_SL.sv: tb/models/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	@sed 's/ICGx1_ASAP7_75t_L\b/ICGx1_ASAP7_75t_SL/' $< > $@

# file list: folder, name, sources
gate_files = mkdir -p $(1) && printf '%s\n' $(3) > $(1)/$(2).f

# model checks: folder, models
gate_models = $(call gate_files,$(1),models,$(2) tb/gate/cell_model_tb.sv) && \
  $(call run_sim,$(1)/models.f,cell_model_tb,$(1)/models.log,$(GATE_SEED),) && \
  grep "^cell models: .* 0 failed" $(1)/models.log

sim-models: $(GATE_MODELS)
	@$(call gate_models,$(GATESIM)/models,$(GATE_MODELS)) | tee $(GATESIM)/models/models.summary

# testbench sources: level, netlists
GATE_BENCH := tb/gate/gate_check_pkg.sv tb/gate/scan_shift.sv tb/gate/gate_bench.sv
gate_bench = gate_$(patsubst vrf_%,%,$(1))_tb
gate_sources = $(GATE_MODELS) $(2) $(GATE_BENCH) tb/gate/$(call gate_bench,$(1)).sv
gate_need = for netlist in $(1); do test -s $$netlist || { echo "no netlist $$netlist"; exit 1; }; done

# chain clocks and lane segments, as in the integration notes
vrf_lane_CHAIN_RULES := --clock core_clk:0-17 --clock ring_clk:18-19
vrf_top_CHAIN_RULES := --clock core_clk:0-17,20-37,40-57,60-77,80-110 \
  --clock ring_clk:18-19,38-39,58-59,78-79,111 \
  --through u_lane0:0 --through u_lane1:20 --through u_lane2:40 --through u_lane3:60

# chain table: level, netlists, folder
gate_trace = mkdir -p $(3) && python3 flow/scan_chains.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
  $(GATE_LIBERTY) $(foreach lib,$(MACRO_LIBS),--liberty $(lib)) $($(1)_CHAIN_RULES) \
  --chains $(3)/chains.txt --report $(3)/chains.rpt > $(3)/chains.log

# chains traced, then shifted: level, netlists, folder
gate_scan = $(call gate_need,$(2)); \
  start=$${EPOCHREALTIME/./}; \
  $(call gate_trace,$(1),$(2),$(3)) || { cat $(3)/chains.log; exit 1; }; \
  traced=$${EPOCHREALTIME/./}; \
  $(call gate_files,$(3),scan,$(call gate_sources,$(1),$(2))); \
  $(call run_sim,$(3)/scan.f,$(call gate_bench,$(1)),$(3)/scan.log,$(GATE_SEED),+test=scan +chains=$(3)/chains.txt); \
  grep -q "^scan shift: .* 0 chains failed" $(3)/scan.log || { echo "$(1): no shift result in $(3)/scan.log"; exit 1; }; \
  { grep "chains traced" $(3)/chains.rpt; grep "^scan shift:" $(3)/scan.log; \
    echo "$(1): tracing $$(((traced - start) / 1000)) ms, simulation $$(($${EPOCHREALTIME/./} / 1000 - traced / 1000)) ms"; \
  } > $(3)/scan.summary

scan-sim: sim-models
	@$(call gate_scan,vrf_lane,$(vrf_lane_GATE_NETLISTS),$(GATESIM)/vrf_lane)
	@$(call gate_scan,vrf_top,$(vrf_top_GATE_NETLISTS),$(GATESIM)/vrf_top)
	@cat $(GATESIM)/vrf_lane/scan.summary $(GATESIM)/vrf_top/scan.summary | tee $(GATESIM)/scan.summary

# reset from x in every flop: level, netlists, folder
gate_reset = $(call gate_need,$(2)); \
  start=$${EPOCHREALTIME/./}; \
  $(call gate_files,$(3),reset,$(call gate_sources,$(1),$(2))); \
  $(call run_sim,$(3)/reset.f,$(call gate_bench,$(1)),$(3)/reset.log,$(GATE_SEED),+test=reset); \
  grep -q "^reset: 0 of .* control outputs unknown" $(3)/reset.log || { echo "$(1): no reset result in $(3)/reset.log"; exit 1; }; \
  { echo "$(1)"; sed -n '/^reset: control outputs/,$$p' $(3)/reset.log; \
    echo "$(1): simulation $$(($${EPOCHREALTIME/./} / 1000 - start / 1000)) ms"; } > $(3)/reset.summary

reset-sim: sim-models
	@$(call gate_reset,vrf_lane,$(vrf_lane_GATE_NETLISTS),$(GATESIM)/vrf_lane)
	@$(call gate_reset,vrf_top,$(vrf_top_GATE_NETLISTS),$(GATESIM)/vrf_top)
	@cat $(GATESIM)/vrf_lane/reset.summary $(GATESIM)/vrf_top/reset.summary > $(GATESIM)/reset.summary
	@grep "^reset: [0-9]\|simulation" $(GATESIM)/reset.summary

# bad inputs: each case passes only when its check fails with the expected message
GATE_BAD := $(GATESIM)/bad

# case, command, log, message
gate_expect_failure = if ( $(2) ) > $(GATE_BAD)/$(1).out 2>&1; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  elif grep -qF "$(4)" $(3); then \
    echo "$(1): failed as it should: $$(grep -m1 -F "$(4)" $(3))" | tee $(GATE_BAD)/$(1).result; \
  else \
    echo "$(1): failed for another reason, see $(3)"; exit 1; \
  fi

# faulty copy of the lane netlist: case, edit and its options
gate_bad_netlist = mkdir -p $(GATE_BAD)/$(1) && python3 tb/gate/bad_inputs.py $(2) --netlist $(GATE_LANE_NETLIST) \
  --top vrf_lane $(GATE_LIBERTY) --out $(GATE_BAD)/$(1)/vrf_lane.v > $(GATE_BAD)/$(1)/edit.log

# lane simulation of a faulty copy: case, plusargs
gate_bad_sim = $(call gate_files,$(GATE_BAD)/$(1),sim,$(call gate_sources,vrf_lane,$(GATE_BAD)/$(1)/vrf_lane.v)) && \
  $(call run_sim,$(GATE_BAD)/$(1)/sim.f,gate_lane_tb,$(GATE_BAD)/$(1)/sim.log,$(GATE_SEED),$(2))

SWAP := $(GATE_BAD)/swap
SCAN_ENABLE := $(GATE_BAD)/scan_enable

# two links swapped between chains 3 and 5, then one flop of chain 3 kept out of shift
scan-sim-bad: $(GATE_MODELS)
	@$(call gate_need,$(GATE_LANE_NETLIST))
	@$(call gate_bad_netlist,swap,swap --chain 3 --other-chain 5 --position 100)
	@$(call gate_expect_failure,swap_trace,$(call gate_trace,vrf_lane,$(SWAP)/vrf_lane.v,$(SWAP)),$(SWAP)/chains.rpt,chain 3 runs from scan_in[5] to scan_out[3])
	@$(call gate_trace,vrf_lane,$(GATE_LANE_NETLIST),$(GATE_BAD)/good)
	@$(call gate_expect_failure,swap_sim,$(call gate_bad_sim,swap,+test=scan +chains=$(GATE_BAD)/good/chains.txt),$(SWAP)/sim.log,scan shift: chain 3 of)
	@$(call gate_bad_netlist,scan_enable,scan-enable --chain 3 --position 100)
	@$(call gate_trace,vrf_lane,$(SCAN_ENABLE)/vrf_lane.v,$(SCAN_ENABLE))
	@$(call gate_expect_failure,scan_enable_sim,$(call gate_bad_sim,scan_enable,+test=scan +chains=$(SCAN_ENABLE)/chains.txt),$(SCAN_ENABLE)/sim.log,scan shift: chain 3 of)

# the flop behind opreq_done loads its own output, as if its reset were cut
reset-sim-bad: sim-models-bad
	@$(call gate_need,$(GATE_LANE_NETLIST))
	@$(call gate_bad_netlist,hold,hold --output opreq_done)
	@$(call gate_expect_failure,hold_reset,$(call gate_bad_sim,hold,+test=reset),$(GATE_BAD)/hold/sim.log,control output opreq_done is unknown)

# flop models that read x as 0
sim-models-bad: $(GATE_MODELS)
	@mkdir -p $(GATE_BAD)/models
	@python3 tb/gate/bad_inputs.py optimistic-models --models $(GATESIM)/cells.v --out $(GATE_BAD)/models/cells.v \
	  > $(GATE_BAD)/models/edit.log
	@$(call gate_expect_failure,models,$(call gate_models,$(GATE_BAD)/models,$(GATE_BAD)/models/cells.v $(filter-out $(GATESIM)/cells.v,$(GATE_MODELS))),$(GATE_BAD)/models/models.log,SDFHx1_L with x on D gives 0)
