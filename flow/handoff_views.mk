# timing views, abstract, netlists and parasitics of the block, and their read-back
.PHONY: handoff-views handoff-readback handoff-readback-bad

HANDOFF ?= $(BUILD_ROOT)/handoff
HANDOFF_LOGS := $(BUILD_ROOT)/flow/handoff
HANDOFF_BAD := $(HANDOFF_LOGS)/bad
HANDOFF_CORNERS := ss tt ff
HANDOFF_READBACK_SDC ?= $(HANDOFF)/sdc/vrf_top.func.ss.sdc
HANDOFF_SIGNOFF_SPEF ?= $(BUILD_ROOT)/signoff/vrf_top/parasitics/SS.spef
READBACK := $(HANDOFF)/readback

HANDOFF_VIEWS := $(HANDOFF)/lef/vrf_top.lef $(HANDOFF)/lef/vrf_lane.lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/vrf_top_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/vrf_lane_%.lib) \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/vrf_top_%.spef) $(HANDOFF_CORNERS:%=$(HANDOFF)/spef/vrf_lane_%.spef) \
  $(HANDOFF)/spef/read_parasitics.tcl \
  $(HANDOFF)/netlist/vrf_top.v $(HANDOFF)/netlist/vrf_lane.v $(HANDOFF)/netlist/vrf_top_flat.v

handoff-views: $(HANDOFF_VIEWS)
handoff-readback: $(READBACK)/summary.txt

# level, corner: a session on the level's final database with that corner's libraries
handoff_env = $(call stage_env,$(1)) MACRO_LEFS="$(MACRO_LEFS) $(if $(filter vrf_top,$(1)),$(LANE_FINAL)/vrf_lane.lef)" \
  LIBS="$(call cell_libs,$(shell echo $(2) | tr a-z A-Z)) $(MACRO_LIBS) $(if $(filter vrf_top,$(1)),$(LANE_FINAL)/vrf_lane_$(2).lib)"

# the lane's final views as they are
$(HANDOFF)/lef/vrf_lane.lef: $(LANE_FINAL)/vrf_lane.lef
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/lib/vrf_lane_%.lib: $(LANE_FINAL)/vrf_lane_%.lib
	@mkdir -p $(@D)
	@cp $< $@

# parasitics of each level from its final DEF, one corner a session
# The rules file holds one model, so the three corners' files agree.
$(HANDOFF)/spef/vrf_lane_%.spef: $(LANE)/final.def flow/handoff_rcx.tcl
	@echo handoff spef/$(notdir $@)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_env,vrf_lane,$*) DEF=$< OUT=$@ $(call run_extract,flow/handoff_rcx.tcl,$(HANDOFF_LOGS)/vrf_lane_$*_spef.log)

$(HANDOFF)/spef/vrf_top_%.spef: $(TOP)/final.def $(LANE_FINAL)/vrf_lane.lef flow/handoff_rcx.tcl
	@echo handoff spef/$(notdir $@)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_env,vrf_top,$*) DEF=$< OUT=$@ $(call run_extract,flow/handoff_rcx.tcl,$(HANDOFF_LOGS)/vrf_top_$*_spef.log)

# the lanes' parasitics under their instance paths, for a corner and an optional block path
$(HANDOFF)/spef/read_parasitics.tcl: flow/handoff_views.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  '# Set spef_corner to ss, tt or ff, and spef_block to the instance path of' \
	  '# vrf_top where it is not the top of the design.' \
	  'if {![info exists spef_corner] || $$spef_corner ni {ss tt ff}} {' \
	  '  error "set spef_corner to ss, tt or ff before reading the parasitics of vrf_top"' \
	  '}' \
	  'if {![info exists spef_block]} {' \
	  '  set spef_block ""' \
	  '}' \
	  'set spef_dir [file dirname [file normalize [info script]]]' \
	  '' \
	  'if {$$spef_block eq ""} {' \
	  '  read_spef $$spef_dir/vrf_top_$$spef_corner.spef' \
	  '  set spef_prefix ""' \
	  '} else {' \
	  '  read_spef -path $$spef_block $$spef_dir/vrf_top_$$spef_corner.spef' \
	  '  set spef_prefix $$spef_block/' \
	  '}' \
	  'foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {' \
	  '  read_spef -path $$spef_prefix$$lane $$spef_dir/vrf_lane_$$spef_corner.spef' \
	  '}' > $@

