Runs
====

Each row is one run of the flow or of a check. Slack is at SS (0.63 V,
100 C) with 5% derates and 27 ps setup uncertainty, with ideal clocks and
placement parasitics, so it is an estimate until the clock tree and routing
exist. Rows r12, r13, r17 and r19 are from sign-off's own timing on extracted
parasitics, r15 and r18 from the flow's timing on extracted parasitics of the
routed top. Row r29 gives flat timing at SS of the hand-off netlists on the
hand-off parasitics, then on sign-off's. The GP overflow column holds the global route's
overflow for r14 and r15. The SRAMs have a typical view only, derated 10%, so every figure that
rests on them is an estimate too. Hold, routing overflow and DRC are not
measured before the clock tree and routing, and the table says so.

=====  ===========================  ================  ========  =======  ========  ===========  =====  ==============
run    design                       stage reached     WNS (ps)  TNS      hold      GP overflow  DRC    cell area
=====  ===========================  ================  ========  =======  ========  ===========  =====  ==============
r01    lane, staging depth 2        detailed place    +6.5      0        not run   0.098        n/a    19,815 cells
r02    lane, depths 1 to 4          synthesis         n/a       n/a      n/a       n/a          n/a    16,680 to 18,677
r03    top, first                   global place      not run   not run  not run   0.099        n/a    47,786 own cells
r04    lane equivalence, one job    equivalence       n/a       n/a      n/a       n/a          n/a    inconclusive
r05    lane, depth 4                detailed place    +33.2     0        not run   0.099        n/a    21,184 cells,
                                                                                                       10,845 um2
r06    top, 32 own chains           detailed place    -22.3     -95.1    not run   0.0995       n/a    41,817 cells,
                                                                                                       91,894 um2 with
                                                                                                       the lanes
r07    lane equivalence, two jobs   equivalence       n/a       n/a      n/a       n/a          n/a    proved, 10 s
r08    testbench on the RTL         simulation        n/a       n/a      n/a       n/a          n/a    7 of 10 runs pass
r09    lane, reset and test budget  detailed place    +41.5     0        not run   0.0984       n/a    21,232 cells
       split
r09    top, same constraints        detailed place    +33.6     0        not run   0.0996       n/a    41,837 cells
r10    testbench, bench aligned     simulation        n/a       n/a      n/a       n/a          n/a    10 of 10 runs pass
r11    mutants and coverage         sign-off checks   n/a       n/a      n/a       n/a          n/a    see record
r12    lane, first routed           GDS, sign-off     -20.3     -386     +1.2 FF   0.25 adj.    0      27,566 cells
                                    slack                                                              after GR repair
r13    lane, port buffers, margin   GDS, sign-off     -14.3     -961     +1.2 FF   0.25 adj.    0      28,214 cells,
                                    slack                                                              57%
r14    top, exec ports buffered     global route      n/a       n/a      n/a       265,204      n/a    stopped
r15    top, exec ports direct       GDS               +14.9     0        +6.4 FF   5            0      54,121 cells
r16    lane, 600 ps down budget,    detailed route    n/a       n/a      n/a       2,793        134    stopped
       placed with -skip_io
r17    lane, timing-driven          GDS, eco,         +2.0      0        +4.3 FF   121          0      28,312 cells,
       placement, eco stage         sign-off                                                           57.0%
r18    top, on r17's views, short   GDS, eco          +23.5     0        +1.0 FF   7            0      54,430 cells
       reset fix
r19    both levels, whole sign-off  sign-off, flat    +2.0      0        +4.3 FF   as r17, r18  0      lane PASS, top
       runs, project checks         timing                                                             see record
r20    both levels, RTL frozen,     sign-off, flat    +2.0      0        +4.3 FF   as r17, r18  0      lane PASS,
       whole runs; the top below    timing            +41.2     0        +2.4 FF                         top FAIL (levels)
r21    top, whole run after the     sign-off          +41.2     0        +2.4 FF   as r18       0      FAIL: IR 3.63%
       lane's passed
r22    top, IR alone, bumps over    sign-off ir       n/a       n/a      n/a       as r18       n/a    2.21%, limit 2.0%
       16 um pads
r23    top, M8 and M9 at 2.0 um     sign-off ir       n/a       n/a      n/a       n/a          n/a    1.28% VDD,
       and 10.8 um                                                                                     1.43% VSS
