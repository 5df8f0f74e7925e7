Bistort-VRF integration notes
=============================

``vrf_top`` is delivered as one hard block in ASAP7, 378.432 x 291.060 um. It
contains four hardened copies of the lane partition ``vrf_lane`` and the spine
between them, and is routed on M1 to M7 with power on M8 and M9. The ports,
their budgets and the behaviour seen at them are specified in *Bistort-VRF
interface*. These notes give what the chip integrator needs beyond that.
Every figure names the run that made it. Release 1.2 changed only the spine.
Its figures come from run r39, one ``make signoff`` and ``make handoff`` on a
clean checkout, which built the hand-off views; r38 had the same layouts byte
for byte. Runs r36 and r37 built an earlier form of release 1.2, whose top
missed the lane input budget split below. The lane's layout is the same as in
runs r28 and r32.

Release 1.3 is release 1.2 with ECO 1, which changes only the lane's two
error record registers (*ECO 1: error record overflow and read-clear*).
``make eco-handoff`` writes its views into ``build/eco1/handoff/`` with the
same names as release 1.2's. Both LEF views, every pin, the outline, the
top's own layout and the constraints are release 1.2's. The lane's GDS,
netlist, Liberty and SPEF, and the block's GDS, netlists, Liberty and SPEF,
which hold the lane, are the ECO's. In release 1.3 chain 16 of each lane
holds 288 flops (284 before), with its inversion unchanged.

