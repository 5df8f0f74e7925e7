r36 and r37: release 1.2
========================

Release 1.2 changes the spine's sequencer, crossbar, check-bit generators
and issue unit so that every permute row is written within 10 cycles of its
last source row and a compress starts 35 cycles behind a gather (the plan,
sections Permute slots and Compress; the design review, section Release 1.2
slot review). The lane's RTL, constraints and layout scripts are those of
release 1.0, so its layout is the same as in r28 and r32 (the final DEF of
both levels is byte for byte the same in r36 and r37).

Run r36 was ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on a clean checkout of commit 2b93333. Its top mutant check left the issue
unit's per-lane done condition of one destination entry alive (the design
review, section Surviving mutants for release 1.2), and the testbench gained
a check that kills it. Run r37 is release 1.2: the same command on a clean
checkout of commit 0867501 (86 minutes), then ``make handoff`` in the same
folder.
Excerpts of the reports are in ``excerpts/r37_*.txt``.

Verdicts
--------

=================================  ====================  ====================
figure                             r32 (release 1.1)     r37 (release 1.2)
=================================  ====================  ====================
lane verdict                       PASS, 28 checks       PASS, 28 checks
top verdict                        OPEN (electrical,     OPEN (electrical,
                                   goals)                goals)
permute register cycles            36                    35
permute latency, worst row         11 (r33)              10
dependent-read latency             9                     9
fill rows from the mask            44 (r33)              28
lane setup SS, hold FF             +2.5, +4.8 ps         +2.5, +4.8 ps
top setup SS, hold FF              +56.0, +2.6 ps        +37.4, +2.5 ps
top cells synthesized, routed      38,629, 52,054        39,522, 52,269
flat setup SS, hold FF             +51.3, +2.5 ps        +37.1, +3.5 ps
flat budget splits missed          0                     6 (up to 6.2 ps)
core_clk insertion, skew (flat)    430.6, 92.8 ps        437.8, 94.6 ps
top IR drop VDD, VSS               1.28, 1.42%           1.28, 1.42%
longest scan chain                 339                   341
mutants top, lane (all, control)   29/30 20/20,          29/30 20/20 (r36:
                                   29/30 19/20           28/30), 29/30 19/20
=================================  ====================  ====================

The top's open items are the permute goal (35 against 32, a listed miss after
three attempts) and the port-buffer tool row, run again with sign-off 1.6d on
this layout with the same 2,400 ports. The goal ``bench_permute_latency_cycles``
passes at 10.

Project checks
--------------

Every project check passed but flat timing, which found no violation but six
budget splits over: the top's part of ``u_lane3/upreq_row[3]`` is 706.2 ps
against the lane's input budget of 700 ps, four more ``upreq_*`` pins are
0.4 to 1.6 ps over, and the lane's part of ``u_lane1/upreq_reg[0]`` is 2.3
ps over its share. Flat setup slack on those pins is 52 ps or more. In
release 1.1 the top's part had 7.4 ps to spare. The up-request logic did not
change, and the top's layout times the lane through its Liberty view, so it
does not see the split. The lane clock pins now arrive at 181.5 to 186.6 ps
(177.1 to 180.8 in r32). The row stands in ``signoff/pending`` under
``flat-timing``.

Compress stages
---------------

Sign-off's setup slack at SS into each stage, as in run r35 (the same layout):
word select with the capture-register bypass 51 ps, shift 82 ps, pack 113 ps,
rotation and controls 57 ps, the per-lane row decision 126 ps and the fill row
count 93 ps (``excerpts/r37_compress_stages.txt``).

Hand-off
--------

``make handoff`` stopped at ``timing/summary.txt``, because its flat check
fails on the same budget split, and make deleted that file. ``make -k
handoff`` in the same folder built every other view and the read-back
(``excerpts/r37_handoff.txt``): the block's model and the flat netlist read
back with setup +49.1 and +37.1 ps, the hand-off SPEF equals sign-off's
(91.92 pF on 56,493 nets), the GDS holds the four lanes merged, and the
Liberty session at SS now has its worst hold at +6.5 ps (-8.8 ps in r32). The
read-back checks' bad inputs, run as their own make targets, each failed as
they should. The ``handoff`` target's ``MANIFEST.txt`` was not written, so the
hand-off is not complete.

Not run
-------

The plan's size derivation by unit (``make unit-cells``) was not run on the
1.2 RTL. The formal proofs (``make -C formal``) are outside ``make signoff``
and ran on commit ab489b5 (the design review, section Surviving mutants for
release 1.2).