r24    both levels, hold repaired   GDS, eco,         +10.6     0        +5.8 FF   n/a          0      26,193 cells
       on the extracted layout      sign-off slack    +43.3     0        +2.5 FF                         49,912 top
r25    both levels, budget table    GDS, sign-off     +19.7     0        +5.5 FF   n/a          0      26,552 cells,
       fixes, top tree on the       slack, flat       +53.9     0        +2.7 FF                         50,358 top
       lanes' mean                  timing
r26    both levels, one make        whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       signoff from a clean         flat timing,      +57.0     0        +3.9 FF                         top OPEN
       checkout                     project checks
r27    both levels, lane views      whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       from the eco database        flat timing       +61.6     0        +3.6 FF                         top OPEN
r28    release 1.0, make signoff    whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       and make handoff from a      flat timing,      +61.6     0        +3.6 FF                         top OPEN
       clean checkout               hand-off views
r29    both levels, hand-off SPEF   extraction, flat  +42.8     0        +14.0 SS  n/a          n/a    7.0% and 8.2%
       against sign-off's           timing            +51.3     0        +12.9 SS                      more C than
       extraction                                                                                      sign-off
r30    slot schedule model, 1.0     model             n/a       n/a      n/a       n/a          n/a    36 against 39
       and 1.1 rules, pairs and                                                                        behind a gather
       triples
r31    top on the release 1.1       GDS, eco,         +56.0     0        +2.6 FF   n/a          0      38,629 synthesized,
       RTL, lane's views            sign-off but                                                       52,054 routed
                                    lock and mutants
r32    release 1.1, make signoff    whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       and make handoff from a      flat timing,      +56.0     0        +2.6 FF                         top OPEN
       clean checkout               hand-off views
r33    testbench, permute latency   simulation        n/a       n/a      n/a       n/a          n/a    12 of 12 runs
       over every destination row                                                                      pass, latency
                                                                                                       11 against 10
r34    slot schedule model, 1.2     model             n/a       n/a      n/a       n/a          n/a    rows within 10,
       rules, pairs and triples                                                                        35 behind a
                                                                                                       gather
r35    top on the release 1.2       GDS, eco,         +37.4     0        +2.5 FF   n/a          0      39,522 synthesized,
       RTL, lane's views            sign-off slack                                                     52,269 routed
r36    release 1.2 RTL, make        whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       signoff from a clean         flat timing,      +37.4     0        +2.5 FF                         top OPEN; a top
       checkout                     project checks                                                     mutant survives
r37    release 1.2, make signoff    whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       and make handoff from a      flat timing,      +37.4     0        +2.5 FF                         top OPEN
       clean checkout               hand-off views
r38    release 1.2 with the         whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       sequencer's later source     flat timing,      +47.0     0        +4.1 FF                         top OPEN; cell
       choice and lane budgets      hand-off views                                                     classes failed
r39    release 1.2, make signoff    whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       and make handoff from a      flat timing,      +47.0     0        +4.1 FF                         top OPEN
       clean checkout               hand-off views
r40    release 1.2 rebuilt, make    whole sign-off,   +2.5      0        +4.8 FF   n/a          0      lane PASS,
       signoff from a clean         flat timing       +47.0     0        +4.1 FF                         top OPEN; DEFs
       checkout of 206bc15                                                                            equal to r39's
r41    ECO 1, make eco on r39's     ECO sign-off      +6.5      0        +4.8 FF   n/a          0      lane ECO PASS;
       release databases                              +47.0     0        +4.1 FF                         top ECO cut off
                                                                                                       by a shutdown
r42    release 1.3, make signoff    whole sign-off    not kept  n/a      not kept  n/a          n/a    lane PASS, top
       and make eco from a clean                                                                       OPEN; make eco
       checkout                                                                                        cut off by a
                                                                                                       shutdown
r43    release 1.3, make signoff,   whole sign-off,   +6.5      0        +4.8 FF   n/a          0      lane ECO PASS,
       make eco and make            ECO sign-off,     +47.0     0        +4.1 FF                         top ECO OPEN;
       eco-handoff from a clean     hand-off views                                                     hand-off not
       checkout of c36224e                                                                             valid