Release 1.5 is release 1.3 with ECO 2 and ECO 3, which change only the
spine's sequencer (*ECO 2: compress down-bus buffer*). The lane is ECO 1's
routed lane, and the top is laid out again from the patched sources by the
release's flow on the same floorplan, power grid and pin placement. ``make
eco3-handoff`` writes its views into ``build/eco3/handoff/`` with the same
names (``make eco2-handoff`` gives release 1.4's in ``build/eco2/handoff/``).
Both LEF views, every pin, the outline and the constraints are release
1.2's. The top's own layout, its scan chains (see Scan) and every view that
holds the top are new. The figures below are release 1.2's unless they name
a run of a later release.

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as
loading 5 fF, in both modes. Port budgets count from the mean clock arrival
at the block's own registers (see Clocks).

Pins
----

The exec ports of ``u_lane0`` and ``u_lane1`` lie on the west edge and those
of ``u_lane2`` and ``u_lane3`` on the east edge, all on M4. Each of these pins
is at the height of the lane pin that it connects to, so its wire crosses the
2.16 um core margin straight, and the pins follow the lane's own order, which
the mirrored north lanes reverse. The issue, load, store, ring, reset, scan and
test ports lie at the south end of the spine, alternately on M5 and M7, in
name order from west to east with each bus from bit 0 up. ``core_clk`` is the
only pin on the north edge. The supply pins are M9 straps over the whole block
(see Power).

Positions are pin centres in um from the block's lower-left corner, measured
along the edge. A bus is written with the bit nearest that corner first. The
tables are generated from the final DEF of run r39.

.. include:: block_pins.rst

Clocks
------

===========  ===================================  =========  ========
clock        pin                                  func       shift
===========  ===================================  =========  ========
core_clk     northeast corner of the block, M7    909 ps     10 ns
ring_clk     south end of the spine, M7           4.0 ns     10 ns
===========  ===================================  =========  ========

``core_clk`` runs south on an M7 trunk over ``u_lane3`` to the channel, then
west to the centre of the block, where the four lanes' clock pins sit. The
top's own registers hang on the same trunk, delayed to the lanes' mean
register insertion (*Bistort-VRF plan*, section Clock). ``ring_clk`` runs up
the spine from its pin to each lane's ring pins. In shift mode the tester
drives both clocks through the same pins at 10 ns.

The two clocks are asynchronous in both modes, and no fixed phase between
them is assumed. Every path between them passes through a two-stage
``vrf_sync`` or is held data qualified by one, and is bounded by a maximum
delay with its hold check removed (one ``ring_clk`` cycle towards
``ring_clk``, one ``core_clk`` cycle towards ``core_clk``).

The port budgets count from the mean clock arrival at the top's own
registers. The chip's clock tree must therefore balance each clock pin of the
block as a sink with the insertion below, that is, deliver the edge to the pin
that much earlier than to its own registers. At SS the insertion to every
register and SRAM clock pin must stay within 595 ps, and the skew across both
levels within 100 ps.

The block's Liberty views carry this insertion in their clock tree paths. The
figures below come from the flat sessions that write them, with an ideal edge
at the pin, no driver and the 5% derates. Each register counts at the
midpoint of its early and late arrival in the mean, and the range runs from
the earliest early arrival to the latest late one, over the registers of both
levels (SRAMs left out). The hand-off constraints add the mean arrival of the
top's own registers, taken with the constraints' ``BUFx4_ASAP7_75t_L`` on the
clock pin, about 34 ps later at SS.

========  ======  ==========================  ===================  ====
clock     corner  block registers (ps)        added in the hand-   run
                  earliest, mean, latest      off SDC (ps)
========  ======  ==========================  ===================  ====
core_clk  SS      317.7, 364.2, 410.1         397.6                r45
core_clk  TT      247.9, 282.9, 320.1         299.6                r45
core_clk  FF      207.3, 236.7, 271.3         243.9                r45
ring_clk  SS      175.3, 193.2, 213.4         223.2                r45
ring_clk  TT      136.5, 149.5, 164.6         166.8                r45
ring_clk  FF      114.0, 124.6, 136.3         134.7                r45
========  ======  ==========================  ===================  ====

The table gives release 1.5 (the ECO 3 top on the ECO lane). Flat timing of
release 1.2 with the driver and sign-off's parasitics gave a core_clk skew of
92.9 ps at SS across both levels (run r39), against 100 ps, and release 1.5's
register insertion at SS spans 92.4 ps against release 1.2's 89.6 ps.

Power
-----

The chip's bumps must land on the block's M9 straps in the pattern that its
IR drop was computed with, or a denser one (*Bistort-VRF plan*, section Top
grid). Each rail has a bump column on every fourth of its straps, 43.2 um
apart, with six bumps on each column, 50 um apart. The VDD columns lie 24.6 um
east of the VSS columns. Each bump feeds its strap over a 16 um pad, which the
top's IR run takes as five source points 4 um apart.

====  ===================  ===================  =====
rail  columns at x (um)    bumps at y (um)      bumps
====  ===================  ===================  =====
VSS   4.760 to 350.360     20.530 to 270.530    54
VDD   29.360 to 374.960    20.530 to 270.530    54
====  ===================  ===================  =====

The points are those of the top's sign-off configuration, which
``flow/power_sources.py`` made from the final DEF of run r36 and gives again
from run r39's (``make sources-current``).

The table gives release 1.5's power at SS (0.63 V, 100 C) on the
testbench's sustained workload in run r45, and the current that it draws in
each rail. The top counts each lane copy at the power of the lane's own
sign-off run, so the spine draws the rest.

=========  ==========  =========  ====================================================
part       power (mW)  rail (mA)  source in each level's sign-off run
=========  ==========  =========  ====================================================
block      225.5       358        top: ``report.json`` (``power_mw``), and the total
                                  power and supply in ``ir/VDD.log`` and ``ir/VSS.log``
each lane  52.8        84         lane: ``report.json`` (``power_mw``)
spine      14.4        23         top: ``power_mw`` less ``macro_power_mw`` (211.1 mW,
                                  the four lanes)
=========  ==========  =========  ====================================================

Static IR drop is limited to 3% of the supply at SS and shared between the
levels, 1.0% in the lane and 2.0% at the top, because their drops add. The
lane's run feeds the lane only where the top's M7 straps land on its M6 pins.
The top's run draws each lane's current at those pins and feeds the block at
the bump points above. Both take the bumps as ideal sources, so the drop in
the package and in the chip's own grid adds to these figures.

===========  =====  ===============  ===============
level        share  VDD              VSS
===========  =====  ===============  ===============
lane         1.0%   0.88% (5.6 mV)   0.89% (5.6 mV)
top          2.0%   1.56% (9.8 mV)   1.74% (10.9 mV)
both levels  3.0%   2.44%            2.63%
===========  =====  ===============  ===============

The drops are the worst case of each level's ``ir/VDD.log`` and
``ir/VSS.log`` at SS in run r45, on release 1.5's layouts (the ECO lane and
the ECO 3 top). Release 1.3's and 1.4's tops gave the same drops to within
0.1 mV in run r44.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously
to either clock. Each must stay asserted for at least three cycles of its own
clock, because the internal reset is a plain two-stage synchronizer of the
pin and can miss a shorter pulse that the port gates have already seen.

