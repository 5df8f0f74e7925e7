r18 to r20: the top on the final lane, whole sign-off runs and the project's checks
===================================================================================

r18 took the top through clock tree, routing and the eco stage on the final
views of the r17 lane, with the short-reset fix in the RTL. The flow's SCAN_FREE
constraint had given ``scan_en`` a tenth of the cycle at both levels, which
left the top's buffers to the lanes no room (-24 ps on the four lanes' scan
enables, a path that sign-off's modes hold constant). The top's pin is now
taken at the clock edge, so the lanes' tenth covers those buffers.

==========================================  ===============  ===============
figure (flow, extracted)                    r15              r18
==========================================  ===============  ===============
setup at SS                                 +14.9 ps         +23.5 ps
hold at FF                                  +6.4 ps          +1.0 ps
core_clk at the lane pins (SS)              173.8 to 175.7   177.8 to 179.2
core_clk at the top's registers (SS)        411.3 to 433.5   434.8 to 464.8
global route overflow                       5                7
router violations                           0                0
cells without fill and taps                 54,121           54,430
==========================================  ===============  ===============

The eco stage found nothing to step down, and could not pad the worst hold
path (+1.0 ps, ``lane1_wb_parity[2]`` into ``u_lane1``), because the exec
ports reach the lane pins on nets that are dont_touch.

r19: whole sign-off runs
------------------------

The lane's run (``signoff run signoff/vrf_lane.toml --record``, 33 minutes on
4 cores, beside the top's run) ended in SIGNOFF PASS with 27 checks passed.

=========================  ==========================================================
check                      lane, r19
=========================  ==========================================================
slack                      setup +2.0 ps at SS (``upreq_reg[1]`` into ``up_bank_q[2]``),
                           hold +16.8 ps at SS and +4.3 ps at FF
clocks                     port-register skew 12.1 ps at SS (limit 45.5 ps)
ir                         VDD 0.716%, VSS 0.805% (limit 1.0%)
coverage                   100% of lines, 99.48% of branches (190 of 191)
mutants                    29 of 30, 18 of 20 in control logic
drc                        45 of 224 windows, no judged marker
=========================  ==========================================================

The top's first whole run (r19, stopped after 84 minutes so that r20 could
start) passed slack, clocks, ir, coverage, mutants and 17 other checks, and
failed four:

* structure: the reserved bits 63 to 48 of ``issue_cmd`` are read by nothing.
  They are now listed with their reason.
* lvs: the GDS merge took the lane's LEF path from the DEF's folder, found
  nothing, and left the three turned lanes at their DEF points without the
  outline offset. The merge now reads every LEF by its absolute path, and a
  run of lvs and structure alone then passed.
* gatesim: the lanes run as RTL at the top, and from a random start the down
  buffer's assertion fired on the first edge, before the reset reached the
  lane. The RTL assertions now wait for the internal reset.
* electrical: the 2,396 exec ports meet the lanes' pins with no buffer at the
  top. Each of those pins meets a port buffer inside the lane, which the check
  cannot see through the lane's abstract, so the item stands in
  ``signoff/pending`` as a tool row, with ``make check-port-buffers`` in its
  place (1,039 of 1,039 lane signal pins buffered).

drc, levels and record had not finished when the run was stopped.

The project's checks on the r19 netlists and parasitics
--------------------------------------------------------

All pass but flat timing (``make project-checks``, 2 minutes 42 seconds).

==================  =====================================================
check               result
==================  =====================================================
check-layout        13 rules pass: SLVT 10.1% lane, 12.8% top, 11.0%
                    block; lane utilization 57.0%; channels 10.008 um;
                    outline 1.30; every lane pin on the top's M4 tracks
scan-sim            lane 20 chains, top 112 chains, none failed
reset-sim           no control output unknown (12 at the lane, 28 at the top)
check-port-buffers  1,039 lane signal pins, each meets one buffer
flat-timing         flat setup +32.5 ps at SS, hold +1.6 ps at FF, clock
                    insertion 463.6 ps and spread 92.3 ps (core_clk);
                    4 budget splits miss
==================  =====================================================

Every check also failed on its bad input. Flat slack is positive in all four
sessions, and the misses are in how the slack divides between the levels at
the lane pins:

