Bistort-VRF integration notes
=============================

``vrf_top`` is delivered as one hard block in ASAP7. It contains four
hardened copies of the lane partition ``vrf_lane`` and the spine between
them, and is routed on M1 to M7 with power on M8 and M9. The ports, their
budgets and the behaviour seen at them are specified in *Bistort-VRF
interface*. This page gives what the chip integrator needs beyond that: the
clocks, resets, ring and scan chains, the lane's placement rules and port
budgets, and the views that are handed off.

Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as
loading 5 fF, in both modes. Port budgets count from the mean clock arrival
at the block's own registers, which is up to 595 ps after the edge at the
``core_clk`` pin at SS. The chip's clock tree must balance the block's pin
against its own sinks with that insertion delay.

Clocks
------

===========  ===================================  =========  ========
clock        pin                                  func       shift
===========  ===================================  =========  ========
core_clk     northeast corner of the block, M7    909 ps     10 ns
ring_clk     south end of the spine               4.0 ns     10 ns
===========  ===================================  =========  ========

The two clocks are asynchronous in both modes, and no fixed phase between
them is assumed. Every path between them passes through a two-stage
``vrf_sync`` or is held data qualified by one, and is bounded by a maximum
delay with its hold check removed (one ``ring_clk`` cycle towards
``ring_clk``, one ``core_clk`` cycle towards ``core_clk``).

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

The delay from ``core_rst_n`` to every synchronizer and port gate is
bounded by one ``core_clk`` cycle (909 ps), of which the lane takes 700 ps
and the top the rest, 209 ps, for its buffers to the lane pins. The top's
buffered wire from its south-end pin to the north lanes' pins, up to 300 um,
took 137 to 171 ps at SS in runs r20 to r25, more than the 159 ps that a
lane share of 750 ps left it, while the lane's own reset tree takes about
100 ps. ``ring_rst_n`` is bounded by one
``ring_clk`` cycle, which leaves ``ring_out_frame`` its output budget behind
the ring port gate.

Ring
----

The ring runs on ``ring_clk`` and threads the top's node (hop 0), then
``u_lane0`` (1), ``u_lane1`` (2), ``u_lane3`` (3) and ``u_lane2`` (4), and
returns to ``ring_out``. The packet format, the delay of each node and the
registers are given in *Bistort-VRF interface*, section Ring.

Scan
----

Every flip-flop except the ``vrf_sync`` stages is a scan flop. A chain holds
flops of one clock only and at most 350 of them. ``scan_en`` and
``test_mode`` must be 0 in functional mode. In shift mode both are held at 1,
both clocks are driven at 10 ns by the tester, and every port has 3.0 ns in
and out.

=================  ===========  ==========
scan_in, scan_out  chains of    clock
=================  ===========  ==========
20K to 20K+17      ``u_laneK``  core_clk
20K+18, 20K+19     ``u_laneK``  ring_clk
80 to 110          top          core_clk
111                top          ring_clk
=================  ===========  ==========

``K`` is 0 to 3. The ASAP7 scan flop passes its inverted output along the
chain, so a chain inverts the data at every stage. ``test_mode`` also takes
the SRAMs out of the path and folds their inputs into the read data
registers, so the ECC logic is covered by the chains.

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
that face a lane follow its order.

The lane exposes M6 supply straps as pins. The top's M7 straps cross them at
a pitch of 20 um or less, and the lane's own drop is computed with its
supply fed only where those straps land.

Lane port budgets
-----------------

Each lane port has one budget, which the single abstract meets in all four
orientations, since only the top's wiring differs between them. The budgets
are in ``core_clk`` unless stated. The minimum is 0 except where the table
gives one.

