# ECO 1 on release 1.2's routed lane
.PHONY: eco-lane eco-lane-equiv eco-patch-bad

# release 1.2's final lane layout, run r39
ECO_START_SHA256 := e3dcfa0e00c1706fb08902b2cfb6a3e00f89fd76b88d0d2a0514824e40772248
ECO_LANE_RTL = $(addprefix $(ECO_SRC)/,$(vrf_lane_FILES))
ECO_LIBERTY = $(foreach lib,$(LIBS_SS),--liberty $(lib))
eco_lane_env = $(call stage_env,vrf_lane) $(corner_env) BUILD=$(ECO_LANE)

# the step's wall time, beside its log
eco_timed = start=$${EPOCHREALTIME/./}; $(2); \
  echo "$(1) $$(( ($${EPOCHREALTIME/./} - start) / 1000000 )) s" > $(ECO_LANE)/$(1).time

eco-lane: $(ECO_LANE)/final.gds $(ECO_LANE)/final/vrf_lane.lef $(ECO_LANE)/final/vrf_lane_ss.insertion \
  $(ECO_LANE)/final/vrf_lane_tt.insertion $(ECO_LANE)/final/vrf_lane_ff.insertion $(ECO_LANE)/eco_figures.txt \
  $(ECO_LANE)/equiv.ok

# the start is the release as signed off, checked before anything is read from it
$(ECO_LANE)/0_start.stamp: FORCE
	@mkdir -p $(ECO_LANE)
	@echo "$(ECO_START_SHA256)  $(LANE)/final.def" | sha256sum --check --status || \
	  { echo "$(LANE)/final.def is not release 1.2's final layout (run r39)"; exit 1; }
	@$(stamp) $(LANE)/final.def $(LANE)/11_eco.odb $(LANE)/1_synth.v

$(ECO_LANE)/start.odb: $(ECO_LANE)/0_start.stamp
	@cp $(LANE)/11_eco.odb $@

$(ECO_LANE)/routed.v: $(ECO_LANE)/start.odb flow/equiv_netlist.tcl
	@echo $(ECO_NAME) vrf_lane $(notdir $@)
	@$(eco_lane_env) SOURCE=$< NETLIST=$@ $(call run_pnr,flow/equiv_netlist.tcl,$(ECO_LANE)/routed.log)

# patch: changed registers by simulation, their cones from the ECO's netlist down to nets of the layout
$(ECO_LANE)/1_patch.stamp: FORCE
	@$(stamp) flow/eco_patch.py flow/scan_chains.py tb/gate/cell_models.py

eco_patch = python3 flow/eco_patch.py --release $(1) --eco $(2) --routed $(3) --def $(LANE)/final.def \
  $(ECO_LIBERTY) --top vrf_lane --prefix $(ECO_NAME)

$(ECO_LANE)/eco_patch.txt: $(ECO_LANE)/1_patch.stamp $(ECO_LANE)/routed.v $(ECO_LANE)/1_synth.v $(ECO_LANE)/0_start.stamp
	@echo $(ECO_NAME) vrf_lane $(notdir $@)
	@$(call eco_timed,1_patch,$(call eco_patch,$(LANE)/1_synth.v,$(ECO_LANE)/1_synth.v,$(ECO_LANE)/routed.v) \
	  --out $@.tmp --report $(ECO_LANE)/eco_patch.rpt --patched $(ECO_LANE)/patched.v \
	  --reference $(ECO_LANE)/reference.v > $(ECO_LANE)/eco_patch.log 2>&1 || { cat $(ECO_LANE)/eco_patch.log; exit 1; })
	@grep -v '^  ' $(ECO_LANE)/eco_patch.log
	@mv $@.tmp $@

# the routed netlist with the patch equals the ECO's netlist, which equals the ECO's rtl
$(ECO_LANE)/eco_patch.ok: $(ECO_LANE)/eco_patch.txt
	@echo $(ECO_NAME) vrf_lane patch equivalence
	@$(call eco_timed,1_patch_equiv,$(call run_equiv,vrf_lane,$(ECO_LANE)/reference.v,$(ECO_LANE)/patched.v,\
	  $(ECO_LANE)/1_synth.stages,$(ECO_LANE)/patch_equiv,$(ECO_LANE_RTL)) > $(ECO_LANE)/patch_equiv.log 2>&1 || \
	  { tail -20 $(ECO_LANE)/patch_equiv.log; exit 1; })
	@touch $@

# each check fails on a bad input: a routed netlist without one gate, an ECO that changes nothing
ECO_BAD = $(ECO_LANE)/bad
eco_expect_failure = if $(2) > $(ECO_BAD)/$(1).log 2>&1; then echo "$(1): the patch passed a bad input"; exit 1; \
  elif grep -q "$(3)" $(ECO_BAD)/$(1).log; then echo "$(1): failed as it should: $$(grep -m1 "$(3)" $(ECO_BAD)/$(1).log)"; \
  else tail -5 $(ECO_BAD)/$(1).log; echo "$(1): failed for another reason"; exit 1; fi

