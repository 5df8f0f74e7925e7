r40 to r43: ECO 1 and release 1.3
==================================

ECO 1 gives each lane's ``LAST_CORRECTED`` and ``LAST_UNCORRECTABLE`` an
overflow bit and makes them read-clear (*ECO 1: error record overflow and
read-clear*). It was made on release 1.2's routed lane, whose RTL, testbench,
constraints and scripts stay as they are.

Runs
----

* r40: ``make signoff THREADS=4 SIGNOFF_JOBS=8`` on a clean checkout of
  commit ``206bc15`` (release 1.2 with its documents), before any ECO file.
  The lane's final DEF has the digest of run r39's
  (``e3dcfa0e...``), as does the top's (``f58fc124...``). The lane passed
  sign-off with 29 checks and the top ended in SIGNOFF OPEN on its two rows;
  all 18 project checks passed.
* r41: ``make eco THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a
  working folder on copies of r39's release databases, at commit ``8e99da4``.
  It was the first run of the ECO's sign-off: the lane ECO passed, and the
  top ECO had passed its slack, levels and mutant checks when the machine was
  shut down. Its build is lost, and no figure below is taken from it.
* r42: release 1.3 from a clean checkout of ``8e99da4``: ``make signoff``
  ended as r40 did (lane PASS, top OPEN on its two rows, 18 project checks
  passed); the folder was then moved to ``f958cfe``, which changed only ECO
  files and documents, and ``make eco`` was cut off by the same shutdown
  during the lane ECO's sign-off. Its build is lost.
* r43: release 1.3 from a clean checkout of ``c36224e``, with the build
  folder empty: ``make signoff THREADS=4 SIGNOFF_JOBS=8
  SIGNOFF_FLAGS=--record`` (186 minutes, 06:22 to 09:28 UTC; the lane's
  sign-off took 2,610 s against r39's 1,192 s on this machine), then ``make eco THREADS=4
  SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` and ``make eco-handoff
  THREADS=4``. The ECO's layout part, ``make eco-layout THREADS=4``, was
  started in the same folder at 09:13, while the release top's sign-off ran,
  and ended at 09:19; ``make eco`` found it up to date. Both release DEFs
  have run r39's digests (lane ``e3dcfa0e...``, top ``f58fc124...``), the
  lane passed sign-off with 28 checks, the top ended in SIGNOFF OPEN on its
  two rows with 27, and all 18 project checks passed. Every ECO figure
  below is from r43. Commit ``c36224e`` gave the ECO top release 1.2's
  database, which the hand-off's netlist and constraints read; without it
  ``make eco-handoff`` would have stopped there.

The ECO stage
-------------

``flow/eco_patch.py`` simulated the release's and the ECO's synthesized lane
and the routed lane on 16,384 random patterns. Ten registers changed their
next state (bit 19 of both record registers, bits 31 and 30 of both holds and
both copies) and four are new (``taken_q`` and ``lost_q`` of each record).
Their cones from the ECO netlist, cut at 38 routed nets proven equal, gave a
patch of 42 cells and 10 reconnected data pins, and left 16 gates dead. The
patched routed netlist was proven equal to the ECO netlist, and that to the
patched RTL, before the layout was touched.

.. code-block:: text

   eco: patch of 42 cells, 10 reconnected pins, 16 dead cells
   eco: 16 dead cells removed (0.4 s)
   eco: 42 cells placed, largest move from the target 1.59 um, start cells moved 0 (0.5 s)
   eco: 4 flops on their clock leaves, 4 stitched (0.5 s)
   eco: 92 nets to route, 50 wires destroyed
   eco: 2 endpoints under 5 ps, 0 hold cells stepped down, 2 cells to the fast flavour, 0 still failing
   eco: worst hold 5.7 ps
   eco: 1 hold cells added

The four new flops hang on three leaves of the core_clk tree (``BUFx6f``
buffers with 13 to 16 sinks) beside registers of the ring node and the
writeback queue, and joined chain 16, which grew from 284 to 288 flops, so its
inversion is unchanged. Every start cell was locked through the ECO stage and
the release's ``flow/eco.tcl``, which moved 8 start cells when it ran
unlocked in a trial, and set back to PLACED after it
(``flow/eco_unlock.tcl``). The router needed no more nets opened than the
touched ones. Each step took seconds: the whole lane stage ran in 100 s.

Before and after
----------------

Release 1.2 is run r40 (equal to r39); the ECO is r43.

==========================================  ======================  ======================
figure                                      release 1.2             ECO 1
==========================================  ======================  ======================
lane verdict                                PASS, 29 checks         SIGNOFF PASS, 30 checks passed
top verdict                                 OPEN (goals,            SIGNOFF OPEN, 28 passed; open: release 1.2's two rows and the frozen tool rows
                                            electrical), 28 checks
cells added, removed, resized               (start)                 43, 16, 2
cells moved (goal 0)                                                0
nets rerouted (ceiling 166)                                         117
lane cells synthesized, routed              19,719, 26,959          19,855, 26,986
lane registers                              5,527                   5,531
lane setup SS, hold FF (sign-off)           +2.5, +4.8 ps           +6.5, +4.8 ps
lane IR drop, worst rail                    0.80%                   0.80%
lane core_clk insertion, spread (flow, SS)  230.3 to 266.0 ps,      230.3 to 266.0 ps,
                                            35.7 ps                 35.7 ps
lane core_clk mean register insertion, SS   231.37 ps               231.38 ps
lane skew (sign-off)                        31.3 ps                 31.3 ps
top setup SS, hold FF (sign-off)            +47.0, +4.1 ps       +47.0, +4.1 ps
flat setup SS, hold FF                      see r39            +43.7, +16.8 ps (SS func)
scan chains, longest                        20 and 112, 341         20 and 112, 341 (lane 288)
frozen, lane                                                        ports, pins, pin order, outline pass
frozen, top                                                         tool row; DEF equal by digest
lane mutants (all, control)                 29/30, 19/20            29/30, 19/20
lane coverage, lines and branches           100%, 100%              100%, 100%
lane stage, sign-off run times              make signoff 186 min           eco-layout 5.4 min, make eco 170 min
==========================================  ======================  ======================

The ECO hand-off of r43 is not valid. ``make eco-handoff`` wrote its 48
files and read each back, then ran the cases that show the read-back checks
failing in a nested make that did not get the ``-o`` options on the ECO's
layouts. That make rebuilt release 1.2's lane and top in ``build/eco1/`` and
wrote the lane netlist and the tt and ff views of the hand-off again from
them (160,778 instances against 160,886). The nested make now gets the same
options (``HANDOFF_KEEP`` in ``flow/handoff.mk``); the hand-off was not run
again. The ECO sign-offs and project checks ran before it and are not
affected.

What was not done
-----------------

* The top ECO's frozen check and its four figures are tool rows: the
  sign-off command stops with "frozen.start is the final layout itself" on a
  layout equal to its start. ``make eco-top-layout`` stands in.
* A metal-only form of this ECO was not possible: release 1.2's lane holds no
  spare cells. It would have needed at least 38 spare gates of the patch's
  kinds and four spare scan flops near the ring node, placed before routing,
  and the ECO would then have changed M1 to M6 only.
* The core-reset window of the ring copies (finding 3 of the ECO 1 review) is
  release 1.2's and was kept.