# netlists without power pins, and both in one file, lane first
$(HANDOFF)/netlist/vrf_lane.v $(HANDOFF)/netlist/vrf_top.v: $(HANDOFF)/netlist/%.v: $(BUILD_ROOT)/%/final.def flow/handoff_extract.tcl
	@echo handoff netlist/$(notdir $@)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_env,$*,ss) OUT=$@ $(call run_pnr,flow/handoff_extract.tcl,$(HANDOFF_LOGS)/$*_netlist.log)

$(HANDOFF)/netlist/vrf_top_flat.v: $(HANDOFF)/netlist/vrf_lane.v $(HANDOFF)/netlist/vrf_top.v
	@cat $^ > $@

# block timing model, flat, one corner a session, without input drivers
$(HANDOFF)/lib/vrf_top_%.lib: $(HANDOFF)/netlist/vrf_lane.v $(HANDOFF)/netlist/vrf_top.v $(HANDOFF)/spef/vrf_top_%.spef \
  $(HANDOFF)/spef/vrf_lane_%.spef $(vrf_top_SDC) flow/block_liberty.tcl
	@echo handoff lib/$(notdir $@)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@CORNER=$* LIBS="$(call cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)" \
	  LANE_NETLIST=$(HANDOFF)/netlist/vrf_lane.v TOP_NETLIST=$(HANDOFF)/netlist/vrf_top.v \
	  TOP_SPEF=$(HANDOFF)/spef/vrf_top_$*.spef LANE_SPEF=$(HANDOFF)/spef/vrf_lane_$*.spef SDC=$(vrf_top_SDC) \
	  OUT=$@ SUMMARY=$(HANDOFF_LOGS)/vrf_top_$*_insertion.txt \
	  $(call run_pnr,flow/block_liberty.tcl,$(HANDOFF_LOGS)/vrf_top_$*_lib.log)
	@cat $(HANDOFF_LOGS)/vrf_top_$*_insertion.txt

# block abstract: signal pins as placed, supply pins under the bumps, the rest obstructed
# (the bumps as in the power sources: M9, 50 um along the straps, columns 43.2 um apart, 16 um pads)
$(HANDOFF)/lef/vrf_top.lef: $(TOP)/final.def flow/block_lef.py flow/power_sources.py flow/check_layout.py
	@echo handoff lef/$(notdir $@)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@python3 flow/block_lef.py --def $< --out $@ --cover M1 M2 M3 M4 M5 M6 M7 --grid M8 M9 \
	  --bump-layer M9 --bump-pitch 50 --bump-pad 16 --bump-columns 43.2 > $(HANDOFF_LOGS)/vrf_top_lef.log \
	  || { cat $(HANDOFF_LOGS)/vrf_top_lef.log; exit 1; }
	@cat $(HANDOFF_LOGS)/vrf_top_lef.log

# GDS of both levels, the lane merged into the top
$(HANDOFF)/gds/vrf_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/gds/vrf_lane.gds: $(LANE)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

# read-back: the model in a wrapper, the flat netlist with its parasitics, the GDS
readback_env = HANDOFF=$(1) READBACK_SDC=$(or $(2),$(HANDOFF_READBACK_SDC)) LIBS="$(LIBS_SS)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)"

gds_readback = $(PYTHON_EXE) flow/gds_readback.py --view vrf_top $(1)/gds/vrf_top.gds $(1)/lef/vrf_top.lef \
  --view vrf_lane $(1)/gds/vrf_lane.gds $(1)/lef/vrf_lane.lef --copies vrf_top vrf_lane 4 --summary $(1)/readback/gds.txt

$(READBACK)/model.txt: $(HANDOFF)/lib/vrf_top_ss.lib $(HANDOFF)/lef/vrf_top.lef $(HANDOFF_READBACK_SDC) flow/handoff_readback.tcl
	@echo handoff readback model
	@mkdir -p $(@D)
	@$(call readback_env,$(HANDOFF)) READBACK=model $(call run_pnr,flow/handoff_readback.tcl,$(READBACK)/model.log)

$(READBACK)/flat.txt: $(READBACK)/model.txt $(HANDOFF)/netlist/vrf_top_flat.v $(HANDOFF)/spef/read_parasitics.tcl \
  $(HANDOFF)/spef/vrf_top_ss.spef $(HANDOFF)/spef/vrf_lane_ss.spef $(HANDOFF_READBACK_SDC)
	@echo handoff readback flat
	@$(call readback_env,$(HANDOFF)) READBACK=flat SIGNOFF_SPEF=$(HANDOFF_SIGNOFF_SPEF) \
	  $(call run_pnr,flow/handoff_readback.tcl,$(READBACK)/flat.log)