==========  ==============================================================
reset       effect when asserted alone
==========  ==============================================================
core_rst_n  Every ready and valid output falls at once through the port
            gates. The core domain (queues, pipelines, counters and open
            commands, lanes included) is reset synchronously once the
            assertion has passed the synchronizers, and leaves reset on one
            edge. SRAM contents are kept. Every ring node answers
            ``not ready`` until its first refresh after the release.
ring_rst_n  The ring-clock state of every ring node and both sides of the
            refresh handshake are cleared. The data path keeps running, and
            counts taken meanwhile reach the ring copy at the first refresh.
==========  ==============================================================

The delay from ``core_rst_n`` to every synchronizer and port gate is bounded
by one ``core_clk`` cycle (909 ps). The lane takes 700 ps of it, and the top
the rest, 209 ps, for its buffered wire from the south-end pin to the lane
pins, which took at most 161.4 ps at SS in flat timing in run r39.
``ring_rst_n`` is bounded by one ``ring_clk`` cycle, which leaves
``ring_out_frame`` its output budget behind the ring port gate. A four-state
simulation of the routed netlists of run r39, started with every flop
unknown, left none of the block's 28 control outputs (ready, valid, tag, row
and ring frame) unknown after reset.

Ring
----

The ring runs on ``ring_clk`` from ``ring_in`` through the top's node (hop 0),
then ``u_lane0`` (1), ``u_lane1`` (2), ``u_lane3`` (3) and ``u_lane2`` (4), and
returns to ``ring_out``. A packet is eight bytes, the first marked by the
frame bit, and is addressed by its hop count, so the lanes need no strap.
*Bistort-VRF interface*, section Ring, gives the packet format, the delay
through the ring and the registers of each node.

Scan and test mode
------------------

Every flip-flop except the ``vrf_sync`` stages is a scan flop. Chain ``k``
runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 79 are the lanes'
own, 20 a lane, with chain ``j`` of ``u_laneK`` as chain ``20K + j``, and
chains 80 to 111 are the top's. A chain holds flops of one clock only and at
most 350 of them.

``scan_en`` and ``test_mode`` must be 0 in functional mode, where the chain
ports keep 30% of their clock's period in and out. In shift mode both are
held at 1, both clocks are driven at 10 ns by the tester, and every port has
3.0 ns in and out. The ASAP7 scan flop passes its inverted output along the
chain, so a chain with an odd number of flops delivers its data inverted, as
the last column of the table gives.

``test_mode`` also takes the SRAMs out of the path and folds their inputs into
the read data registers, so the address and write logic in front of them and
the ECC logic behind them are covered by the chains (*Bistort-VRF interface*,
section Test mode).

The table is generated from the chain trace of release 1.5's routed
netlists in run r45, in which every chain shifted a pattern through in
gate-level simulation without a failure. Against release 1.2, chain 16 of
each lane holds 288 flops (284, ECO 1), and the top's core_clk chains hold
10,549 flops (10,545, ECO 2), stitched again by location in each new layout.

.. include:: scan_chains.rst

Lane placement
--------------

The four lanes are one abstract placed in four orientations. In R0 the
lane's exec edge is west, its spine edge is east and its SRAM row lies along
the south edge.

========  ======  ===========
instance  corner  orientation
========  ======  ===========
u_lane0   SW      R0
u_lane1   NW      MX
u_lane2   SE      MY
u_lane3   NE      R180
========  ======  ===========