eco-patch-bad: $(ECO_LANE)/routed.v $(ECO_LANE)/1_synth.v
	@mkdir -p $(ECO_BAD)
	@awk '!done && /^ *AND2x2_ASAP7_75t_L / {skip = 1} skip {if (/;/) {skip = 0; done = 1}; next} {print}' \
	  $(ECO_LANE)/routed.v > $(ECO_BAD)/routed_gate_removed.v
	@! cmp -s $(ECO_LANE)/routed.v $(ECO_BAD)/routed_gate_removed.v || { echo "no gate was removed"; exit 1; }
	@$(call eco_expect_failure,gate_removed,$(call eco_patch,$(LANE)/1_synth.v,$(ECO_LANE)/1_synth.v,$(ECO_BAD)/routed_gate_removed.v) --out $(ECO_BAD)/gate_removed.txt --report $(ECO_BAD)/gate_removed.rpt,the routed netlist is not the release's)
	@$(call eco_expect_failure,no_change,$(call eco_patch,$(LANE)/1_synth.v,$(LANE)/1_synth.v,$(ECO_LANE)/routed.v) --out $(ECO_BAD)/no_change.txt --report $(ECO_BAD)/no_change.rpt,the ECO changes no register)

# functional ECO on the routed layout: new cells, scan, clock leaves, incremental route, fill
$(ECO_LANE)/10_final.stamp: FORCE
	@$(stamp) flow/eco_lane.tcl flow/read.tcl flow/corners.tcl flow/stage_report.tcl $(LIBS_FF) $(vrf_lane_SETTINGS)

$(ECO_LANE)/10_final.odb: $(ECO_LANE)/10_final.stamp $(ECO_LANE)/start.odb $(ECO_LANE)/eco_patch.ok
	@echo $(ECO_NAME) vrf_lane $(notdir $@)
	@$(call eco_timed,10_final,$(eco_lane_env) START=$(ECO_LANE)/start.odb PATCH=$(ECO_LANE)/eco_patch.txt \
	  $(call pnr_stage,flow/eco_lane.tcl,$(ECO_LANE)/10_final.log))
	@cat $(ECO_LANE)/eco_lane.summary

# the release's eco stage, unchanged
$(ECO_LANE)/11_eco.stamp: FORCE
	@$(stamp) flow/eco.tcl flow/eco_unlock.tcl

$(ECO_LANE)/final.def: $(ECO_LANE)/11_eco.stamp $(ECO_LANE)/10_final.odb
	@echo $(ECO_NAME) vrf_lane $(notdir $@)
	@$(call eco_timed,11_eco,$(eco_lane_env) $(call pnr_stage,flow/eco.tcl,$(ECO_LANE)/11_eco.log))
	@$(eco_lane_env) $(call run_pnr,flow/eco_unlock.tcl,$(ECO_LANE)/11_eco_unlock.log)
	@grep "^eco: .* back to PLACED" $(ECO_LANE)/11_eco_unlock.log

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/gds.py
	@echo $(ECO_NAME) vrf_lane $(notdir $@)
	@$(call eco_timed,gds,$(PYTHON_EXE) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(ECO_LANE)/final_gds.log 2>&1 || { tail -20 $(ECO_LANE)/final_gds.log; exit 1; })

# final lane views, one corner a session
$(ECO_LANE)/final/vrf_lane.lef: $(ECO_LANE)/final.def flow/lane_final_views.tcl
	@echo $(ECO_NAME) vrf_lane final/$(notdir $@)
	@mkdir -p $(@D)
	@$(call eco_timed,views_lef,$(call stage_env,vrf_lane) BUILD=$(ECO_LANE) VIEW=lef \
	  $(call run_pnr,flow/lane_final_views.tcl,$(ECO_LANE)/final_views_lef.log))

$(ECO_LANE)/final/vrf_lane_%.lib: $(ECO_LANE)/final.def flow/lane_final_views.tcl
	@echo $(ECO_NAME) vrf_lane final/$(notdir $@)
	@mkdir -p $(@D)
	@$(call eco_timed,views_$*,$(call stage_env,vrf_lane) BUILD=$(ECO_LANE) VIEW=lib CORNER=$* TIMING_VIEW=1 \
	  LIBS="$(call cell_libs,$(shell echo $* | tr a-z A-Z)) $(MACRO_LIBS)" \
	  $(call run_pnr,flow/lane_final_views.tcl,$(ECO_LANE)/final_views_$*.log))

$(ECO_LANE)/final/vrf_lane_%.insertion: $(ECO_LANE)/final/vrf_lane_%.lib
	@test -f $@ || { echo "$@ was not written with its view"; exit 1; }

# what the ECO changed against the release's layout, no start cell moved, each figure under its ceiling
$(ECO_LANE)/eco_figures.txt: $(ECO_LANE)/final.def flow/eco_compare.py
	@python3 flow/eco_compare.py --start $(LANE)/final.def --final $< --patch $(ECO_LANE)/eco_patch.txt \
	  --stage-summary $(ECO_LANE)/eco_lane.summary --out $@

# the final layout's netlist against the ECO's netlist and rtl
$(ECO_LANE)/equiv.v: $(ECO_LANE)/final.def flow/equiv_netlist.tcl
	@echo $(ECO_NAME) vrf_lane $(notdir $@)
	@$(call stage_env,vrf_lane) BUILD=$(ECO_LANE) SOURCE=$(ECO_LANE)/11_eco.odb NETLIST=$@ \
	  $(call run_pnr,flow/equiv_netlist.tcl,$(ECO_LANE)/equiv_netlist.log)

$(ECO_LANE)/equiv.ok: $(ECO_LANE)/equiv.v $(ECO_LANE)/eco_patch.ok
	@echo $(ECO_NAME) vrf_lane equivalence
	@$(call eco_timed,equiv,$(call run_equiv,vrf_lane,$(ECO_LANE)/reference.v,$(ECO_LANE)/equiv.v,\
	  $(ECO_LANE)/1_synth.stages,$(ECO_LANE)/equiv,$(ECO_LANE_RTL)) > $(ECO_LANE)/equiv.log 2>&1 || \
	  { tail -20 $(ECO_LANE)/equiv.log; exit 1; })
	@touch $@

eco-lane-equiv: $(ECO_LANE)/equiv.ok