r44    releases 1.3 and 1.4: the    ECO sign-off,     +6.5      0        +4.8 FF   n/a          0      lane ECO PASS,
       ECO lane, the ECO 2 top      hand-off views    +28.1     0        +4.2 FF                         ECO 2 top OPEN;
       laid out again, make                                                                            both hand-offs
       eco2 and both hand-offs                                                                         valid
r45    release 1.5: the ECO lane,   ECO sign-off,     +6.5      0        +4.8 FF   n/a          0      lane ECO PASS,
       the ECO 3 top laid out       hand-off views    +28.6     0        +4.3 FF                         ECO 3 top OPEN;
       again, make eco3 and its                                                                        hand-off valid
       hand-off
=====  ===========================  ================  ========  =======  ========  ===========  =====  ==============

Records of the runs that decided something:

* ``r02_staging_depth.rst``: the staging depth
* ``r03_top_scan.rst``: the top's scan ports
* ``r04_equivalence.rst``: the equivalence job
* ``r06_top_placement.rst``: the top's first timing
* ``r08_bench.rst``: the first testbench results on the RTL
* ``r09_budget_split.rst``: the reset and test-input budgets between the levels
* ``r10_bench_aligned.rst``: the testbench against the updated specification,
  mutants and coverage (r10, r11)
* ``r12_lane_routed.rst``: the lane's first clock tree, routing and sign-off
  timing (r12, r13)
* ``r14_top_routed.rst``: the top's first clock tree and routing (r14, r15)
* ``r16_lane_closure.rst``: the lane's setup closure, placement and eco stage
  (r16, r17)
* ``r18_signoff.rst``: the top on the final lane views, the whole sign-off
  runs of both levels and the project's checks (r18 to r21), with excerpts
  of the reports in ``excerpts/``
* ``r23_top_grid.rst``: the top's M8 and M9 straps sized from its current,
  and the port-buffer item run again
* ``r24_hold_repair.rst``: hold repair on the extracted layout, and the cells
  of each level by class
* ``r25_flat_budgets.rst``: the budget splits of flat timing and the top's
  clock tree against the lanes' mean
* ``r26_closing.rst``: the closing whole runs of both levels from one
  ``make signoff``, with excerpts in ``excerpts/r26_*.txt``
* ``r28_release.rst``: the lane's views from the eco database (r27) and
  release 1.0 with its hand-off views (r28), with excerpts in
  ``excerpts/r28_*.txt``
* ``r29_parasitics.rst``: the hand-off parasitics against sign-off's
  extraction, with flat timing on each
* ``r30_schedule.rst``: the permute slot schedule of release 1.1 worked
  cycle by cycle in the model, every pair and the triples
* ``r32_release.rst``: the top on the release 1.1 RTL (r31) and release 1.1
  with its hand-off views (r32), with excerpts in ``excerpts/r32_*.txt``
* ``r33_latency_figure.rst``: the permute latency figure taken over every
  destination row from the macros' own accesses, on the release 1.1 RTL
* ``r34_schedule.rst``: the release 1.2 schedule in the model, rows on an
  idle block, every pair and the triples
* ``r35_top_closure.rst``: the top on the release 1.2 RTL, with the setup
  slack of each compress stage
* ``r37_release.rst``: release 1.2's first sign-off run (r36) and the
  release run with its hand-off views (r37), with excerpts in
  ``excerpts/r37_*.txt``
* ``r39_release.rst``: release 1.2 after the flat budget split of r37: the
  sequencer's later source choice, the lane input budgets in the top's
  repair (r38) and the release run with its hand-off views (r39), with
  excerpts in ``excerpts/r39_*.txt``
* ``r43_eco1.rst``: ECO 1 on release 1.2's routed lane: the rebuild of
  release 1.2 (r40), the ECO's first sign-off (r41), a release run cut off
  by a machine shutdown (r42) and release 1.3 with its hand-off views (r43),
  with excerpts in ``excerpts/r43_*.txt``
* ``r44_eco2.rst``: ECO 2 with the top laid out again (release 1.4), release
  1.3's sign-off and hand-off again, and the static IR drop at SS, with
  excerpts in ``excerpts/r44_*.txt``
* ``r45_eco3.rst``: ECO 3, the bank rule kept to beats 8 to 23, with the top
  laid out again (release 1.5), with excerpts in ``excerpts/r45_*.txt``