Every lane signal pin is on M4, on the top's M4 tracks. The north lanes'
origins are set so that ``y + H`` is 0.024 um modulo 0.048 um, where ``H``
is the lane height, so their mirrored pins also land on track. Exec pins
are spread evenly along the exec edge, from south to north in R0, in these
groups: ``op0_*``, ``op1_*``, ``op2_*``, ``op_tag``, ``op_row``,
``op_ready``, ``wb_valid``, ``wb_ready``, ``wb_reg``, ``wb_row``,
``wb_data`` and ``wb_parity``. Within a group the pins go by name, and each
bus from bit 0 up. Spine pins follow the same rule on the spine edge, in the
groups ``opreq_*``, ``upreq_*``, ``up_*``, ``down_*``, ``wr_done``,
``wb_done*``, ``ring_*`` (the ring clock and resets among them), ``scan_*``,
``test_mode`` and ``core_rst_n`` with ``core_srst_n``. ``core_clk`` takes
the northmost track of the spine edge in R0, which is the inner end of the
spine edge in every copy. Within each lane pair the order along the spine
edge is therefore reversed between the two copies, and the spine registers
that face a lane follow its order. The hand-off file
``lane/vrf_lane_pins.txt`` lists the lane's pins in this order, as
``flow/pins.py --order`` writes it.

The lane exposes M6 supply straps as pins. The top's M7 straps must cross
them at a pitch of 20 um or less (10.8 um for each rail in runs r36 and r39), and the
lane's own drop is computed with its supply fed only where those straps land.

Lane port budgets
-----------------

Each lane port has one budget, which the single abstract meets in all four
orientations, since only the top's wiring differs between them. The budgets
are in ``core_clk`` unless stated. The minimum is 0 except where the table
gives one. The table is generated from the lane's constraints, and the
hand-off file ``lane/vrf_lane_budgets.csv`` holds the same figures.

.. include:: lane_budgets.rst

In shift mode every lane port has 3.0 ns, as at the top.

The exec ports take the top's budgets (365 ps out, 410 ps in) plus 35 ps for
the stretch between the lane's exec edge and the block edge: about 20 ps for
the top's port buffer at SS, 5 ps for up to 30 um of wire, and 10 ps for the
difference between the lane's mean clock arrival and the top's, which the
top's clock tree matches within that. The top has no cells on these nets,
so an exec input can reach the lane up to 10 ps before the lane's mean clock
arrival, and the lane holds its exec inputs against a minimum of -10 ps. A
hold buffer that the top put on one of these nets would take 30 ps of the
35 ps. ``wb_ready`` is registered and takes the writeback budget.

Flat timing removes no clock pessimism inside the lane on a path through a
lane port, and reads hold there up to 20 ps worse than the lane alone does.
The lane's layout flow therefore holds its ports past the minimums of the
table, by 10 ps at the exec inputs and 20 ps at every output. Sign-off
times the table's minimums.

