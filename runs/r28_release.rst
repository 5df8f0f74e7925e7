r27 and r28: the lane's views from the eco database, and release 1.0
====================================================================

Run r28 is release 1.0: ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 40f24a1 with an empty
build folder, then ``make handoff`` in the same folder: 77 minutes for
``make signoff`` and 2 minutes 48 seconds for ``make handoff``. Run r27 was the
same ``make signoff`` on commit 3dbfba3, without ``--record``, and gave the
same layouts and figures. It ran from a checkout outside the folder that
holds the specification's lock, so its lock check did not apply; r28 passed
it. Excerpts of the reports are in ``excerpts/r28_*.txt``.

Lane views from the eco database
--------------------------------

The lane's final LEF and Liberty were written from ``10_final.odb``, the
routed lane before the eco stage, while the rule that makes them waits for
the eco stage's ``final.def``. The top's clock tree, timing repair and
sign-off therefore saw the lane without its last 374 cells (hold pads and
fast-flavour swaps). The first read-back of the hand-off views, on r26's
layouts, found 1,870 drivers without parasitics in the flat netlist, since the
lane's SPEF from that session lacked the eco stage's 374 nets. The views are now written from
``11_eco.odb``. The lane's layout is unchanged, and the top's changed from
its clock tree on.

Stamps
------

Every call of make rebuilt every stage from synthesis. A stage's stamp was a
prerequisite of both its own database and the next stage's stamp, and make
takes a prerequisite that an earlier rule has already brought up to date as
changed, even when its recipe left the file as it was. A stamp now hashes its
own stage's inputs only, and the stages chain through their databases. In r28
the project checks' own make calls and ``make handoff`` rebuilt no stage.

Verdicts
--------

=================================  ====================  ====================
figure                             r26                   r28
=================================  ====================  ====================
lane verdict                       PASS, 28 checks       PASS, 28 checks
top verdict                        OPEN (electrical,     OPEN (electrical,
                                   goals)                goals)
lane setup SS, hold FF             +2.5, +4.8 ps         +2.5, +4.8 ps
top setup SS, hold FF              +57.0, +3.9 ps        +61.6, +3.6 ps
IR drop top, VSS                   1.42%                 1.42%
flat setup SS, hold FF             +49.6, +3.9 ps        +44.9, +3.6 ps
budget-table failures              0                     0
top's part of core_rst_n (flat)    141.8 ps              174.8 ps, of 209 ps
core_clk insertion, skew (flat)    431.1 ps, 92.2 ps     431.0 ps, 92.2 ps
ring_clk insertion, skew (flat)    247.1 ps, 43.3 ps     247.3 ps, 43.6 ps
routed cells, top and block        52,871, 160,707       52,821, 160,657
hold cells, top                    3,693                 3,703
mutants top, all and control       29/30, 19/20          29/30, 19/20
=================================  ====================  ====================

The top's open items are those of r26: the port-buffer tool row, run again
with sign-off 1.6d (the same 2,400 exec ports), and the permute goal (39
cycles against 32). All 16 project checks pass.

Hand-off
--------

Every view was read back:

* The timer read ``lib/vrf_top_ss.lib``, ``lef/vrf_top.lef`` and
  ``sdc/vrf_top.func.ss.sdc`` on a one-instance wrapper. The LEF's 3,294
  signal pins are exactly the model's, and the only ports without an input
  delay are the two raw resets, which are bounded by ``set_max_delay``.
* The timer linked ``netlist/vrf_top_flat.v`` (160,693 instances, the four
  lanes as hierarchical instances) and read ``spef/read_parasitics.tcl`` with
  no driver left unannotated.
* klayout read both GDS files. Their outlines equal the LEF sizes
  (378.432 x 291.060 um and 153.792 x 138.240 um), and the top places the
  lane four times with its layout merged.
* Each of the six SDC files was read again against the project's
  constraints. Every port stays within the reference register's early and
  late spread (29.6 ps at SS) and 2 ps of them.

Each read-back check failed once on a bad input (a pin taken out of the LEF,
a cut SPEF, an SDC without one port, a renamed GDS top cell, a wrong LEF size,
a flipped output delay, a moved lane pin).

What was not checked
--------------------

The hand-off SPEF files carry 7.0% (lane) and 8.2% (top) more capacitance
than sign-off's extraction of the same layouts; the cause was not found. The
timing models leave out exceptions with ``-through`` or ``-to``. No router has
read the block's abstract. The TT and FF models were not read back. DRC ran
on sign-off's sample of windows, and the kit has no antenna rules. The mutant
survivors are those of r26.
