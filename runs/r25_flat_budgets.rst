r25: flat timing within the budget table, and the top's tree on the lanes' mean
================================================================================

Flat timing on the r20 layouts (``make flat-timing``) found 95 failures of
four kinds at the lane pins, while flat slack was positive. Each was traced in
the paths and fixed at the level that owns it. The table of lane port budgets
changed only where its derivation was wrong, and doc/integration.rst (Lane
port budgets) gives the new derivation. Run r25 took both levels through the
flow with these changes and the hold repair of r24, then sign-off's slack and
clocks groups, then flat timing on sign-off's netlists and parasitics.

Budget splits
-------------

Exec inputs at SS, top's part 454.3 of 445 ps (``u_lane3/wb_row[0]``, 4 pins).
The top's repair after the tree had put a hold buffer on the bare wire to the
lane pin::

    410.0  857.1  input external delay
      5.2         lane3_wb_row[0]
     31.2         hold4258/Y (BUFx2)
      2.9  897.9  u_lane3/hold5716/A     (lane's mean 443.6)

The nets are dont_touch, but hold repair inside setup repair still buffered
them. The top's hold there was only about 2 ps, from a minimum of 0 with wire
alone. The derivation already allowed 10 ps between the top's and the lanes'
mean clock arrival for setup, so the lane now holds its exec inputs against a
minimum of -10 ps, and the top's layout flow leaves their hold to the lanes.
Sign-off still times hold there at both levels.

Spine inputs at SS, lane's part 1.1 ps over its 209 ps (``u_lane1/upreq_row[0]``,
5 pins). The path runs through the input buffer (37.4 ps behind a 63.8 ps edge),
the bank decode (35.2 and 9.9 ps), a hold buffer (22.9 ps) and an AND2 into
``up_bank_q``. The lane clocks those registers up to 23 ps after its mean at FF,
so a minimum of 0 forced hold buffers onto every spine input (two HB2 cells,
93 ps, on ``opreq_src2[0]``). The spine holds these inputs at least 34 ps after
the lane's mean at FF, so their minimum is now 25 ps in both modes.

Exec inputs at FF, top's hold 0.2 ps under its minimum (76 pins), and operand
outputs at FF, lane's hold 1.0 ps under its share (10 pins). The first is the
lanes' mean arriving up to 1 ps after the block's, with bare wire and a
minimum of 0, and the -10 ps minimum covers it. The second comes from flat
timing, which removes no clock pessimism inside the lane on a path through a
lane port, while the lane alone credits about 20 ps (``row_q[46]``, clocked
behind its port gate at 235.2 ps). The lane's layout flow now holds its ports
past the table's minimums, by 10 ps at the exec inputs and 20 ps at every
output. Sign-off times the table.

Clock skew
----------

The longest core_clk branch was the top's own (``u_xbar.zero_q[7]`` at
463.6 ps, twelve buffers deep) and the shortest a lane register (371.4 ps).
The tree builder balances the top's registers against the latest register of
the lane's view, not the lanes' mean: lowering that figure in the view by 20 ps
moved the top's registers from 480-492 to 465-476 ps. ``flow/lane_final_views.tcl``
now writes a copy of each view whose latest register lies midway between the
lanes' mean and latest, which only the top's tree reads (the mean itself put
the top's registers 14 ps early). The block's skew is now a lane's own spread
plus the spread between lane pins.

==========================================  ===============  ===============
figure (flat, SS)                           r20              r25
==========================================  ===============  ===============
failures against the budget table           95 of 4 kinds    0
flat setup at SS                            +32.5 ps         +40.1 ps
flat hold at FF                             +1.6 ps          +2.7 ps
core_clk insertion, derated                 371.3 to 463.6   367.3 to 452.5
core_clk skew, derated (nominal)            92.3 (50.6) ps   85.2 (44.3) ps
top's registers, spread derated (nominal)   84.0 (42.0) ps   70.2 (28.6) ps
each lane, spread derated                   82.8 ps          83.7 ps
ring_clk skew, derated                      38.8 ps          36.9 ps
lane sign-off setup, hold                   +2.0, +4.3 ps    +19.7, +5.5 ps
top sign-off setup, hold                    +41.2, +2.4 ps   +53.9, +2.7 ps
routed cells, lane and top                  28,312, 54,430   26,552, 50,358
==========================================  ===============  ===============

The derates add about 60 ps between a sink's early and late arrival at this
insertion, which is why 44 ps of nominal skew reads as 85 ps. Tightening the
lane's own tree did not help (a skew bound of 10 ps gave the same tree, and
clusters of 12 and 30 spread it more). The top's placement against the lanes
moves by about 10 ps from run to run.

r25 ran on the RTL before the second mask buffer. The top's clock-tree check
in sign-off's clocks group was stopped after 30 minutes, and the lane's sdc,
constrained and exceptions checks were not run on the new port entries, so
they are judged in the closing whole runs. The reset bound from ``core_rst_n``
to the lane pins takes between 137 and 171 ps of the top's 159 ps from run to
run (152 ps in r25), because the top's SDC bounds only the whole cycle.