Every spine-side input is captured in a register at the lane pin, and every
spine-side output leaves from one. An input needs up to 195 ps in the lane at
SS: the input buffer (20 ps, up to 40 ps behind the spine's long wires, whose
edges reach 60 to 90 ps), the bank decode of ``upreq_reg`` and ``upreq_row``
ahead of the up-bus bank register (about 65 ps), setup, up to 40 ps between a
port register's early clock and the late mean, derates included, and the
27 ps of setup uncertainty. The input budget of 700 ps leaves the lane 209 ps
and gives the spine the rest of the cycle, which it needs because it drives
these inputs from its decode logic across up to 250 um of buffered wire
(about 150 ps at SS). The same logic and wire hold every spine input for at
least 34 ps after the lane's mean at FF (``core_srst_n``, straight from the
spine's synchronizer), so the spine inputs take a minimum of 25 ps, in both
modes. The lane's port registers are clocked up to 30 ps after its mean at
FF, and with a minimum of 0 the hold buffers that filled that gap cost the
lane 25 to 95 ps of its share at SS in run r20. The down bus is the
exception. The spine drives it, with a valid and a row for each lane,
straight from the registers of its check-bit generators, so it needs only
their clock to output and the wire, and it takes 600 ps. The lane needs the
extra 100 ps there, because ``down_valid`` also enables the clock gate of the
down buffer, whose enable is checked at the gate about 110 ps ahead of the
registers, and because the down buffer's registers are clocked up to 30 ps
before the mean at SS and up to 35 ps after it at FF, which leaves the hold
buffers no room between the two corners at 700 ps (run r16). An output needs
about 170 ps: the flop's clock to output, the inverter that follows its QN and
the output buffer (115 ps after synthesis), and the same 30 ps and 27 ps. The
output budget of 650 ps leaves the lane 259 ps, and the spine takes these
outputs into registers that face the lane pins or into its counters, well
within 650 ps. For a path that crosses the boundary, the top's part must fit
within the lane's budget: from the spine register to the lane pin on the way
in, and from the lane pin to the spine register's setup on the way out. In
runs r36 and r37 the top's part of five ``upreq_*`` inputs was over the 700
ps budget by up to 6.2 ps, and the lane's part of ``u_lane1/upreq_reg[0]``
over its share by 2.3 ps, with at least 52 ps of flat setup slack on each,
since the top's repair saw only the whole path through the lane's view. The
top's setup repair now holds each lane input that its logic drives to its
budget from the lane's mean register arrival, and the four inputs with the
least of the lane's own slack (``upreq_reg[1:0]``, ``upreq_row[1:0]``) are
driven by a buffer beside the pin, as the lane's constraints assume. In run
r39 the worst top part of the 700 ps inputs is 639.4 ps and every lane part
is within its share, by 8.0 ps or more.

The ring hops from one node to the next. With 3.0 ns in and out, each node
keeps 1.0 ns of the 4.0 ns cycle, and a hop has 2.0 ns for its wire. The
ring reset comes from the spine's synchronizer and is registered at the
lane pin like the ring data. The raw resets have no budget and are bounded
as at the top.

Hand-off views
--------------

The views are handed off in ``build/handoff/``. ``make signoff`` takes both
levels from a clean checkout to their final layouts and signs them off, and
``make handoff`` then builds every view from the final databases of both
levels. The released views were made by run r39 (release 1.2), whose ``make
handoff`` wrote the 48 files, read each back, showed each read-back check
failing on its bad input and listed the files in ``MANIFEST.txt``. The
earlier run r37 stopped at ``timing/summary.txt``, whose flat check failed on
the budget split of six ``upreq_*`` lane inputs (Lane port budgets).

=======  =============================================  ===============================================
view     files in build/handoff/                        content
=======  =============================================  ===============================================
GDS      ``gds/vrf_top.gds``                            the block, with the lane's layout merged into
                                                        each copy
..       ``gds/vrf_lane.gds``                           the lane alone
LEF      ``lef/vrf_top.lef``                            the block's abstract, pins as in the pin map
..       ``lef/vrf_lane.lef``                           the lane's abstract, as the top was built on it
Liberty  ``lib/vrf_top_{ss,tt,ff}.lib``                 the block's timing model, one corner a file
..       ``lib/vrf_lane_{ss,tt,ff}.lib``                the lane's timing model, one corner a file
netlist  ``netlist/vrf_top_flat.v``                     ``vrf_top`` with the ``vrf_lane`` module, in
                                                        one file
..       ``netlist/vrf_top.v``, ``netlist/vrf_lane.v``  each level alone, without the cells that have
                                                        no signal pins (fill, tap and decap cells)
SPEF     ``spef/vrf_top_{ss,tt,ff}.spef``,              each level's parasitics, extracted from its
         ``spef/vrf_lane_{ss,tt,ff}.spef``              final database, one corner a file
..       ``spef/read_parasitics.tcl``                   reads the top's file, and the lane's once for
                                                        each of ``u_lane0`` to ``u_lane3`` by instance
                                                        path
SDC      ``sdc/vrf_top.{func,shift}.{ss,tt,ff}.sdc``    self-contained constraints, one file a mode
                                                        and corner
lane     ``lane/vrf_lane_pins.txt``                     the lane's pin order on each edge
..       ``lane/vrf_lane_budgets.csv``                  the lane port budgets
reports  ``timing/``                                    flat timing reports of both levels at SS and
                                                        FF, in both modes
