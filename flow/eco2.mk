# ECO 2 on release 1.3: the spine's compress down-bus repair. The lane is ECO 1's
# routed lane, and the top is laid out again from the patched sources by the
# release's own rules and settings.
ECO2_ROOT = $(BUILD_ROOT)/eco2
ECO2_SRC = $(ECO2_ROOT)/src
ECO2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_LANE = $(ECO2_ROOT)/vrf_lane
ECO2_TOP = $(ECO2_ROOT)/vrf_top

$(eval $(call eco_sources,$(ECO2_SRC),$(ECO2_PATCHES)))

.PHONY: eco2 eco2-sources eco2-layout eco2-top eco2-signoff eco2-signoff-top eco2-project-checks eco2-handoff
eco2-sources: $(ECO2_SRC)/applied

# the lane as ECO 1 left it, beside the release's placed views and stage layouts,
# which the top's synthesis, floorplan and cell count read
ECO2_LANE_ECO := final.def final.gds
ECO2_LANE_FINAL := vrf_lane.lef $(foreach corner,ss tt ff,$(addprefix vrf_lane_$(corner),.lib .insertion _tree.lib .spef))
ECO2_LANE_VIEWS := vrf_lane.lef vrf_lane_ss.lib
ECO2_LANE_STAGES := 6_detail 7_cts 8_global_route
ECO2_LANE_FILES = $(addprefix $(ECO2_LANE)/,$(ECO2_LANE_ECO) 11_eco.odb $(ECO2_LANE_FINAL:%=final/%) \
  $(ECO2_LANE_VIEWS) $(ECO2_LANE_STAGES:=.def))

$(addprefix $(ECO2_LANE)/,$(ECO2_LANE_ECO)): $(ECO2_LANE)/%: $(ECO_LANE)/%
	@mkdir -p $(@D)
	@cp $< $@

# each timing view's session writes the tree view, insertion and parasitics beside it
$(ECO2_LANE_FINAL:%=$(ECO2_LANE)/final/%) &: $(ECO_LANE)/final/vrf_lane.lef \
  $(foreach corner,ss tt ff,$(ECO_LANE)/final/vrf_lane_$(corner).insertion)
	@mkdir -p $(ECO2_LANE)/final
	@cp $(ECO2_LANE_FINAL:%=$(ECO_LANE)/final/%) $(ECO2_LANE)/final/

$(ECO2_LANE)/11_eco.odb: $(ECO_LANE)/final.def
	@cp $(ECO_LANE)/11_eco.odb $@

$(addprefix $(ECO2_LANE)/,$(ECO2_LANE_VIEWS)): $(ECO2_LANE)/%: $(LANE)/%
	@mkdir -p $(@D)
	@cp $< $@

$(addprefix $(ECO2_LANE)/,$(ECO2_LANE_STAGES:=.def)): $(ECO2_LANE)/%.def: $(LANE)/%.odb
	@mkdir -p $(@D)
	@cp $(LANE)/$*.def $@

# The top's rules run in a make on the ECO's folder with the patched sources, and
# the lane's files are taken as made (-o), so that no rule of the release remakes them.
ECO2_TOP_MADE = $(ECO2_TOP)/final.def $(ECO2_TOP)/11_eco.odb $(ECO2_TOP)/final.gds
eco2_lane_keep = $(foreach made,$(ECO2_LANE_FILES),-o $(made))
eco2_keep = $(foreach made,$(ECO2_LANE_FILES) $(ECO2_TOP_MADE),-o $(made))
eco2_sources = vrf_lane_FILES="$(addprefix $(ECO2_SRC)/,$(vrf_lane_FILES))" \
  vrf_top_FILES="$(addprefix $(ECO2_SRC)/,$(vrf_top_FILES))"

eco2-top: $(ECO2_SRC)/applied $(ECO2_LANE_FILES)
	@$(MAKE) --no-print-directory $(eco2_lane_keep) BUILD_ROOT=$(ECO2_ROOT) $(eco2_sources) top-finish

