SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy
VIEWER := openroad

PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)

# synthesis: the script reads its inputs from the environment
run_synth = $(SYNTH) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# layout: one script, one session, one log
run_pnr = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# The hand-off parasitics come from the open extractor, which reads DEF only. The
# router's own extraction put 7 to 8% more capacitance on the same layouts than
# sign-off's, which the open one matches (run r29).
EXTRACTOR := openroad
run_extract = $(EXTRACTOR) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# pictures come from the open tools, which read DEF only
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1

# equivalence against the rtl, with scan held off: top, synthesized and placed netlists, synthesis stages, work folder, rtl
run_equiv = EQUIV_LIBS="$(call cell_libs,SS) $(MACRO_LIBS)" EQUIV_CLOCKS="core_clk ring_clk" \
  EQUIV_RESETS="core_rst_n ring_rst_n" EQUIV_BUDGET=600 THREADS=$(THREADS) \
  tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6)

# rtl against rtl for a change that keeps behaviour: top, work folder, golden, candidate, shared sources, clocks
run_equiv_rtl = EQUIV_LIBS="$(call cell_libs,SS) $(MACRO_LIBS)" EQUIV_CLOCKS="$(6)" EQUIV_BUDGET=600 THREADS=$(THREADS) \
  tools/equiv_rtl.sh $(1) $(2) $(3) $(4) $(5)

# simulation in four states: file list, top module, log, seed, plusargs
run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(4) --language 1800-2017 --timescale 1ns/1ps \
  --threads $(THREADS) $(5) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
