r24: hold repair on the routed layout, cells by class
=====================================================

The routed layouts of r20 held 5,249 hold cells in the lane and 7,240 in the
top. Repair after the tree padded every path to 10 ps of hold at FF on
placement wires, and repair at global route padded again to 10 ps on an
estimate that puts the clock about 30 ps late (core_clk insertion 295 to
328 ps at global route against 264 to 290 ps on the extracted lane). Each hold
cell of r20 was timed at FF on sign-off's parasitics in both modes, and a cell
counts as not needed where its path keeps the level's hold target (5 ps lane,
2 ps top) with the cell's own delay taken out. Chains of cells in series are
counted together.

=====================================  ===============  ===============
hold cells of r20                      lane             top
=====================================  ===============  ===============
added by placement and the tree        3,913            4,245
added at global route                  1,334            2,995
added in the eco stage                 2                0
not needed, each alone                 3,548            6,453
not needed, chains counted together    2,661            5,624
from global route, not needed alone    1,254            2,990
median hold slack, tree's cells        20.0 ps          21.0 ps
median hold slack, global route's      24.4 ps          32.1 ps
=====================================  ===============  ===============

Repair after the tree now aims at 0 ps, since placement's short wires leave
those paths 10 to 25 ps ahead once routed. Global route repairs setup only.
The eco stage pads whatever misses its target on the extracted layout (7 ps
lane, 5 ps top), one cell before a load, each kept only while the load keeps
5 ps of setup. The eco now reads the constraints after the parasitics, as
sign-off does, because the port budgets count from the mean clock arrival.
Read before, they put the lane's ``wb_data[10]`` path 3 ps off sign-off's
hold, and r24's first pass missed 5 ps there (+2.6 ps).

Both levels were run from r20's placed databases through the clock tree,
routing and eco stage, and judged by ``signoff run ... --only slack``. r24a is
the change alone, on r20's spine budgets. r24 also carries the constraint
changes made beside it (spine inputs held from 25 ps, the flow's 10 ps hold
reserve on the exec ports) and the top's tree balanced on the lanes' tree
views.

===========================  ==========  ==========  ==========  ==========
figure                       lane r20    lane r24a   lane r24    top r24
===========================  ==========  ==========  ==========  ==========
hold cells                   5,249       3,036       3,107       2,806
cells, routed                28,312      26,207      26,193      49,912
setup at SS (sign-off)       +2.0 ps     +4.9 ps     +10.6 ps    +43.3 ps
hold at FF (sign-off)        +4.3 ps     +5.1 ps     +5.8 ps     +2.5 ps
===========================  ==========  ==========  ==========  ==========

The top of r20 had setup +41.2 ps and hold +2.4 ps. Of r24's hold cells, 679
of the lane's and 1,094 of the top's still pass the test above alone, nearly
all from repair after the tree.

Two passes failed on the way. The top on r24a's lane views and its old tree
held +0.8 ps at the lanes' ``wb_data`` pins, which are bare wire at the top
and take no hold cell there. The lanes of r20 had hidden that skew with their
spare hold cells, and the tree balanced on the lanes' tree views closed it.
With a 3 ps eco target the top held +0.8 ps on one scan path
(``u_xbar.src_q[46]`` to ``u_xbar.prev_data[204]``), where the flow's
extraction read 2.2 ps better than sign-off's, so the target is now 5 ps.

Cells by class
--------------

``make cell-classes`` classifies every instance of each level's stage DEFs by
its master and by the name the flow gave it, and fails on an instance that
fits no class (``make cell-classes-bad`` adds one). Plain flops, clock gates
and cells that repair resized stay with logic. Placed is the detailed
placement, before the tree.

==============  ==========  ==========  ==========  ==========
class           lane r20    lane r24    top r20     top r24
==============  ==========  ==========  ==========  ==========
logic           13,820      13,820      29,130      29,171
scan flops      5,513       5,513       9,347       9,347
clock tree      507         507         591         593
setup repair    2,173       2,196       7,281       7,154
hold cells      5,249       3,107       7,240       2,806
port buffers    1,030       1,030       771         771
ties            20          20          70          70
cells           28,312      26,193      54,430      49,912
fill and decap  47,376      44,694      75,934      76,279
taps            3,663       3,663       3,376       3,376
==============  ==========  ==========  ==========  ==========

===================  ==========  =============  =============
level                placed      routed r20     routed r24
===================  ==========  =============  =============
vrf_lane             21,442      28,312         26,193
vrf_top, own         41,968      54,430         49,912
block (4 lanes)      127,736     167,678        154,684
===================  ==========  =============  =============

At the top, repair at global route still adds about 3,700 buffers against
slew (``load_slew``), which the class table shows under setup repair.

Not checked
-----------

Only sign-off's slack check was run on r24, not the whole sign-off, and flat
timing was not rerun. The top's power grid change of the same day is not in
r24's layouts, which kept r20's placed databases. The layout flow's hold
reserves on the lane's outputs (20 ps exec, 10 ps spine) came after r24 and
will add hold cells that r24 does not count.
