# ECO 1 on release 1.2: the release's sources are copied and patched under the
# build folder, never in place, so that rtl/ and tb/ keep building release 1.2
ECO_NAME := eco1
ECO_ROOT = $(BUILD_ROOT)/$(ECO_NAME)
ECO_SRC = $(ECO_ROOT)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.py model/*.py tests/cases/*)) designs/vrf_lane.json design.json

.PHONY: eco-sources eco-bench

# patched copies and the ECO's design descriptions; the model's tests read the
# test cases beside it
define eco_sources
$(1)/sources.stamp: FORCE
	@$$(stamp) $(2) $$(ECO_SOURCES) flow/eco_design.py

$(1)/applied: $(1)/sources.stamp
	@echo $(1)
	@rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/designs $(1)/tests
	@mkdir -p $(1)/designs $(1)/tests
	@cp -r rtl tb model $(1)/
	@cp -r tests/cases $(1)/tests/
	@cp designs/vrf_lane.json design.json $(1)/designs/
	@for patch in $(2); do \
	  patch -p1 -s -d $(1) < $$$$patch || { echo "$$$$patch does not apply"; exit 1; }; \
	done
	@python3 flow/eco_design.py $(1)/designs/vrf_lane.json --root $(1) --out $(1)/vrf_lane.json
	@python3 flow/eco_design.py $(1)/designs/design.json --root $(1) --out $(1)/vrf_top.json
	@touch $$@
endef

$(eval $(call eco_sources,$(ECO_SRC),$(ECO_PATCHES)))

eco-sources: $(ECO_SRC)/applied

# synthesis of the patched sources with the release's settings; the top reads the
# release's placed lane view, as its own synthesis did, so that only the RTL differs
ECO_LANE = $(ECO_ROOT)/vrf_lane
ECO_TOP = $(ECO_ROOT)/vrf_top

define eco_synth
$(ECO_ROOT)/$(1)/1_synth.stamp: $(ECO_SRC)/applied FORCE
	@$$(stamp) $$(addprefix $(ECO_SRC)/,$$($(1)_FILES)) $$($(1)_SDC) tools/synth.tcl flow/kit.mk \
	  $(if $(filter vrf_top,$(1)),$$(LANE)/vrf_lane_ss.lib) --text "$$($(1)_PARAMS)"

$(ECO_ROOT)/$(1)/1_synth.v: $(ECO_ROOT)/$(1)/1_synth.stamp
	@rm -rf $$(@D)/1_synth.stages
	@echo $(ECO_NAME) $(1) $$(notdir $$@)
	@SYNTH_TOP=$(1) SYNTH_OUT=$$@ SYNTH_FILES="$$(addprefix $(ECO_SRC)/,$$($(1)_FILES))" SYNTH_SDC=$$($(1)_SDC) SCAN_FREE=1 \
	  SYNTH_LIBS="$$(call cell_libs,SS) $(if $(filter vrf_top,$(1)),$$(LANE)/vrf_lane_ss.lib) $$(MACRO_LIBS)" \
	  SYNTH_DONT_USE="$$(DONT_USE)" SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" SYNTH_PARAMS="$$($(1)_PARAMS)" \
	  SYNTH_STAGES=$$(@D)/1_synth.stages THREADS=$$(THREADS) \
	  $$(call run_synth,$$(@D)/1_synth.log)
	@python3 flow/cell_report.py $$@.cells.rpt > $$(@D)/1_synth.summary
	@cat $$(@D)/1_synth.summary
endef

$(eval $(call eco_synth,vrf_lane))
$(eval $(call eco_synth,vrf_top))

include flow/eco_lane.mk

.PHONY: eco-synth eco-top-unchanged
eco-synth: $(ECO_LANE)/1_synth.v $(ECO_TOP)/1_synth.v

# the top's own logic must come out of the patched sources unchanged
eco-top-unchanged: $(ECO_TOP)/1_synth.v $(TOP)/1_synth.v
	@cmp $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v && echo "eco-top-unchanged: the top's netlist is the release's, byte for byte"

# the top keeps release 1.2's layout, with the ECO lane's layout merged in
ECO_LANE_FINAL = $(ECO_LANE)/final

$(ECO_TOP)/final.def: $(TOP)/final.def $(LANE_FINAL)/vrf_lane.lef $(ECO_LANE_FINAL)/vrf_lane.lef
	@cmp -s $(LANE_FINAL)/vrf_lane.lef $(ECO_LANE_FINAL)/vrf_lane.lef || \
	  { echo "the ECO lane's abstract differs from the release's"; exit 1; }
	@mkdir -p $(@D)
	@cp $(TOP)/final.def $@

# the top's database too, which the hand-off's netlist and constraints read
$(ECO_TOP)/11_eco.odb: $(TOP)/final.def $(LANE_FINAL)/vrf_lane.lef $(ECO_LANE_FINAL)/vrf_lane.lef
	@cmp -s $(LANE_FINAL)/vrf_lane.lef $(ECO_LANE_FINAL)/vrf_lane.lef || \
	  { echo "the ECO lane's abstract differs from the release's"; exit 1; }
	@mkdir -p $(@D)
	@cp $(TOP)/11_eco.odb $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_LANE)/final.gds flow/gds.py
	@echo $(ECO_NAME) vrf_top $(notdir $@)
	@$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(ECO_LANE_FINAL)/vrf_lane.lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --macro-gds $(ECO_LANE)/final.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(ECO_TOP)/final_gds.log 2>&1 || { tail -20 $(ECO_TOP)/final_gds.log; exit 1; }

.PHONY: eco eco-layout eco-signoff eco-project-checks eco-handoff
eco-layout: eco-lane $(ECO_TOP)/final.gds $(ECO_TOP)/11_eco.odb $(ECO_TOP)/1_synth.v

# The project's checks and the hand-off run again through make with the ECO's
# folder as the build root. The ECO's layouts are taken as made (-o), so the
# release's rules for those paths never rebuild them.
ECO_SIGNOFF_LOGS = $(ECO_ROOT)/flow/signoff_logs
ECO_LANE_RUN = $(BUILD_ROOT)/signoff/vrf_lane_$(ECO_NAME)
ECO_TOP_RUN = $(BUILD_ROOT)/signoff/vrf_top_$(ECO_NAME)
ECO_MADE = $(ECO_LANE)/final.def $(ECO_LANE)/final.gds $(ECO_LANE_FINAL)/vrf_lane.lef \
  $(foreach corner,ss tt ff,$(ECO_LANE_FINAL)/vrf_lane_$(corner).lib $(ECO_LANE_FINAL)/vrf_lane_$(corner).insertion) \
  $(ECO_TOP)/final.def $(ECO_TOP)/11_eco.odb $(ECO_TOP)/final.gds
eco_keep = $(foreach made,$(ECO_MADE),-o $(made))
eco_make = $(MAKE) --no-print-directory $(eco_keep) HANDOFF_KEEP="$(eco_keep)" BUILD_ROOT=$(ECO_ROOT) \
  GATE_LANE_NETLIST=$(ECO_LANE_RUN)/layout/final.v GATE_TOP_NETLIST=$(ECO_TOP_RUN)/layout/final.v \
  FLAT_LANE_RUN=$(ECO_LANE_RUN) FLAT_TOP_RUN=$(ECO_TOP_RUN) HANDOFF_SIGNOFF_SPEF=$(ECO_TOP_RUN)/parasitics/SS.spef

# the ECO's own checks beside the release's, each with its bad input
ECO_CHECKS := eco-top-unchanged eco-top-layout eco-top-layout-bad eco-bench-release eco-patch-bad
ECO_PROJECT_CHECKS := check-layout check-layout-bad sources-current check-port-buffers check-port-buffers-bad \
  sim-models sim-models-bad scan-sim scan-sim-bad reset-sim reset-sim-bad flat-timing flat-timing-bad

# checks run with this make, then checks run with the ECO build's make: logs folder,
# checks, build checks, the build's make
eco_check_loop = for check in $(2); do \
    if $(3) $$check > $(1)/$$check.log 2>&1; \
    then echo "$$check passed"; else echo "$$check failed"; fi | tee -a $(1)/project.txt; \
  done
eco_checks = rm -f $(1)/project.txt && mkdir -p $(1) && \
  $(call eco_check_loop,$(1),$(2),$(MAKE) --no-print-directory) && \
  $(call eco_check_loop,$(1),$(3),$(4)) && \
  ! grep -q ' failed$$' $(1)/project.txt

eco-project-checks:
	@$(call eco_checks,$(ECO_SIGNOFF_LOGS),$(ECO_CHECKS),$(ECO_PROJECT_CHECKS),$(eco_make))

# both ECO levels signed off, lane first, then the project's checks on them
.PHONY: eco-signoff-lane eco-signoff-top
# one sign-off run: logs folder, configuration, log name
eco_signoff_run = mkdir -p $(1) && { signoff run $(2) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(1)/$(3).log 2>&1; \
  status=$$?; tail -1 $(1)/$(3).log; exit $$status; }

# sign-off targets, then the project's checks: targets, checks target, logs folder
eco_signoff_steps = status=0; for step in $(1); do $(MAKE) --no-print-directory $$step || status=1; done; \
  $(MAKE) --no-print-directory $(2) > $(3)/project.log 2>&1 || status=1; cat $(3)/project.txt; exit $$status

eco-signoff-lane: $(ECO_SRC)/applied
	@$(call eco_signoff_run,$(ECO_SIGNOFF_LOGS),signoff/vrf_lane_$(ECO_NAME).toml,vrf_lane)

eco-signoff-top: $(ECO_SRC)/applied
	@$(call eco_signoff_run,$(ECO_SIGNOFF_LOGS),signoff/vrf_top_$(ECO_NAME).toml,vrf_top)

eco-signoff:
	@$(call eco_signoff_steps,eco-signoff-lane eco-signoff-top,eco-project-checks,$(ECO_SIGNOFF_LOGS))

eco:
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-signoff

# hand-off of the ECO build, made and read back as the release's
eco-handoff:
	$(eco_make) handoff

# CI: the ECO's testbench with coverage on the patched sources, and the patched model's tests
.PHONY: eco-sources-lane eco-sources-top eco-model-tests
eco-sources-lane: $(ECO_SRC)/applied
	signoff run signoff/vrf_lane_$(ECO_NAME).toml --only lock,design,bench,coverage --out $(BUILD_ROOT)/flow/eco_sources_lane

eco-sources-top: $(ECO_SRC)/applied
	signoff run signoff/vrf_top_$(ECO_NAME).toml --only design,bench,coverage --out $(BUILD_ROOT)/flow/eco_sources_top

eco-model-tests: $(ECO_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# the ECO's testbench must fail on release 1.2's RTL
ECO_RELEASE_BENCH = $(ECO_ROOT)/flow/bench_release
ECO_RELEASE_MESSAGE := LAST_\(CORRECTED\|UNCORRECTABLE\): read

# a patched testbench run on earlier RTL must fail with its message: folder, level,
# target, the earlier RTL, message
eco_bench_fails = printf 'include = ["signoff/$(2).limits.toml", "signoff/$(2).common.toml"]\ndesign = "%s"\n' \
    $(1)/$(2).json > $(1)/$(2).toml && \
  if signoff run $(1)/$(2).toml --only design,bench -j $(THREADS) --out $(1)/run > $(1)/run.log 2>&1; \
  then echo "$(3): the testbench passed $(4)"; exit 1; \
  elif grep -q "$(5)" $(1)/run.log; then echo "$(3): failed on $(4) as it should"; \
  else tail -5 $(1)/run.log; echo "$(3): failed for another reason"; exit 1; fi

eco-bench-release: $(ECO_SRC)/applied
	@mkdir -p $(ECO_RELEASE_BENCH)
	@python3 flow/eco_design.py $(ECO_SRC)/designs/vrf_lane.json --root $(ECO_SRC) --release-rtl --out $(ECO_RELEASE_BENCH)/vrf_lane.json
	@$(call eco_bench_fails,$(ECO_RELEASE_BENCH),vrf_lane,eco-bench-release,release 1.2's RTL,$(ECO_RELEASE_MESSAGE))

# the ECO lane with its new cells marked, against the release's lane
.PHONY: eco-picture
$(ECO_LANE)/final_eco.png: $(ECO_LANE)/final.gds $(ECO_LANE)/final.def $(LANE)/final.def flow/eco_picture.py
	@$(PYTHON_EXE) flow/eco_picture.py --gds $(ECO_LANE)/final.gds --def $(ECO_LANE)/final.def --start-def $(LANE)/final.def \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --layer-props $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@ --width 800 \
	  | tee $(ECO_LANE)/final_eco_picture.log

eco-picture: $(ECO_LANE)/final_eco.png
	cp $< doc/images/vrf_lane_eco1.png

# The top's layout is release 1.2's, byte for byte, with the lane's abstract
# unchanged, so nothing of it is added, removed, moved or rerouted. This stands
# in for the sign-off's frozen figures, which it does not give for a layout
# equal to its start.
eco_top_layout = cmp $(TOP)/final.def $(1) && cmp $(LANE_FINAL)/vrf_lane.lef $(ECO_LANE_FINAL)/vrf_lane.lef && \
  echo "eco-top-layout: the ECO top's DEF is release 1.2's ($$(sha256sum < $(1) | cut -c1-16)), the lane abstract unchanged"

.PHONY: eco-top-layout eco-top-layout-bad
eco-top-layout:
	@$(call eco_top_layout,$(ECO_TOP)/final.def)

# a copy with one component moved by one site must fail
eco-top-layout-bad:
	@mkdir -p $(ECO_ROOT)/flow/bad
	@awk '!moved && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 54; moved = 1 } { print }' \
	  $(ECO_TOP)/final.def > $(ECO_ROOT)/flow/bad/top_moved.def
	@if ( $(call eco_top_layout,$(ECO_ROOT)/flow/bad/top_moved.def) ) > $(ECO_ROOT)/flow/bad/top_moved.log 2>&1; then \
	  echo "eco-top-layout-bad: the check passed a moved cell"; exit 1; \
	elif grep -q "differ" $(ECO_ROOT)/flow/bad/top_moved.log; then echo "eco-top-layout-bad: failed as it should"; \
	else cat $(ECO_ROOT)/flow/bad/top_moved.log; echo "eco-top-layout-bad: failed for another reason"; exit 1; fi