===========================================  ===  ========  ========
ports                                        dir  clock     budget
===========================================  ===  ========  ========
op0_*, op1_*, op2_*, op_tag, op_row          out  core_clk  400 ps
op_ready, wb_valid, wb_reg, wb_row,          in   core_clk  445 ps,
wb_data, wb_parity                                          min -10 ps
wb_ready                                     out  core_clk  445 ps
core_srst_n, opreq_valid, opreq_src_en,      in   core_clk  700 ps,
opreq_src0 to 2, opreq_tag, upreq_*                         min 25 ps
down_*                                       in   core_clk  600 ps
opreq_credit, opreq_done, up_*, wr_done,     out  core_clk  650 ps
wb_done, wb_done_reg
ring_in, ring_in_frame, ring_srst_n          in   ring_clk  3.0 ns
ring_out, ring_out_frame                     out  ring_clk  3.0 ns
scan_in, scan_out (functional mode)          in,  chain's   30% of
                                             out  clock     period
core_rst_n                                   in   none      700 ps
                                                            maximum
ring_rst_n                                   in   none      4.0 ns
                                                            maximum
===========================================  ===  ========  ========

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
exception. The spine drives it straight from the check-bit generator's
registers, so it needs only their clock to output and the wire, and it takes
600 ps. The lane needs the extra 100 ps there, because ``down_valid`` also
enables the clock gate of the down buffer, whose enable is checked at the
gate about 110 ps ahead of the registers, and because the down buffer's
registers are clocked up to 30 ps before the mean at SS and up to 35 ps after
it at FF, which leaves the hold buffers no room between the two corners at
700 ps (run r16). An output needs about 170 ps: the flop's clock to output,
the inverter that follows its QN and the output buffer (115 ps after
synthesis), and the same 30 ps and 27 ps. The output budget of 650 ps leaves
the lane 259 ps, and the spine takes these outputs into registers that face
the lane pins or into its counters, well within 650 ps. For a path that
crosses the boundary, the top's part must fit within the lane's budget: from
the spine register to the lane pin on the way in, and from the lane pin to
the spine register's setup on the way out.

The ring hops from one node to the next. With 3.0 ns in and out, each node
keeps 1.0 ns of the 4.0 ns cycle, and a hop has 2.0 ns for its wire. The
ring reset comes from the spine's synchronizer and is registered at the
lane pin like the ring data. The raw resets have no budget and are bounded
as at the top.

Hand-off views
--------------

==========  ================================================  ==================
view        file                                              made by
==========  ================================================  ==================
GDS         ``build/vrf_top/final.gds``,                      the layout flow
            ``build/vrf_lane/final.gds``
LEF         ``build/vrf_lane/final/vrf_lane.lef``             ``make finish``
Liberty     ``build/vrf_lane/final/vrf_lane_ss.lib``,         ``make finish``
            ``_tt``, ``_ff``, from the routed lane with its
            extracted parasitics, one session a corner,
            without drivers
netlist     ``layout/final.v`` of each level's sign-off run   sign-off run
SPEF        ``parasitics/CORNER.spef`` of each level's run    sign-off run
SDC         ``constraints/vrf_top.func.sdc``,                 committed
            ``constraints/vrf_top.shift.sdc``
==========  ================================================  ==================

The sign-off runs write under ``build/signoff/vrf_top/`` and
``build/signoff/vrf_lane/``. The SDC files source the sign-off command's port
budget helper, which places each budget against the mean clock arrival once
the clock tree is built. They can be read again after clock tree synthesis
with ``clock_tree_built`` set to 1. With the environment variable
``SCAN_FREE`` set, the functional SDC leaves ``scan_en`` and ``test_mode``
free, so that the layout flow also repairs hold on the chains. With
``TIMING_VIEW`` set it leaves out the input drivers, which would otherwise
add the clock driver's delay to every arc of a written timing view. A flat
timing run reads both levels' netlists and the lane's parasitics once for
each copy (``make flat-timing``).

The placed lane's views (``make views``, in ``build/vrf_lane/``) serve only
the top's synthesis and placement, which start before the lane is routed. The
top's clock tree, routing and sign-off use the final views, and its clock tree
stage stops if the final abstract differs from the placed one.
