r23: the top's grid sized from its current
==========================================

The top's whole run r21 failed static IR drop at 3.63% on VDD and 3.27% on
VSS against its 2.0%, with one source point a bump. Spreading each bump over
its 16 um pad (r22) left 2.12% and 2.21%. The worst points were the lanes'
nodes (``u_lane3`` at 299.95, 220.25 and ``u_lane2`` at 300.03, 70.34), where
the four lanes draw 214 mW of the block's 230 mW.

The plan's power section (Top grid) now derives the straps from that current.
The M8 and M9 straps of 1.6 um at a 21.6 um pitch made a sheet of 5.4 ohm a
square per rail in each direction, and the spreading drop around a bump alone
came to about 1.0% at a lane's 3.6 uA/um2. M8 and M9 carry power only, so they
now take the layer's largest width, 2.0 um, at half the pitch, 10.8 um, which
brings the sheet to 2.2 ohm a square. M7 keeps its straps, since its tracks
carry the top's signals, and its share falls with the shorter segments between
M8 straps. The M9 offset moved from 4.0 to 2.6 um so that each rail has nine
bump columns, 43.2 um apart and half a column from the other rail's, as before.
``flow/power_sources.py`` now takes the column pitch in micrometres
(``--bump-columns 43.2``) rather than a fixed strap stride, because the strap
pitch changed under it.

The run was ``signoff run --only levels,ir`` on a top layout made with the new
grid (``make top-finish`` in a scratch build folder), with the lanes' power
taken from the lane's passing whole run (r20) through the levels check.

=================  ==================  ==================
figure             r22                 r23
=================  ==================  ==================
M8, M9 straps      1.6 um at 21.6 um   2.0 um at 10.8 um
bump points        270 + 270           270 + 270
drop VDD           2.12% (14.9 mV)     1.28% (8.98 mV)
drop VSS           2.21% (15.4 mV)     1.43% (9.98 mV)
worst node         ``u_lane3``         ``u_lane2``
=================  ==================  ==================

With the lane's r20 drop of 0.72% (VDD) and 0.81% (VSS), the two levels add
to 2.00% and 2.24% against the specification's 3%. The lane's own drop is
measured again in the closing whole runs, since its layout changes with the
hold repair, but its grid and its source points do not change: the top's M7
straps lie where they did.

Retry of the port-buffer item
-----------------------------

The electrical check was run again alone on the r21 layout with sign-off
1.6d (``signoff run signoff/vrf_top.toml --only electrical``, 471 s). It
gives the same item as before: 2,396 ports meet logic with no buffer or pad
between, all of them exec ports that join the lanes' pins, whose buffers lie
inside the lane's abstract. The tool row stays, and ``make
check-port-buffers`` stands in for it.