eco2-layout: eco-lane eco2-top

# Sign-off: the lane is ECO 1's, and its run under ECO 1's configuration serves
# both releases. The project's checks and the hand-off run through make on the
# ECO's folder, with every layout taken as made.
ECO2_SIGNOFF_LOGS = $(ECO2_ROOT)/flow/signoff_logs
ECO2_TOP_RUN = $(BUILD_ROOT)/signoff/vrf_top_eco2
eco2_make = $(MAKE) --no-print-directory $(eco2_keep) HANDOFF_KEEP="$(eco2_keep)" BUILD_ROOT=$(ECO2_ROOT) $(eco2_sources) \
  GATE_LANE_NETLIST=$(ECO_LANE_RUN)/layout/final.v GATE_TOP_NETLIST=$(ECO2_TOP_RUN)/layout/final.v \
  FLAT_LANE_RUN=$(ECO_LANE_RUN) FLAT_TOP_RUN=$(ECO2_TOP_RUN) HANDOFF_SIGNOFF_SPEF=$(ECO2_TOP_RUN)/parasitics/SS.spef

ECO2_CHECKS := eco2-bench-release
ECO2_PROJECT_CHECKS := $(ECO_PROJECT_CHECKS) cell-classes cell-classes-bad

eco2-project-checks:
	@$(call eco_checks,$(ECO2_SIGNOFF_LOGS),$(ECO2_CHECKS),$(ECO2_PROJECT_CHECKS),$(eco2_make))

eco2-signoff-top:
	@test -s $(ECO_LANE_RUN)/report.json || { echo "no sign-off report of the ECO lane in $(ECO_LANE_RUN)"; exit 1; }
	@$(call eco_signoff_run,$(ECO2_SIGNOFF_LOGS),signoff/vrf_top_eco2.toml,vrf_top)

# the ECO lane's sign-off, then the ECO 2 top's and the project's checks on both
eco2-signoff:
	@mkdir -p $(ECO2_SIGNOFF_LOGS)
	@$(call eco_signoff_steps,eco-signoff-lane eco2-signoff-top,eco2-project-checks,$(ECO2_SIGNOFF_LOGS))

eco2:
	$(MAKE) --no-print-directory eco2-layout
	$(MAKE) --no-print-directory eco2-signoff

eco2-handoff:
	$(eco2_make) handoff

# CI: the ECO 2 testbench with coverage on the patched sources, and the patched model's tests
.PHONY: eco2-sources-top eco2-model-tests
eco2-sources-top: $(ECO2_SRC)/applied
	signoff run signoff/vrf_top_eco2.toml --only design,bench,coverage --out $(BUILD_ROOT)/flow/eco2_sources_top

eco2-model-tests: $(ECO2_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(ECO2_SRC)/model

# the ECO 2 testbench must fail on ECO 1's RTL, at the lane's down-bus buffer
ECO2_RELEASE_BENCH = $(ECO2_ROOT)/flow/bench_release
ECO2_RELEASE_MESSAGE := vrf_lane_spine_port.sv:[0-9]*.*Assertion failed

eco2-bench-release: $(ECO2_SRC)/applied $(ECO_SRC)/applied
	@mkdir -p $(ECO2_RELEASE_BENCH)
	@python3 flow/eco_design.py $(ECO2_SRC)/designs/design.json --root $(ECO2_SRC) --rtl-root $(ECO_SRC) \
	  --out $(ECO2_RELEASE_BENCH)/vrf_top.json
	@$(call eco_bench_fails,$(ECO2_RELEASE_BENCH),vrf_top,eco2-bench-release,ECO 1's RTL,$(ECO2_RELEASE_MESSAGE))

# the ECO 2 top's layout picture, signal routing shown
.PHONY: eco2-picture
eco2-picture:
	$(eco2_make) $(ECO2_TOP)/final.png
	cp $(ECO2_TOP)/final.png doc/images/vrf_top_eco2.png
