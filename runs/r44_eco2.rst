r44: ECO 2, release 1.4, and release 1.3's hand-off
===================================================

A compress whose successor fetched its mask during the compress's row stream
could overrun a lane's two-entry down-bus buffer: while the fill rows lasted,
the spine sent the lane a row at every edge, and a mask row of the next
compress and a data row of the running one could read one bank at two
consecutive edges while two rows of that bank fell due. The next row was lost,
a destination row kept its old contents, and a later read never completed.
ECO 2 keeps the waiting compress's mask fetch out of the two banks that the
running compress reads in that lane around each free cycle (*ECO 2: compress
down-bus buffer*). The change is in the sequencer alone, so the lane keeps
ECO 1's routed layout and the top is laid out again from the patched sources
by the release's own flow and settings.

Runs
----

Run r44 began with an empty build folder on a clean checkout of commit
``681027b`` (release 1.3's documents), and the folder was moved to later
commits as the ECO's files landed. Every stage is redone when the content of
its inputs changes, so the stages that a later commit did not touch were kept.

====================================================  ==========  ===============  ==========
step                                                  commit      UTC              time
====================================================  ==========  ===============  ==========
``make -j2 finish top-finish THREADS=4``              ``681027b`` 23:29 to 23:43   14 min
``make eco-layout THREADS=4``                         ``9303199`` 23:43 to 23:45   2 min
``make eco-signoff-lane THREADS=4 SIGNOFF_JOBS=14``   ``9303199`` 23:45 to 00:19   34 min
``make eco2-top THREADS=4``                           ``4e1158d`` 00:32 to 00:46   14 min
``make eco-signoff-top THREADS=4 SIGNOFF_JOBS=8``     ``f830bca`` 00:38 to 01:43   65 min
``make eco2-signoff-top THREADS=4 SIGNOFF_JOBS=8``    ``f830bca`` 00:46 to 02:02   76 min
``make eco-project-checks THREADS=4``                 ``74a1a72`` 02:01 to 02:10   9 min
``make eco2-project-checks THREADS=4``                ``74a1a72`` 02:02 to 02:13   11 min
``make eco-handoff THREADS=4``                        ``74a1a72`` 02:10 to 02:19   8 min
``make eco2-handoff THREADS=4``                       ``74a1a72`` 02:13 to 02:20   7 min
ECO 2 top's verdict run (below)                       ``74a1a72`` 02:36 to 03:58   81 min
====================================================  ==========  ===============  ==========

Both sign-offs ran with ``SIGNOFF_FLAGS=--record``. The release's final
DEFs have run r39's digests (lane ``e3dcfa0e...``, top ``f58fc124...``), so
release 1.2 was not signed off again: its figures are run r43's.

The first sign-off of the ECO 2 top ended in SIGNOFF FAIL on exactly the two
rows of release 1.2 (permute cycles 35 against 32, port buffers), because it
started at ``f830bca``, before ``signoff/pending`` named them for
``vrf_top_eco2``. The command reads the list as it starts. It was run again
on the same files at ``74a1a72`` into its own folder
(``signoff run signoff/vrf_top_eco2.toml -j 8 --record --out
build/signoff/vrf_top_eco2_open``), and that run gives the verdict, SIGNOFF
OPEN with 29 checks passed and the same figures as the first. The
project's checks and the hand-off read the netlists and parasitics of the
first run. The release lane's drop at SS was taken in a partial run
(``--only power,ir``) on the lane of this folder before the ECO.

ECO 2 top layout
----------------

The top's synthesis gave 39,726 cells and 10,705 flops (release 1.2: 39,723
and 10,701), so the rule costs 4 flops and a few gates. The flow's own timing
after its eco stage gave setup +7.0 ps at SS and hold +4.9 ps (release 1.2's
layout: +45.6 and +4.9 ps). The worst setup path of the flow's session is
the output ``scan_out[1]`` of ``u_lane0`` to its port, and the next is the
crossbar's ``beat[187]`` to ``poison_q[9]``. Neither touches the sequencer:
the new placement moved the crossbar's poison logic and the port's wire.
Sign-off, on its own extraction, gives +28.1 ps on the crossbar path and
+44.5 ps on the ``scan_out[1]`` output. The lane clock pins arrive at 177.9
to 179.7 ps at SS and the top's registers at 407.9 to 434.9 ps. Detailed route
left no violation (sign-off's ``router_violations`` 0).

Before and after
----------------

============================================  ======================  ======================
figure                                        release 1.3             release 1.4 (r44)
============================================  ======================  ======================
top verdict                                   SIGNOFF OPEN, 28        SIGNOFF OPEN, 29 passed
                                              passed (r44)
top frozen                                    tool row                ports, pins, pin order,
                                                                      outline unchanged
top setup SS, hold FF (sign-off)              +47.0, +4.1 ps          +28.1, +4.2 ps
flat setup SS, hold SS and FF                 +43.7, +16.8 ps (r43)   +6.7, +8.2 and +4.2 ps
hand-off read-back, flat SS setup, hold       +51.3, +16.8 ps         +22.7, +8.2 ps
top cells synthesized, placed, routed         39,723, 43,570, 52,906  39,726, 43,602, 52,981
block cells placed, routed                    129,338, 160,850        129,370, 160,925
top IR drop at SS, VDD and VSS                1.56%, 1.74%            1.56%, 1.74%
lane IR drop at SS, VDD and VSS               0.88%, 0.89%            0.88%, 0.89%
block power at SS (workload)                  225.8 mW                225.4 mW
top mutants (all, control)                    29/30, 20/20            29/30, 20/20
top coverage, lines and branches              99.93%, 99.80%          99.93%, 99.80%
down-bus cases on the testbench               fail (lane assertion)   pass
hand-off                                      48 files, read back     48 files, read back
============================================  ======================  ======================

The flat setup of +6.7 ps is the output ``scan_out[1]``, whose budget is 30%
of the period, from ``u_lane0``'s last chain flop through the lane's output
and the top's wire. Both coverage columns are the top's without the
crossbar's op default excluded (the exclusion could not name it alone), with
that line the only one not covered.

ECO 2 project checks (``build/eco2/flow/signoff_logs/project.txt``):

.. code-block:: text

   eco2-bench-release passed
   check-layout passed
   check-layout-bad passed
   sources-current passed
   check-port-buffers passed
   check-port-buffers-bad passed
   sim-models passed
   sim-models-bad passed
   scan-sim passed
   scan-sim-bad passed
   reset-sim passed
   reset-sim-bad passed
   flat-timing passed
   flat-timing-bad passed
   cell-classes passed
   cell-classes-bad passed

Release 1.3's 18 project checks passed as in r43, and its hand-off now holds
the ECO lane: its flat netlist links 160,886 instances (r43's overwritten
one had 160,778), and the read-back flat session gives setup +51.3 ps and
hold +16.8 ps at SS. Excerpts of the sign-off logs are in
``excerpts/r44_*.txt``.

What was not done
-----------------

* The ECO 2 review's four findings are minor and change no RTL. A compress
  accepted late in a running compress's slot can start up to 3 cycles late
  (findings 1 and 2), which the interface now states.
* Release 1.2 was not signed off again in this run; its final DEFs equal
  r39's by digest.
* ``make -C formal`` and ``make equiv-sequencer`` were not run for ECO 2.
* Commits ``e038fd7`` and ``d639c72`` came after the run and share the ECO
  recipes between the two ECOs. Only ``make eco-bench-release``, ``make
  eco2-bench-release`` and ``make eco2-project-checks`` with three of its
  checks were run on that form, in a working folder, and passed.
* The three hand mutants of ECO 2's logic that the testbench misses are
  listed in the README's open items.
