ECO 2: compress down-bus buffer
===============================

ECO 2 changes one rule of the spine's sequencer: while a compress holds the
permute slot, the mask rows of the compress behind it are read only in banks
that the running compress does not read in the same lane at the edges before
and after. The rule applies at beats 8 to 23 of the running compress's slot.
The crossbar, the check-bit generators, the lane partition and every slot
start are those of release 1.3.

A compress sends each lane a row at every edge while its fill rows last, and
the compress behind it reads its mask in the free up-bus cycles of that slot.
Without the rule, a mask row and a data row of the running compress could read
one bank of a lane at two consecutive edges while two rows of that bank were
falling due. Both rows then stayed in the lane's two-entry down-bus buffer,
and the next row to reach the lane was lost: a destination row kept its old
contents, a fill row was not zero, and a read of the next destination never
completed, because the lane reported too few writes. The lane's check
"the spine keeps a down-bus row out of a full buffer" fails on such a run.

Rule
----

A lane captures a down-bus row only while at most one of the rows before it
stays in its buffer (*Bistort-VRF interface*, section Lane partition ports).
The spine must therefore never send a lane a row at an edge at which both
buffered rows stay, in any order of permute-class commands, element widths,
masks and bank alignments. *Bistort-VRF plan*, section Up bus and down bus,
derives from the up-bus and down-bus edge tables where the rule below is
needed. A mask read and a data read of one bank at consecutive edges can
make a lane lose a row only where three rows fall due at consecutive edges
of that lane, which happens from ``S + 8``, where two commands meet, to
``S + 24``, the last edge at which three rows of the running compress can
fall due at consecutive edges of a lane, so the mask read beside them lies
at beats 8 to 23. At every other beat a mask row takes the first free cycle
of its lane.

========================  =======================================================
item                      value
========================  =======================================================
reader held back          mask fetch of the waiting compress (``fetch[k]``)
held while                a compress holds the slot, beats 8 to 23
held when                 the mask row's bank (``vs2 + local row``) is the bank of
                          data row ``(t - 1) div 2`` or ``(t - 1) div 2 + 1`` of
                          the running compress's ``vs1``
readers never held        the running command's own reads, a gather's trailing
                          read, every read outside a compress's slot
========================  =======================================================

Repair
------

The sequencer works out, in each cycle, the two banks that a running compress
will read in every lane around the next beat, and registers them. A lane's
free cycle at beat ``t`` lies between its data rows ``(t - 1) div 2`` and the
next, in both lane pairs, so one register serves all four lanes. Each lane's
fetch compares the bank of its next mask row with that register.

================  =====  ==========================================================
signal            bits   content
================  =====  ==========================================================
``beside_q``      4      register: one bit per bank, set for the two banks that the
                         running compress reads around the current beat, zero
                         outside beats 8 to 23 of a compress's slot
``mask_bank``     4 x 4  bank of each lane's next mask row, one-hot
``mask_beside``   4      the lane's next mask row lies in a bank of ``beside_q``;
                         the lane's fetch waits for its next free cycle
================  =====  ==========================================================

The register is loaded from the running command's own registers (``cur``,
``cur_t``), so the new logic ahead of the fetch is a two-bit sum of
registers, a decode and a four-bit compare. It joins the fetch enable at its
last gate, beside the request hits that the group arithmetic drives, and
nothing is added to the crossbar's data path or to the compress stages.

A held mask row is read at a later free cycle of its lane. A lane's second
mask row follows its first in the next bank, which the rule also checks. Each
mask row waits at most two free cycles of its lane, so a compress queued right
behind a compress still reads its whole mask in that slot and starts 32
cycles after it. The slot starts of the interface's table, the permute and
operand latencies and the 16-cycle operand stream are unchanged. A compress
accepted late in a running compress's slot starts as it would without the
rule (*Bistort-VRF interface*, section Permute timing), because a mask row
held at beat 23 or before is still read in time. A compress accepted in the
cycle after a compress on an idle block reads its mask before beat 8, in the
first free cycle of each lane, so the release of its mask register does not
depend on the bank of the mask.

=====================================================  ===================  ===================
figure (testbench on the ECO 1 and ECO 2 sources)      ECO 1                ECO 2
=====================================================  ===================  ===================
pair and triple slot gaps (``+pairs``)                 128 lines            the same 128 lines
permute register cycles, pairs and triples             35, 35               35, 35
compress after a gather, 8/16/32/64-bit                35/35/35/35          35/35/35/35
every other pair                                       32                   32
permute latency, dependent-read latency                10, 9                10, 9
fill rows from their last mask row                     28                   28
operand latency, operand register cycles               5, 16                5, 16
=====================================================  ===================  ===================

Verification
------------