..       ``readback/``                                  the logs of reading every view back, and their
                                                        summary
..       ``MANIFEST.txt``                               the list of the hand-off files
=======  =============================================  ===============================================

The project's constraints place each port delay against the register nearest
the mean clock arrival of its clock, through a helper of the sign-off command,
once the clock tree exists. The hand-off SDC is self-contained and names no
register. It is written by ``flow/handoff_sdc.tcl`` from a session of the
routed top at that corner with the project's constraints, one file a mode and
corner. Each such delay is written as a number against the clock edge at the
pin: an input delay plus the mean register arrival of the top at that corner
(the hand-off column in Clocks, also given in each file's first lines), and an
output delay minus it. The bounds on the raw resets ignore clock latency, so
each file adds a tighter ``set_max_delay`` from each reset to the outputs it
reaches, by the same mean, to keep those paths where the project's
constraints put them. The rest is written as the project's constraints set
it. Each file is read again in a second session and the slack at every port
is compared with the project's constraints. The timer takes a reference
register's late arrival for setup and its early arrival for hold, so the
project's constraints, and sign-off, are stricter at the ports than the mean
by half that register's early and late spread: 28.1 ps for core_clk at SS,
21.1 ps at TT and 16.2 ps at FF in run r39. The check holds every port within
that spread and 2 ps.

The Liberty views are written without input drivers, because the clock
port's driving cell would otherwise add its delay to every arc, so the chip's
timing must add its own drivers. The block's Liberty comes from a flat session
of both levels' netlists with both levels' parasitics, the lane's read once
for each copy, so its arcs include the paths inside the lanes. The lane's
Liberty comes from the routed lane with its own extracted parasitics, one
session a corner.

Flat timing reads both levels' netlists, the top's parasitics and the lane's
once for each copy, at SS and FF in both modes (``make flat-timing``), from
the sign-off runs' netlists and parasitics. The reports in ``timing/`` end
with the three worst crossings of each lane budget.

The hand-off SPEF files are extracted from each level's final DEF by
OpenROAD's extractor with the kit's rules, default options and the
platform's via resistances (``flow/handoff_rcx.tcl``). Sign-off extracts the
same layouts the same way, and on the layouts of run r28 the two agree on
every net in capacitance and resistance (lane 60.23 pF, top 88.44 pF). The
read-back of run r39 found the top's file equal to sign-off's again
(92.87 pF on 57,128 nets). The rules hold one model, so the three corners'
files agree.

The layout flow's own extraction, which the flow's timing and the lane's
Liberty views use, reads 7.0% more capacitance than sign-off's in the lane
and 8.2% at the top, and 13% on the median net (run r29). It differs only in
the capacitance to the wires on the layers above and below, which it counts
1.55 times as heavily. The hand-off SPEF files carried that excess up to
release 1.0. The lane's Liberty views (``lib/vrf_lane_*.lib``) still do, so
they read the lane's output delays a little late, most on small nets (under
0.5 fF +20%, 10 fF and over +5%). The block's Liberty views are built on the
hand-off SPEF files and match sign-off's parasitics.

The block's Liberty at SS was compared with flat timing of the hand-off
netlist and parasitics under the same hand-off SDC on eight ports. The model
reads setup up to 2.9 ps better than flat timing at the core_clk inputs and
4.1 ps worse at the outputs, and hold the other way round, within 4.1 ps at
every port, and within 1.3 ps on ``ring_in`` (run r39, ``readback/summary.txt``).
The session that writes the block's Liberty at SS, without input drivers,
has its worst hold at +16.8 ps (run r39; +6.5 ps in run r37, -8.8 ps on
``scan_in[102]`` in run r32). The chip's timing must still check the scan inputs' hold with its own
driver on ``scan_in``.
The model leaves out path exceptions with ``-through`` or ``-to``. Its cell
area is the sum of the cells' areas (52,539 um2 in run r39), not the outline.

The placed lane's views (``make views``, in ``build/vrf_lane/``) serve only
the top's synthesis and placement, which start before the lane is routed. The
top's clock tree, routing and sign-off use the lane's final views, and its
clock tree stage stops if the final abstract differs from the placed one.
