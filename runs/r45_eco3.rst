r45: ECO 3, release 1.5
=======================

ECO 2's bank rule kept the mask fetch of a waiting compress out of the two
banks that a running compress reads beside each free cycle, from beat 2 to
beat 31 of the running slot. That held mask rows where no down-bus row was at
risk: a compress accepted 21 or more cycles into the slot started up to 3
cycles after ``S + 32``, and the writer of the mask register of a compress
queued right behind one was released up to 8 cycles later than in release
1.3. The plan's derivation (section Up bus and down bus) now shows that a
mask read beside a data row of its bank can lose a row only at beats 8 to 23,
because three rows due at consecutive edges of a lane end by ``S + 24``.
ECO 3 sets the sequencer's ``beside_q`` only for ``cur_t`` 7 to 22, and the
top is laid out again on ECO 1's lane by the release's own flow, as for
ECO 2.

A first trial of the window at beats 8 to 24 was laid out at ``3bce917``
(flow setup +31.6 ps, hold +4.2 ps). The derivation then showed that beat 24
needs no rule, and the top was laid out again at ``ca73e20``; only that
layout was signed off.

Runs
----

Run r45 began with an empty build folder on a clean checkout of commit
``21bb0ab`` (release 1.4's documents), and the folder was moved to later
commits as the ECO's files landed. Every stage is redone when the content of
its inputs changes.

===================================================  ===========  ==============  ======
step                                                 commit       UTC             time
===================================================  ===========  ==============  ======
``make -j2 finish top-finish THREADS=4``             ``21bb0ab``  04:31 to 04:46  15 min
``make eco-layout THREADS=4``                        ``21bb0ab``  04:46 to 04:48  2 min
``make eco-signoff-lane THREADS=4 SIGNOFF_JOBS=12``  ``21bb0ab``  04:48 to 05:33  45 min
``make eco3-top THREADS=4``                          ``ca73e20``  05:10 to 05:27  17 min
``make eco3-signoff-top THREADS=4 SIGNOFF_JOBS=10``  ``ab2e340``  05:53 to 07:04  71 min
``make eco3-project-checks THREADS=4``               ``5a76e6a``  07:04 to 07:20  16 min
``make eco3-handoff THREADS=4``                      ``5a76e6a``  07:20 to 07:29  10 min
ECO 3 top's verdict run (below)                      ``5a76e6a``  07:05 to 08:19  75 min
===================================================  ===========  ==============  ======

Both sign-offs ran with ``--record``. The release's final DEFs have run
r39's digests (lane ``e3dcfa0e...``, top ``f58fc124...``), and the ECO lane
(``d7f7a68c...``) gives r44's figures, so releases 1.2 to 1.4 were not signed
off again.

The first sign-off of the ECO 3 top ended in SIGNOFF FAIL on its faults: two
of the three planted faults passed the bench. Its bench had run ECO 2's
testbench, because the patched sources had been applied for the layout,
before ECO 3's testbench landed, and the sign-off target did not apply them
again (its random run took 23,588 cycles, ECO 2's figure, against 91,756 with
ECO 3's cases). Commit ``2f0de61`` makes every ECO sign-off target depend on
the patched sources. The sources were applied again at ``5a76e6a`` by the
project's checks, and the verdict was run on the same layout into its own
folder (``signoff run signoff/vrf_top_eco3.toml -j 10 --record --out
build/signoff/vrf_top_eco3_verdict``). The project's checks and the hand-off
read the netlists and parasitics of the first run, which come from the same
layout and do not depend on the testbench.

ECO 3 top layout
----------------

The top's synthesis gave 39,836 cells and 10,705 flops (ECO 2: 39,726 and
10,705), so the narrower window costs no flop. The flow's own timing after
its eco stage gave setup +20.2 ps at SS and hold +5.0 ps, with 53,262 cells
(ECO 2's layout: +7.0 and +4.9 ps). Detailed route and the eco stage left no
violation. Sign-off gives setup +28.6 ps at SS on the crossbar's
``up_data_q[7]`` to ``row_count_q[5]`` and hold +4.3 ps at FF, and the
output ``scan_out[21]`` from ``u_lane1`` has +68.3 ps.

Before and after
----------------

=======================================  =======================  ========================
figure                                   release 1.4 (r44)        release 1.5 (r45)
=======================================  =======================  ========================
top verdict                              SIGNOFF OPEN, 29 passed  SIGNOFF OPEN, 29 passed
top frozen                               ports, pins, pin order,  the same four unchanged
                                         outline unchanged
top setup SS, hold FF (sign-off)         +28.1, +4.2 ps           +28.6, +4.3 ps
flat setup SS, hold SS and FF            +6.7, +8.2 and +4.2 ps   +28.4, +16.1 and +4.3 ps
hand-off read-back, flat SS setup, hold  +22.7, +8.2 ps           +28.4, +6.1 ps
top cells synthesized, placed, routed    39,726, 43,602, 52,981   39,836, 43,500, 53,262
block cells placed, routed               129,370, 160,925         129,268, 161,206
top IR drop at SS, VDD and VSS           1.56%, 1.74%             1.56%, 1.74%
block power at SS (workload)             225.4 mW                 225.5 mW
top mutants (all, control)               29/30, 20/20             29/30, 20/20
top coverage, lines and branches         99.93%, 99.80%           99.93%, 99.80%
random run of the testbench              23,588 cycles            91,756 cycles
late compress, ``d`` = 21 to 24          up to ``S + 35``         ``S + 32``
faults                                   2 of 2 fail the bench    3 of 3 fail the bench
hand-off                                 48 files, read back      48 files, read back
=======================================  =======================  ========================

ECO 3 project checks (``build/eco3/flow/signoff_logs/project.txt``), all 16
passed, among them ``eco3-bench-release``, which failed on ECO 2's RTL as it
should. Scan: lane 20 chains of 202 to 288 flops, top 112 chains of 134 to
341, none failed. Reset: 0 of 12 and 0 of 28 control outputs unknown.
Excerpts of the sign-off logs are in ``excerpts/r45_*.txt``; the first top
run's is ``excerpts/r45_vrf_top_eco3_first.txt``.

Bank-rule cases
---------------

ECO 3's testbench cases were also run alone with ``+test=bank_rule +seed=1
+bank_rule_figures`` on the ECO 3 sources and on ECO 3's testbench with ECO
2's RTL, in a working folder outside the flow. The starts below are the
worst over the four banks of ``Y``'s mask, and the writer's figure is its
first operand from ``S``.

=====================  ==========================  ============================================
case                   ECO 3 sources               ECO 2's RTL, ECO 3's testbench
=====================  ==========================  ============================================
late compress,         ``S + 32``                  ``S + 33`` at 8 bits with the mask in bank 1;
``d`` = 21                                         mask row 0 read 2 or 4 cycles after the
                                                   bench's schedule with the mask in banks 0
                                                   and 1, at every width
``d`` = 22             ``S + 32``                  ``S + 33`` at 8 bits with the mask in bank 1;
                                                   the bench stops at its tenth error here
``d`` = 23 and 24      ``S + 32``                  not reached
``d`` = 25             ``S + 33`` at 8 bits,       not reached
                       ``S + 32`` at other widths
``d`` = 26 and 27      ``S + 34``                  not reached
``d`` = -6 to 20       ``S + 32``                  not reached
mask writer, 8-bit     ``S + 9`` in every bank     not reached
mask writer, 16-bit    ``S + 7`` in every bank     not reached
mask writer, 32 and    ``S + 8``, 7, 6, 9 (banks   not reached
64-bit                 0 to 3, not checked)
=====================  ==========================  ============================================

The cases run in that order, the late ones first.

The ECO 3 column equals the reference model's starts with no rule at all
(release 1.3's). With ECO 2's window the model gives ``S + 33`` at ``d`` =
21 (8 bits), ``S + 34`` at 22 and 23 and ``S + 35`` from 24 on.

The same folder took the window's four off-by-one forms (beats 7 to 23, 9
to 23, 8 to 22 and 8 to 24) through ``+test=bank_rule``. The testbench fails
each at a mask read that leaves its schedule:

.. code-block:: text

   from beat 7: late compress d 0, 8-bit, mask bank 2: started at S + 32, mask row 4 read at S + 9, expected S + 7
   from beat 9: late compress d 1, 8-bit, mask bank 2: started at S + 32, mask row 6 read at S + 8, expected S + 10
   to beat 22:  late compress d 16, 8-bit, mask bank 3: started at S + 32, mask row 0 read at S + 23, expected S + 25
   to beat 24:  late compress d 17, 8-bit, mask bank 3: started at S + 32, mask row 2 read at S + 26, expected S + 24

The reference model, with its window varied, loses no row in 4,000 random
triples (a permute-class command, a compress with a sparse mask and a
compress, with acceptance gaps) for windows of beats 8 to 23, 9 to 24 and 8
to 22, against 28 triples with violations without the rule and 6 with beats
10 to 24. It loses none either for windows of beats 8 to 23, 9 to 23 and 8
to 22 in every pair of a compress with one of seven masks and a compress
accepted at ``S`` to ``S + 27`` behind it, at every width and bank
alignment, against 248 pairs with violations without the rule. So no
modelled case shows that either end of the window is needed, and the ends
rest on the derivation.

What was not done
-----------------

* ``make -C formal`` and ``make equiv-sequencer`` were not run for ECO 3.
* The three hand mutants of ECO 2's logic that ECO 2's testbench missed were
  not tried again on ECO 3's testbench.
* ECO 3 had no independent review. It was checked against the plan's
  derivation, the model and the testbench only.
* The verdict was run with ``signoff run`` into its own folder, not by
  ``make eco3-signoff-top``, whose first run had read ECO 2's testbench; the
  fixed target itself was not run again.
* ``make eco2`` and its sign-off were not run on the template form of
  ``flow/eco_top.mk``; ``make -n`` prints the same commands as
  ``flow/eco2.mk`` did.
