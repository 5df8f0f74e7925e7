r38 and r39: release 1.2 after the flat budget split
=====================================================

Run r37 built release 1.2 from one ``make signoff`` but failed the project's
flat timing check: the top's part of six ``upreq_*`` lane input budgets was
over 700 ps (``u_lane3/upreq_row[3]`` at 706.2 ps) and the lane's part of
``u_lane1/upreq_reg[0]`` 2.3 ps over its share, with 52 ps or more of flat
slack on each (``r37_release.rst``). Its hand-off stopped at the same check.
Two changes closed it, both at the top; the lane's RTL, constraints and
layout are unchanged (its final DEF is the same byte for byte as in r28,
r32 and r37).

Cause
-----

The top times a lane input through the lane's Liberty view, which checks the
whole path from the top's register to the lane's at once. A path can meet
that check with the top's part over the budget while the lane's part has
room, so the top's repair never saw the split. The worst path ran from the
sequencer's oldest waiting command through the slot's source select (which
waits on that command's start condition) into the group adders and the row
select, about 600 ps of logic at SS, then three buffers across the spine to
lane 3. The lane's part came from slew: the lane's constraints drive its
inputs from a ``BUFx4_ASAP7_75t_L`` at the pin, while the spine drove
``u_lane1/upreq_reg[0]`` over 19 fF of wire with a 59 ps slew, which slowed
the lane's input buffer.

Changes
-------

* Sequencer (commit ``699ccf9``): each beat's reads are worked out for the
  current command, the oldest waiting one and the queue head apart, each
  from its own registers, and the slot's choice between them comes last,
  the head's start (which waits on the issue unit's hazard checks) included.
  ``make equiv-sequencer`` synthesizes this sequencer and the one of commit
  ``397ccec`` alone with the same settings and finds them equivalent
  register by register from the first cycle; its bad input, which starts a
  waiting command at beat 1, ends ``NOT-EQUIVALENT``. Both are project
  checks in ``make signoff``. On its own, in a top trial, this moved the
  worst lane input to the issue unit's hazard path (top's part about 711 ps
  in the flow's session), since repair still did not see the budget.
* Top layout flow (commit ``0f26fbf``): in the setup repair after the
  tree, at global route and in the eco stage, each lane input that the
  top's logic drives (``upreq_*``, ``opreq_*``, ``core_srst_n`` at 700 ps,
  ``down_*`` at 600 ps) is an endpoint of its own: the view's checks at that
  pin are set aside and a max delay holds its latest arrival to the lane's
  mean register arrival plus the budget (``flow/lane_budgets.tcl``). The
  mean is the top's arrival at the lane's clock pin plus the lane's mean
  register insertion at SS (231.37 ps), which the lane's slow view session
  now writes beside the view. The four lane inputs with the least of the
  lane's own slack (``upreq_reg[0]`` 1.7 ps, ``upreq_row[1]`` 2.7,
  ``upreq_reg[1]`` and ``upreq_row[0]`` 6.1; the next input 27.6) get a
  ``BUFx4f_ASAP7_75t_L`` beside the pin, kept like the port buffers.
* In the flow's log of r39: the repair after the tree starts at -63.1 ps on
  the budgets and ends at +4.1 ps, the one at global route goes from -46.2
  to +30.5 ps, and the eco stage starts at +54.3 ps.

Run r38 was ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
on a clean checkout of commit ``3cdcb35``. Sign-off gave the verdicts below
and flat timing passed, but the project's count of cells by class failed, as
it should on a name that no step gives: the 16 ``lane_input`` buffers were
unknown. They joined the port buffers (commit ``77d5c9d``). Run r39 is
release 1.2: the same command on a clean checkout of ``77d5c9d``
(71 minutes), then ``make handoff`` in the same folder
(5 minutes). Both levels' final DEFs are the same as r38's byte
for byte. Excerpts of the reports are in ``excerpts/r39_*.txt``.

Verdicts
--------

=================================  ====================  ====================
figure                             r37                   r39 (release 1.2)
=================================  ====================  ====================
lane verdict                       PASS, 28 checks       PASS, 28 checks
top verdict                        OPEN (electrical,     OPEN (electrical,
                                   goals), 27 checks     goals), 27 checks
project checks                     15 of 16 (flat        18 of 18
                                   timing failed)
flat budget splits missed          6 (up to 6.2 ps)      0
worst top part, 700 ps inputs      706.2 ps              639.4 ps
worst lane part, 700 ps inputs     2.3 ps over           8.0 ps within
lane setup SS, hold FF             +2.5, +4.8 ps         +2.5, +4.8 ps
top setup SS, hold FF              +37.4, +2.5 ps        +47.0, +4.1 ps
top cells synthesized, placed,     39,522, 43,472,       39,723, 43,570,
routed                             52,269                52,906
flat setup SS, hold FF             +37.1, +3.5 ps        +46.6, +4.2 ps
core_clk insertion, skew (flat)    437.8, 94.6 ps        431.3, 92.9 ps
lane clock pins at the top (flow)  181.5 to 186.6 ps     177.2 to 180.7 ps
top IR drop VDD, VSS               1.28, 1.42%           1.28, 1.42%
SLVT share, top and block          13.0%, 13.1%          15.9%, 14.1%
longest scan chain                 341                   341
mutants top, lane (all, control)   29/30 20/20,          29/30 20/20,
                                   29/30 19/20           29/30 19/20
permute register cycles            35                    35
permute latency, worst row         10                    10
=================================  ====================  ====================

The top's open items are those of r37: the permute goal (35 against 32, a
listed miss after three attempts) and the port-buffer tool row, run again
with sign-off 1.6d on this layout with the same 2,400 ports. The surviving
mutants are the same three as in r37, each answered by its proof (the design
review, sections Surviving mutants for release 1.1 and 1.2); the formal
proofs read the crossbar and the lane's staging, which did not change.

Project checks
--------------

All 18 passed (``excerpts/r39_project_checks.txt``). In the 700 ps group of
lane inputs at SS the worst top part is 639.4 ps and the worst lane part is
8.0 ps within its share (in the flow's timing of the same layout the
buffered inputs see slews of 16 to 23 ps at their pins, against up to 100 ps
in r37), with flat slack of 69.5 ps or more. Flat setup is
+46.6 ps at SS and hold +4.2 ps at FF.

Hand-off
--------

``make handoff`` wrote the 48 files of the hand-off and listed them in
``MANIFEST.txt`` (``excerpts/r39_handoff.txt``). Each view was read back: the
block's LEF and Liberty agree on 3,294 pins, the block's model and the flat
netlist read back with setup +66.1 and +51.3 ps under the hand-off SDC at SS,
the hand-off SPEF of the top equals sign-off's (92.87 pF on 57,128 nets), the
GDS holds the four lanes merged, and the session that writes the block's
Liberty at SS has its worst hold at +16.8 ps (+6.5 ps in r37). The model
reads the eight compared ports within 4.1 ps of flat timing. Each read-back
check's bad input failed as it should.

Not run
-------

The plan's size derivation by unit (``make unit-cells``) was not run on the
1.2 RTL. The formal proofs (``make -C formal``) are outside ``make signoff``
and were not run again, since neither the crossbar nor the lane changed
since commit ab489b5, on which they passed. Sign-off's setup slack at SS
into each compress stage on this layout (``excerpts/r39_compress_stages.txt``,
r37 in brackets): word select with the bypass 55 ps (51), shift 84 (82), pack
135 (113), rotation and controls 100 (57), row decision 142 (126), fill row
count 143 (93); no two stages would fit in one cycle.