$(READBACK)/gds.txt: $(HANDOFF)/gds/vrf_top.gds $(HANDOFF)/gds/vrf_lane.gds $(HANDOFF)/lef/vrf_top.lef \
  $(HANDOFF)/lef/vrf_lane.lef flow/gds_readback.py
	@echo handoff readback gds
	@mkdir -p $(@D)
	@$(call gds_readback,$(HANDOFF)) > $(READBACK)/gds.log 2>&1 || { cat $(READBACK)/gds.log; exit 1; }

$(READBACK)/summary.txt: $(READBACK)/model.txt $(READBACK)/flat.txt $(READBACK)/gds.txt \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/lib/vrf_top_%.lib)
	@for part in model flat gds; do echo "== $$part"; cat $(READBACK)/$$part.txt; echo; done > $@
	@echo "== insertion" >> $@
	@cat $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/vrf_top_%_insertion.txt) >> $@
	@cat $@

# each read-back check fails once on a bad input: case, command, expected message
# A case reads a copy of the hand-off folder made of links, with one view altered.
handoff_copy = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD) && cp -rs $(abspath $(HANDOFF)) $(HANDOFF_BAD)/$(1) && \
  rm -rf $(HANDOFF_BAD)/$(1)/readback && mkdir $(HANDOFF_BAD)/$(1)/readback $(if $(2),&& rm $(HANDOFF_BAD)/$(1)/$(2))

handoff_expect = if ( $(2) ) > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then echo "$(1): the read-back passed a bad input"; exit 1; \
  elif grep -q "$(3)" $(HANDOFF_BAD)/$(1)/check.log; then echo "$(1): failed as it should"; \
  else tail -5 $(HANDOFF_BAD)/$(1)/check.log; echo "$(1): failed for another reason"; exit 1; fi

handoff_session = $(call readback_env,$(HANDOFF_BAD)/$(1),$(3)) READBACK=$(2) \
  $(call run_pnr,flow/handoff_readback.tcl,$(HANDOFF_BAD)/$(1)/readback/$(2).log)

handoff-readback-bad: $(READBACK)/summary.txt
	@$(call handoff_copy,lef_pin,lef/vrf_top.lef)
	@awk '/^  PIN issue_valid$$/ { skip = 1 } !skip { print } /^  END issue_valid$$/ { skip = 0 }' \
	  $(HANDOFF)/lef/vrf_top.lef > $(HANDOFF_BAD)/lef_pin/lef/vrf_top.lef
	@$(call handoff_expect,lef_pin,$(call handoff_session,lef_pin,model),1 Liberty pins not in the LEF (first issue_valid))
	@$(call handoff_copy,cut_spef,spef/vrf_lane_ss.spef)
	@awk '/^\*D_NET/ && ++nets > 20000 { exit } { print }' $(HANDOFF)/spef/vrf_lane_ss.spef > $(HANDOFF_BAD)/cut_spef/spef/vrf_lane_ss.spef
	@$(call handoff_expect,cut_spef,$(call handoff_session,cut_spef,flat),drivers with loads have no parasitics)
	@$(call handoff_copy,open_port,)
	@grep -v 'store_data\[0\]' $(HANDOFF_READBACK_SDC) > $(HANDOFF_BAD)/open_port/open_port.sdc
	@$(call handoff_expect,open_port,$(call handoff_session,open_port,model,$(HANDOFF_BAD)/open_port/open_port.sdc),1 unconstrained endpoints)
	@$(call handoff_copy,gds_top,gds/vrf_lane.gds)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().name = "vrf_lane_renamed"; layout.write(sys.argv[2])' \
	  $(HANDOFF)/gds/vrf_lane.gds $(HANDOFF_BAD)/gds_top/gds/vrf_lane.gds
	@$(call handoff_expect,gds_top,$(call gds_readback,$(HANDOFF_BAD)/gds_top),top cells vrf_lane_renamed)
	@$(call handoff_copy,lef_size,lef/vrf_top.lef)
	@sed 's/^  SIZE .*/  SIZE 378.0 BY 291.06 ;/' $(HANDOFF)/lef/vrf_top.lef > $(HANDOFF_BAD)/lef_size/lef/vrf_top.lef
	@$(call handoff_expect,lef_size,$(call gds_readback,$(HANDOFF_BAD)/lef_size),against the LEF SIZE 378 BY 291.06)
