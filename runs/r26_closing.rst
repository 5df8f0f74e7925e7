r26: the closing whole runs from one make signoff
=================================================

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit aefbdf2 with an empty build folder: both levels from the
RTL to GDS, sign-off on the lane and then on the top, then the project's
checks, in 77 minutes 35 seconds. It holds every change since r20: the second
compress mask buffer, hold repair on the extracted layout (r24), the budget
table fixes and the top's tree on the lanes' mean (r25), the top's grid
(r23), the reset bound split 700 to 209 ps and the fast-flavour step of the
eco stage. Excerpts of the reports are in ``excerpts/r26_*.txt``.

Verdicts
--------

The lane ends in SIGNOFF PASS with 28 checks passed, the outline goal among
them. The top ends in SIGNOFF OPEN with 27 checks passed and two open items,
both in ``signoff/pending``: the port-buffer tool row (2,400 exec ports meet
the lanes' pins, whose buffers lie inside the lane's abstract) and the goal
``bench_permute_register_cycles`` (39 cycles against 32, behind a gather).
All 16 project checks pass, flat timing with no failure.

=================================  ====================  ====================
figure                             r20 and r21           r26
=================================  ====================  ====================
lane verdict                       PASS, 27 checks       PASS, 28 checks
top verdict                        FAIL (ir, record)     OPEN (electrical,
                                                         goals)
lane setup SS, hold FF             +2.0, +4.3 ps         +2.5, +4.8 ps
top setup SS, hold FF              +41.2, +2.4 ps        +57.0, +3.9 ps
IR drop lane, VDD and VSS          0.72%, 0.81%          0.72%, 0.80%
IR drop top, VDD and VSS           3.63%, 3.27% (r21)    1.28%, 1.42%
IR drop, both levels               n/a                   2.00%, 2.22%
flat setup SS, hold FF             +32.5, +1.6 ps        +49.6, +3.9 ps
budget-table failures              95 of 4 kinds         0
core_clk insertion, skew (flat)    463.6 ps, 92.3 ps     431.1 ps, 92.2 ps
top's registers, lanes (flat)      371 to 464 ps         346 to 423 ps,
                                                         339 to 431 ps
ring_clk insertion, skew (flat)    242.8 ps, 38.8 ps     247.1 ps, 43.3 ps
coverage lane, lines and branches  100%, 99.48%          100%, 100%
coverage top, lines and branches   99.92%, 99.54%        100%, 100%
mutants lane, all and control      29/30, 18/20          29/30, 18/20
mutants top, all and control       28/30, 19/20          29/30, 19/20
permute register cycles            32 (slides only)      39 (every pair)
permute latency                    9                     9
synthesized cells, lane and top    19,719, 38,874        19,719, 40,603
placed cells, lane and top         21,232 (r09), n/a     21,442, 43,835
routed cells, lane and top         28,312, 54,430        26,959, 52,871
hold cells, lane and top           5,249, 7,240          3,731, 3,693
routed cells, block                167,678               160,707
longest scan chain                 298                   331
=================================  ====================  ====================

Flat timing's skew is derated (SS, 5% early and late). The top's registers now
lie inside the lanes' spread, so the block's skew is a lane's own spread
(89.6 ps derated) plus the spread of the lane clock pins. That lane spread
rose from 83.7 ps in r25, since the lane's layout changed with the reset
bound. Nominal insertion and skew were measured on r25 (386.6 to 430.9 ps,
44.3 ps), not on r26.

The new reset split
-------------------

The integrated layouts before r26 failed one budget split in flat timing: the
top's part of ``core_rst_n`` reached 166.5 ps at ``u_lane1`` against the
159 ps that a lane share of 750 ps left it. The top's buffered wire from its
south-end pin to the north lanes took 137 to 171 ps in r20 to r25, while the
lane's own reset tree takes about 100 ps, so the lane's share is now 700 ps
and the top's 209 ps (doc/integration.rst). In r26 the top's part is at most
141.8 ps and the lane's 83.7 ps. A first try bounded the top's part with a
``set_max_delay`` to the lane pins, which also counts the lane view's own
check at the pin (-127 ps), and was dropped.

That lane layout came out 1.6 ps short of setup at sign-off, on a spine input
(``upreq_row[0]`` into ``up_bank_q[0]``) whose decode is fast flavour already
and whose register is clocked 52 ps before the lane's mean with derates. The
eco stage now gives the cells left on a short path the fast flavour of their
own footprint, the capturing register last, each kept only while its output
keeps the fast corner's hold. Three cells changed (two port buffers and
``up_bank_q[0]``), and sign-off read +2.5 ps.

What was not checked
--------------------

DRC ran on sign-off's sample of windows (lane 45 of 224, top 228 of 1,140).
The kit has no antenna rules. Mutant survivors: at the top ``rot_valid[47]``
stuck at 1 (a formal proof against the unmutated crossbar did not converge)
and lane 1's writeback wait held at 0; at the lane a clock gate's inverted
clock (entry 2 of port 2's staging), ``older_q`` stuck at 0 and the writeback
wait. The sign-off bench takes its figures from the RTL with the SRAMs'
typical-only timing views, so every figure that rests on them is an estimate.
