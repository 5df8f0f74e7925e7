# ECOs of the spine that lay the top out again. The lane is ECO 1's routed
# lane, and the top is laid out again from the patched sources by the
# release's own rules and settings. One instance a release:
#   $(1) name (eco2, eco3), $(2) patch sets after ECO 1's, in order,
#   $(3) the earlier release's patched sources, on whose RTL the testbench
#   must fail, $(4) what that run must print, $(5) that release's name.
define eco_top
$(1)_ROOT = $$(BUILD_ROOT)/$(1)
$(1)_SRC = $$($(1)_ROOT)/src
$(1)_PATCHES := $$(ECO_PATCHES) $$(foreach set,$(2),$$(sort $$(wildcard eco/$$(set)/*.patch)))
$(1)_LANE = $$($(1)_ROOT)/vrf_lane
$(1)_TOP = $$($(1)_ROOT)/vrf_top

$$(eval $$(call eco_sources,$$($(1)_SRC),$$($(1)_PATCHES)))

.PHONY: $(1) $(1)-sources $(1)-layout $(1)-top $(1)-signoff $(1)-signoff-top $(1)-project-checks $(1)-handoff
$(1)-sources: $$($(1)_SRC)/applied

# the lane as ECO 1 left it, beside the release's placed views and stage layouts,
# which the top's synthesis, floorplan and cell count read
$(1)_LANE_FILES = $$(addprefix $$($(1)_LANE)/,$$(ECO_TOP_LANE_ECO) 11_eco.odb $$(ECO_TOP_LANE_FINAL:%=final/%) \
  $$(ECO_TOP_LANE_VIEWS) $$(ECO_TOP_LANE_STAGES:=.def))

$$(addprefix $$($(1)_LANE)/,$$(ECO_TOP_LANE_ECO)): $$($(1)_LANE)/%: $$(ECO_LANE)/%
	@mkdir -p $$(@D)
	@cp $$< $$@

# each timing view's session writes the tree view, insertion and parasitics beside it
$$(ECO_TOP_LANE_FINAL:%=$$($(1)_LANE)/final/%) &: $$(ECO_LANE)/final/vrf_lane.lef \
  $$(foreach corner,ss tt ff,$$(ECO_LANE)/final/vrf_lane_$$(corner).insertion)
	@mkdir -p $$($(1)_LANE)/final
	@cp $$(ECO_TOP_LANE_FINAL:%=$$(ECO_LANE)/final/%) $$($(1)_LANE)/final/

$$($(1)_LANE)/11_eco.odb: $$(ECO_LANE)/final.def
	@cp $$(ECO_LANE)/11_eco.odb $$@

$$(addprefix $$($(1)_LANE)/,$$(ECO_TOP_LANE_VIEWS)): $$($(1)_LANE)/%: $$(LANE)/%
	@mkdir -p $$(@D)
	@cp $$< $$@

$$(addprefix $$($(1)_LANE)/,$$(ECO_TOP_LANE_STAGES:=.def)): $$($(1)_LANE)/%.def: $$(LANE)/%.odb
	@mkdir -p $$(@D)
	@cp $$(LANE)/$$*.def $$@

# The top's rules run in a make on the ECO's folder with the patched sources, and
# the lane's files are taken as made (-o), so that no rule of the release remakes them.
$(1)_TOP_MADE = $$($(1)_TOP)/final.def $$($(1)_TOP)/11_eco.odb $$($(1)_TOP)/final.gds
$(1)_lane_keep = $$(foreach made,$$($(1)_LANE_FILES),-o $$(made))
$(1)_keep = $$(foreach made,$$($(1)_LANE_FILES) $$($(1)_TOP_MADE),-o $$(made))
$(1)_sources = vrf_lane_FILES="$$(addprefix $$($(1)_SRC)/,$$(vrf_lane_FILES))" \
  vrf_top_FILES="$$(addprefix $$($(1)_SRC)/,$$(vrf_top_FILES))"

$(1)-top: $$($(1)_SRC)/applied $$($(1)_LANE_FILES)
	@$$(MAKE) --no-print-directory $$($(1)_lane_keep) BUILD_ROOT=$$($(1)_ROOT) $$($(1)_sources) top-finish

$(1)-layout: eco-lane $(1)-top

# Sign-off: the lane is ECO 1's, and its run under ECO 1's configuration serves
# every release. The project's checks and the hand-off run through make on the
# ECO's folder, with every layout taken as made.
$(1)_SIGNOFF_LOGS = $$($(1)_ROOT)/flow/signoff_logs
$(1)_TOP_RUN = $$(BUILD_ROOT)/signoff/vrf_top_$(1)
$(1)_make = $$(MAKE) --no-print-directory $$($(1)_keep) HANDOFF_KEEP="$$($(1)_keep)" BUILD_ROOT=$$($(1)_ROOT) $$($(1)_sources) \
  GATE_LANE_NETLIST=$$(ECO_LANE_RUN)/layout/final.v GATE_TOP_NETLIST=$$($(1)_TOP_RUN)/layout/final.v \
  FLAT_LANE_RUN=$$(ECO_LANE_RUN) FLAT_TOP_RUN=$$($(1)_TOP_RUN) HANDOFF_SIGNOFF_SPEF=$$($(1)_TOP_RUN)/parasitics/SS.spef

$(1)_PROJECT_CHECKS := $$(ECO_PROJECT_CHECKS) cell-classes cell-classes-bad

$(1)-project-checks:
	@$$(call eco_checks,$$($(1)_SIGNOFF_LOGS),$(1)-bench-release,$$($(1)_PROJECT_CHECKS),$$($(1)_make))

$(1)-signoff-top: $$($(1)_SRC)/applied
	@test -s $$(ECO_LANE_RUN)/report.json || { echo "no sign-off report of the ECO lane in $$(ECO_LANE_RUN)"; exit 1; }
	@$$(call eco_signoff_run,$$($(1)_SIGNOFF_LOGS),signoff/vrf_top_$(1).toml,vrf_top)

# the ECO lane's sign-off, then the top's and the project's checks on both
$(1)-signoff:
	@mkdir -p $$($(1)_SIGNOFF_LOGS)
	@$$(call eco_signoff_steps,eco-signoff-lane $(1)-signoff-top,$(1)-project-checks,$$($(1)_SIGNOFF_LOGS))

$(1):
	$$(MAKE) --no-print-directory $(1)-layout
	$$(MAKE) --no-print-directory $(1)-signoff

$(1)-handoff:
	$$($(1)_make) handoff

# the testbench with coverage on the patched sources, and the patched model's tests
.PHONY: $(1)-sources-top $(1)-model-tests
$(1)-sources-top: $$($(1)_SRC)/applied
	signoff run signoff/vrf_top_$(1).toml --only design,bench,coverage --out $$(BUILD_ROOT)/flow/$(1)_sources_top

$(1)-model-tests: $$($(1)_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $$($(1)_SRC)/model

# the testbench must fail on the earlier release's RTL
$(1)_RELEASE_BENCH = $$($(1)_ROOT)/flow/bench_release

$(1)-bench-release: $$($(1)_SRC)/applied $(3)/applied
	@mkdir -p $$($(1)_RELEASE_BENCH)
	@python3 flow/eco_design.py $$($(1)_SRC)/designs/design.json --root $$($(1)_SRC) --rtl-root $(3) \
	  --out $$($(1)_RELEASE_BENCH)/vrf_top.json
	@$$(call eco_bench_fails,$$($(1)_RELEASE_BENCH),vrf_top,$(1)-bench-release,$(5)'s RTL,$(4))

# the top's layout picture, signal routing shown
.PHONY: $(1)-picture
$(1)-picture:
	$$($(1)_make) $$($(1)_TOP)/final.png
	cp $$($(1)_TOP)/final.png doc/images/vrf_top_$(1).png
endef

ECO_TOP_LANE_ECO := final.def final.gds
ECO_TOP_LANE_FINAL := vrf_lane.lef $(foreach corner,ss tt ff,$(addprefix vrf_lane_$(corner),.lib .insertion _tree.lib .spef))
ECO_TOP_LANE_VIEWS := vrf_lane.lef vrf_lane_ss.lib
ECO_TOP_LANE_STAGES := 6_detail 7_cts 8_global_route

# ECO 2 on release 1.3 (release 1.4): the spine's compress down-bus repair.
# Its testbench fails on ECO 1's RTL at the lane's down-bus buffer.
$(eval $(call eco_top,eco2,eco2,$$(ECO_SRC),vrf_lane_spine_port.sv:[0-9]*.*Assertion failed,ECO 1))

# ECO 3 on release 1.4 (release 1.5): ECO 2's bank rule kept to beats 8 to 24.
# Its testbench fails on ECO 2's RTL at a late compress's slot start.
$(eval $(call eco_top,eco3,eco2 eco3,$$(eco2_SRC),late compress.*started,ECO 2))
