# flat timing across both levels, one session for each corner and mode
FLAT := $(BUILD_ROOT)/flow/flat
FLAT_LANE_RUN ?= $(BUILD_ROOT)/signoff/vrf_lane
FLAT_TOP_RUN ?= $(BUILD_ROOT)/signoff/vrf_top
FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift

.PHONY: flat-timing flat-timing-bad

flat_inputs = $(FLAT_LANE_RUN)/layout/final.v $(FLAT_TOP_RUN)/layout/final.v \
  $(FLAT_LANE_RUN)/parasitics/$(1).spef $(FLAT_TOP_RUN)/parasitics/$(1).spef \
  constraints/vrf_top.$(2).sdc constraints/vrf_lane.$(2).sdc flow/flat_timing.tcl

# corner, mode, output prefix
flat_env = CORNER=$(1) MODE=$(2) FLAT_OUT=$(3) LIBS="$(call cell_libs,$(1)) $(MACRO_LIBS)" \
  LANE_NETLIST=$(FLAT_LANE_RUN)/layout/final.v TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v \
  LANE_SPEF=$(FLAT_LANE_RUN)/parasitics/$(1).spef TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(1).spef \
  SDC=constraints/vrf_top.$(2).sdc LANE_SDC=constraints/vrf_lane.$(2).sdc

define flat_session
$(FLAT)/$(1)_$(2).raw: $(call flat_inputs,$(1),$(2))
	@echo flat timing $(1) $(2)
	@mkdir -p $(FLAT)
	@$(call flat_env,$(1),$(2),$(FLAT)/$(1)_$(2)) $$(call run_pnr,flow/flat_timing.tcl,$(FLAT)/$(1)_$(2).log)
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

flat-timing: $(FLAT_SESSIONS:%=$(FLAT)/%.raw) flow/flat_check.py
	@python3 flow/flat_check.py $(FLAT_SESSIONS:%=$(FLAT)/%.raw) --summary $(FLAT)/summary.txt

# each judgement fails once on a bad input: case, command, message
FLAT_BAD := $(FLAT)/bad
flat_expect = if $(2) > $(FLAT_BAD)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; \
  elif grep -q "$(3)" $(FLAT_BAD)/$(1).log; then echo "$(1): failed as it should"; \
  else tail -5 $(FLAT_BAD)/$(1).log; echo "$(1): failed for another reason"; exit 1; fi

flat_bad_session = $(call flat_env,SS,func,$(FLAT_BAD)/$(1)) $(2) $(call run_pnr,flow/flat_timing.tcl,$(FLAT_BAD)/$(1).session.log) && \
  python3 flow/flat_check.py $(FLAT_BAD)/$(1).raw --summary $(FLAT_BAD)/$(1).txt

flat-timing-bad: $(FLAT)/SS_func.raw $(call flat_inputs,SS,func) flow/flat_check.py
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@$(call flat_expect,tight_spine,$(call flat_bad_session,tight_spine,LANE_SDC_EXTRA=tests/cases/flat_tight_spine.sdc),in core_clk 100: the top.s part is over the budget)
	@$(call flat_expect,late_clock,$(call flat_bad_session,late_clock,SDC_EXTRA=tests/cases/flat_late_clock.sdc),core_clk: latest arrival above 595 ps)
	@sed '/^section sinks/q' $(FLAT)/SS_func.raw > $(FLAT_BAD)/cut.raw
	@$(call flat_expect,cut,python3 flow/flat_check.py $(FLAT_BAD)/cut.raw --summary $(FLAT_BAD)/cut.txt,sections missing: ports)
	@sed '/^section ports/a port u_lane0' $(FLAT)/SS_func.raw > $(FLAT_BAD)/garbled.raw
	@$(call flat_expect,garbled,python3 flow/flat_check.py $(FLAT_BAD)/garbled.raw --summary $(FLAT_BAD)/garbled.txt,unread line: port u_lane0$$)
