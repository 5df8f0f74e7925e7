r35: the top on the release 1.2 RTL
====================================

The top was laid out again from its release 1.2 RTL on the lane's release
views, with ``make top-finish THREADS=4`` in a working folder that held the
lane's build of run r32. The lane's RTL, constraints and layout scripts are
unchanged, so its stages were not rerun and its layout is that of runs r28
and r32. Two RTL states were run. The first held the last fill row of lanes 2
and 3 for the slot's end (slot review 1.2, findings 1 and 2); the second, of
commit 2b93333, writes fill rows in order and holds a compress's release in
the issue unit, and is the RTL of release 1.2.

==================================  =====================  =====================  =====================
figure                              release 1.1 (r31)      1.2, held fill row     1.2 (2b93333)
==================================  =====================  =====================  =====================
top cells, synthesized              38,629                 40,234                 39,522
top cells, routed                   52,054                 52,444                 52,269
setup after the tree, flow (SS)     n/a                    +16.7 ps               -12.6 ps
setup at global route, flow         n/a                    +34.8 ps               +22.5 ps
setup and hold after the eco, flow  n/a                    +39.1, +5.0 ps         +31.0, +4.8 ps
sign-off setup (SS), hold (FF)      +56.0, +2.6 ps         not judged             +37.4, +2.5 ps
==================================  =====================  =====================  =====================

The repair after the tree closed the setup miss at the tree stage, and the
routed top met setup with 31 ps at the flow's own timing. Hold was -7.2 ps at
FF after routing, and the scripted eco stage added 707 hold cells on the
routed database, which left +4.8 ps. Sign-off's timing of the final layout
(``signoff run signoff/vrf_top.toml --only slack,corners``, 471 s) passed
all 42 slack and 11 corner items, with setup +37.4 ps at SS and hold +2.5 ps
at FF. The worst setup path is the crossbar's output parity, unchanged from
release 1.1, from ``u_xbar.cur_pair_q``.

Compress stages
---------------

Worst setup slack at SS into each stage of the compress network and the new
row decisions, from sign-off's timing report (``func/SS/sta.tsv``), against
release 1.1's run r28:

==============================  ==============================  ======  ======
stage                           worst endpoint                  r35     r28
==============================  ==============================  ======  ======
word select with the bypass     ``u_xbar.zeros1_q[2]``          51 ps   217 ps
shift                           ``u_xbar.shift3_q[119]``        82 ps   99 ps
pack                            ``u_xbar.packed4_index[27]``    113 ps  117 ps
rotation and crossbar controls  ``u_xbar.poison_q[8]``          57 ps   179 ps
row decision per lane           ``u_xbar.out_row[15]``          126 ps  (new)
fill row count                  ``u_xbar.fill_count_q[14]``     93 ps   (new)
crossbar output data, parity  ``u_xbar.out_parity[55]``       37 ps   70 ps
issue unit                      ``u_issue.dest_valid[4]``       86 ps   n/a
==============================  ==============================  ======  ======

Word select takes 831 ps of the 882 ps left after the uncertainty, the shift
800 ps and the pack 769 ps, so no two of them fit in one cycle, which is the
plan's reason that a compress behind a gather cannot start before ``S' + 35``
(plan, Compress).

Not run here
------------

The first RTL state was laid out but not judged by sign-off beyond a partial
run, which was stopped when the RTL changed under it. Bench, coverage,
mutants, DRC, LVS, IR and the project's checks of release 1.2 come from the
release run r36.
