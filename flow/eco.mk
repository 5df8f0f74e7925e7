# ECO 1 on release 1.2: the release's sources are copied and patched under the
# build folder, never in place, so that rtl/ and tb/ keep building release 1.2
ECO_NAME := eco1
ECO_ROOT = $(BUILD_ROOT)/$(ECO_NAME)
ECO_SRC = $(ECO_ROOT)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.py model/*.py)) designs/vrf_lane.json design.json

.PHONY: eco-sources eco-bench

# patched copies and the ECO's design descriptions
$(ECO_SRC)/sources.stamp: FORCE
	@$(stamp) $(ECO_PATCHES) $(ECO_SOURCES) flow/eco_design.py

$(ECO_SRC)/applied: $(ECO_SRC)/sources.stamp
	@echo $(ECO_NAME) sources
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/designs
	@mkdir -p $(ECO_SRC)/designs
	@cp -r rtl tb model $(ECO_SRC)/
	@cp designs/vrf_lane.json design.json $(ECO_SRC)/designs/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 flow/eco_design.py $(ECO_SRC)/designs/vrf_lane.json --root $(ECO_SRC) --out $(ECO_SRC)/vrf_lane.json
	@python3 flow/eco_design.py $(ECO_SRC)/designs/design.json --root $(ECO_SRC) --out $(ECO_SRC)/vrf_top.json
	@touch $@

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

.PHONY: eco-synth eco-top-unchanged
eco-synth: $(ECO_LANE)/1_synth.v $(ECO_TOP)/1_synth.v

# the top's own logic must come out of the patched sources unchanged
eco-top-unchanged: $(ECO_TOP)/1_synth.v $(TOP)/1_synth.v
	@cmp $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v && echo "eco-top-unchanged: the top's netlist is the release's, byte for byte"