The testbench patch adds a triple of a permute-class command writing ``X``,
a compress with a sparse mask and a compress with mask ``X``, issued back to
back and followed by one read of all three destinations, which the reference
compares row by row. A read that gives no beat in 3,000 cycles fails. The
cases run at the end of ``+test=random`` (the testbench already has the twelve
runs that sign-off allows), and alone with ``+test=downbus``, where
``+downbus=N`` sets the number of random triples and ``+seed=N`` their
registers.

=================================  ==============================================================
case                               what it meets
=================================  ==============================================================
gather, compress (mask 0x55),      a mask row read in the cycle before a data row of its bank
compress (16-bit)                  (lane 1)
load, compress (mask 0x01),        the same behind a load (lane 0)
compress (64-bit)
slide down, compress (64-bit),     a mask row read in the cycle after a data row of its bank
compress (8-bit)
slide up, compress (64-bit),       a lane's second mask row at byte width
compress (8-bit)
load, compress (64-bit),           a lane's second mask row at byte width behind a load
compress (8-bit)
128 random triples                 the first command a slide, gather, compress or load; the
                                   middle mask 0x55, 0x01 or random sparse; every width;
                                   ``X`` and the middle compress's destination and source take
                                   every bank offset in turn
=================================  ==============================================================

On the ECO 1 sources ``+test=random +seed=1`` fails: the lane's full-buffer
check fires and a read never finishes. On the ECO 2 sources every run passes.
Two deliberate faults in ``tests/cases/`` fail the bench in the same way: the
rule removed (``eco2_fetch_beside_ignored.patch``) and the rule without the
bank that the compress reads in the cycle after
(``eco2_fetch_beside_before_only.patch``).

ECO 3's testbench patch adds the bank-rule cases, which run at the end of
``+test=random`` after the down-bus cases and alone with ``+test=bank_rule``
(``+bank_rule_figures`` prints each case's start and mask reads). A compress
``X`` (v40 from v16, bank 0) runs with its width and mask in turn, and a
compress ``Y`` (v41 from v17, mask v48 to v51, one in each bank) is accepted
at ``S + d`` for ``d`` from -6 to 27, at every width and every bank of its
mask, 544 cases in all. The testbench checks the acceptance cycle, the slot
start (a read of v41 gives its first operand at the start + 45) and the edge
of every mask read against its own schedule of the rule: each mask row takes
the first free cycle of its lane, except at beats 8 to 23 beside a data row
of its bank, and a compress queued right behind another fetches from beat 1.
Then ``Y`` follows ``X`` in the next cycle, with a read that writes ``Y``'s
mask register. At 8 and 16 bits its first operand must come at the same cycle
for every bank of the mask, 5 cycles after ``Y``'s last mask read. At 32 and
64 bits the writer's first operand reads meet ``X``'s first data reads in
their banks, so only the mask reads are checked there.

================================================  ===========================  ===========================
figure (bank-rule cases, run r45)                 ECO 2's window, model        ECO 3 sources, testbench
================================================  ===========================  ===========================
late compress start, ``d`` = 21                   ``S + 33`` at 8 bits         ``S + 32``
``d`` = 22 and 23                                 ``S + 34``                   ``S + 32``
``d`` = 24 to 27                                  ``S + 35``                   ``S + 32`` at 24, ``S + 33``
                                                                               at 25 with 8 bits, ``S + 34``
                                                                               at 26 and 27
mask writer's first operand, 8-bit and 16-bit     not modelled                 ``S + 9`` and ``S + 7`` in
                                                                               every bank
================================================  ===========================  ===========================

The starts are the worst over the four banks of the mask. The ECO 3 column
equals the model's figures with no rule at all, which are release 1.3's. The
model fetches a queued compress's mask before the running slot starts, which
the sequencer does not, so it gives no figure for the mask writer.

On the ECO 2 sources ``+test=random +seed=1`` fails at the first late
compress whose mask read is held (``make eco3-bench-release``). On the ECO 3
sources every run passes. Three deliberate faults in ``tests/cases/`` fail
the bench: the rule removed (``eco3_fetch_beside_ignored.patch``, at the
lane's full-buffer check in the down-bus cases), the rule from beat 2
(``eco3_beside_from_beat_2.patch``, at a mask read of a queued compress) and
the rule to beat 31 (``eco3_beside_to_beat_31.patch``, at a mask read of a
late compress).

The reference model's schedule applies the same rule to its mask reads. Its
tests check that the two triples behind a gather and a load have no down-bus
violation with the rule and do without it, and that 200 random triples of
the form above have none, with every slot start the same with and without
the rule. With ECO 3's window, 150 random chains of three to five
permute-class commands, accepted back to back or after gaps of up to 40
cycles and with masks that earlier commands of the chain write, lose no row,
and a compress accepted at ``S + d`` for ``d`` from 0 to 27 starts as it
would with no rule. Every pair and triple of the testbench's case files
keeps its slot gaps, so the case files are unchanged.