* the exec inputs ``wb_row[0]`` take 454.3 ps of their 445 ps at the top,
  9.3 ps over (the wire from the block port and the difference between the
  top's and the lane's mean clock arrival);
* 5 spine inputs leave the lane 1.1 ps under its 209 ps share (the lane alone
  reads +2.0 ps on the same path);
* 76 exec inputs leave the top 0.2 ps under its hold minimum at FF;
* 10 operand outputs leave the lane 1.0 ps under its hold share at FF.

These stand in ``signoff/pending`` under the key ``flat-timing``.

r20 and r21: whole runs on the frozen RTL
-----------------------------------------

With the assertion fix and the merge fix in, both levels were rebuilt by make
(the lane's DEF came out identical to r17's) and run whole, the lane with
``--record`` and the top beside it.

=========================  ===================================  ===================================
check                      lane, r20                            top, r20
=========================  ===================================  ===================================
verdict                    SIGNOFF PASS, 27 passed              FAIL: 27 passed, electrical open,
                                                                levels failed
slack                      setup +2.0 ps at SS, hold +4.3 ps    setup +41.2 ps at SS, hold +2.4 ps
                           at FF                                at FF (lanes by their views)
clocks                     port-register skew 12.1 ps at SS     port-register skew 8.2 ps at SS,
                                                                mean arrival 420 ps
ir                         VDD 0.716%, VSS 0.805% (limit 1.0%)  VDD 1.362%, VSS 1.088% (limit 2.0%)
coverage                   100% of lines, 99.48% of branches    99.92% of lines, 99.54% of branches
mutants                    29 of 30, 18 of 20 in control logic  28 of 30, 19 of 20 in control logic
drc, lvs                   pass (45 of 224 windows)             pass, 0 opens and 0 shorts of
                                                                59,357 nets
gatesim                    24 of 24                             24 of 24
time on the machine        44 minutes (4 cores)                 66 minutes (6 cores)
=========================  ===================================  ===================================

The top's levels check is judged when the run starts, and the lane's run,
started 20 seconds earlier, had emptied its folder by then, so the check
found no run of the lane on this GDS. r21 is the top's whole run again,
started after the lane's had passed. Every other result of the top is from
the same layout as r20.

The project's checks on the r20 netlists, parasitics and DEFs gave the same
results as on r19 (``runs/excerpts/r20_project_checks.txt``), since the
layouts are the same. Excerpts of both sign-off reports are in
``runs/excerpts/``.

Not judged by sign-off or by the project's checks: the lane's internal
paths at the top (the top is timed on the lane's Liberty, and flat timing
covers that), antennas (the kit has no antenna rules), and DRC outside the
45 windows that the deck sampled in the lane.

r21 and r22: the top after the lane
-----------------------------------

In r21 the levels check passed, and the top's power and IR then counted each
lane with the 53.5 mW of its own run: 230.3 mW in all, against 16.3 mW for
the top's own logic in r20. That current through the top's grid failed IR:

=================================  ===============  ===============
IR drop at the top                 VDD              VSS
=================================  ===============  ===============
r20, lanes' power not counted      1.362%           1.088%
r21, bumps as single points        3.634%           3.274%
r22, each bump over its 16 um pad  2.124%           2.206%
limit                              2.0%             2.0%
=================================  ===============  ===============

The drop peaks over the middle of the lanes (``u_lane3`` at 300, 220 um and
``u_lane2`` at 300, 70 um), 40 to 80 um from the nearest bump, so most of it
is in the M8 and M9 straps (1.6 um at a 21.6 um pitch) that carry the
lanes' current to the M7 straps. A bump contacts its strap over its pad, so
the source points now stand for each bump as five points over 16 um
(``flow/power_sources.py --bump-pad``), which took the drop from 3.6% to
2.2%. The rest needs wider M8 and M9 straps, which changes the top's layout
and needs a whole run of the top; it stands in ``signoff/pending``.

r21 also failed the record on ``power_mw``, because r20 had recorded the
top's power without the lanes. The figure was recorded again (``--only
levels,power --record``, 230.29 mW). r22 is sign-off's ir check alone on the
r21 layout with the new source points, and is no sign-off run.
