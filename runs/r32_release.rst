r31 and r32: the top on the release 1.1 RTL, and release 1.1
=============================================================

Release 1.1 changes the spine's sequencer and crossbar so that a compress
streams its mask into one of two buffers and a slide down by an odd group
count reads group ``k + 1`` first (the plan, sections Permute slots and
Compress). Run r31 took the top from that RTL through the flow on the lane's
released views and through every sign-off check but the lock, coverage and
mutants. Run r32 is release 1.1: ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clean checkout of commit fd61bff with an empty
build folder (87 minutes), then ``make handoff`` in the same folder (6 minutes
18 seconds). Excerpts of the reports are in ``excerpts/r32_*.txt``.

The lane's RTL, constraints and layout scripts are those of release 1.0, so
its layout is the same: 19,719 cells synthesized, 26,959 routed, setup and
hold slack as in r28. Its testbench changed (slot rules, triples, mutant and
review cases), so its bench, coverage and mutant checks ran again, and its
verdict is that of r32.

Run r31
-------

The top's own logic synthesized to 38,629 cells (40,603 in r28). Its flow
ended at setup +44.9 ps and hold +4.0 ps after the eco stage. Sign-off gave
setup +56.0 ps at SS and hold +2.6 ps at FF, and every check passed but the
two open items and ``levels``, which failed only because the lane's GDS,
written again by that run, had no sign-off run of its own (r32 runs the lane
first). Run r32 gave the same top layout and figures.

Verdicts
--------

=================================  ====================  ====================
figure                             r28 (release 1.0)     r32 (release 1.1)
=================================  ====================  ====================
lane verdict                       PASS, 28 checks       PASS, 28 checks
top verdict                        OPEN (electrical,     OPEN (electrical,
                                   goals)                goals)
permute register cycles            39                    36
permute latency (idle, group 31)   9                     9
lane setup SS, hold FF             +2.5, +4.8 ps         +2.5, +4.8 ps
top setup SS, hold FF              +61.6, +3.6 ps        +56.0, +2.6 ps
flat setup SS, hold FF             +44.9, +3.6 ps        +51.3, +2.5 ps
flat hold SS                       +12.9 ps              +7.2 ps
budget-table failures              0                     0
core_clk insertion, skew (flat)    431.0 ps, 92.2 ps     430.6 ps, 92.8 ps
ring_clk insertion, skew (flat)    247.3 ps, 43.6 ps     242.1 ps, 42.5 ps
IR drop top, VDD and VSS           1.28%, 1.42%          1.28%, 1.42%
IR drop lane, VDD and VSS          0.72%, 0.80%          0.72%, 0.80%
top cells synthesized              40,603                38,629
top cells placed, routed           43,835, 52,821        42,117, 52,054
block cells placed, routed         129,603, 160,657      127,885, 159,890
hold cells, top                    3,703                 3,840
longest scan chain                 331                   339
mutants top, all and control       29/30, 19/20          29/30, 20/20
mutants lane, all and control      29/30, 18/20          29/30, 19/20
=================================  ====================  ====================

The top's open items are the port-buffer tool row, run again with sign-off
1.6d on the new layout (the same 2,400 exec ports), and the permute goal (36
cycles against 32). All 16 project checks pass.

Permute pairs and triples
-------------------------

The testbench measured every pair of the table (80 pairs, each kind after
each kind at every width of each) and 48 triples from the DUT, each slot
start taken from a dependent read. Worst cycles by kind:

===============================  ==========  ==========
next command, previous           r28         r32
===============================  ==========  ==========
slide, after any                 33          32
gather, after any                32          32
compress, not after a gather     32          32
compress 8-bit, after a gather   39          36
compress 16-bit, after a gather  38          36
compress 32-bit, after a gather  37          36
compress 64-bit, after a gather  37          36
triples (48)                     not run     36
===============================  ==========  ==========

The triples' worst is a compress behind a gather. No triple put cycles on
the command after it. Run r30 worked the same table in the model over every
bank offset (53,824 pairs, 32,384 triples).

Hand-off
--------

The hand-off SPEF files now come from the open extractor on the final DEFs
(run r29's fix). The read-back found them equal to sign-off's, 90.41 pF on
56,246 nets at the top. The block's Liberty at SS, against flat timing of the
hand-off netlist, reads setup up to 4.0 ps worse at the outputs and 2.8 ps
better at the core_clk inputs, and hold the other way, within 4.0 ps at every
port compared. The session that writes the block's Liberty times the block
without input drivers, as the view requires, and there the worst hold at SS
is -8.8 ps, from ``scan_in[102]`` to the first flop of its chain. With the
specification's driver on every input, flat timing gives that path +7.2 ps,
and sign-off's worst hold is +14.5 ps at SS and +2.6 ps at FF.

What was not run
----------------

DRC ran on sign-off's sample of windows, and the kit has no antenna rules.
The formal proofs of the mutants that change no used value ran beside r32 in
the same checkout (``make -C formal``, all six pass and all three bad inputs
fail), outside ``make signoff``. The slide up's rows that take 11 cycles
(the plan, Permute slots) are seen only in the model; the testbench cannot
see a row's write edge.
