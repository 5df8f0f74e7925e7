r29: hand-off parasitics against sign-off's extraction
======================================================

The hand-off SPEF files of release 1.0 carry 7.0% (lane) and 8.2% (top) more
total capacitance than sign-off's extraction of the same layouts, and 13% more
on the median net of each. Run r29 compared the two net by net and extracted
the r28 databases again with the layout flow's extraction under other
settings, and with OpenRCX, to find out why. Nothing in the flow was changed.

Cause
-----

Both extractions read the same layout with the kit's ``rcx_patterns.rules``
and default options (coupling threshold 0.1 fF, ``-cc_model`` 10,
``-context_depth`` 5). The flow's extraction of ``final.def`` gives exactly
the SPEF of ``11_eco.odb``, and OpenRCX on ``final.def`` (run in the build
folder) gives exactly sign-off's capacitances, so the difference lies in the
two extractors' reading of the rules, not in the layout or the settings.

It comes from the wires on the layers above and below. With
``-context_depth 0`` both extractors leave those layers out, and their totals
agree within 1.4% in the lane and 1.8% at the top. The layers above and below
then add 1.55 times as much in the flow's extraction as in OpenRCX:

=====  ===============================  ===============  ===============
level  extraction                       depth 0 (pF)     default (pF)
=====  ===============================  ===============  ===============
lane   flow                             54.66            64.47
lane   OpenRCX, as sign-off             53.88            60.23
top    flow                             79.27            95.73
top    OpenRCX, as sign-off             77.85            88.44
=====  ===============================  ===============  ===============

The excess is therefore largest, for its size, on short nets and on the
lower layers. A least-squares fit of each net's
capacitance to its routed length by layer (from ``final.def``) gives the flow
15% (top) to 18% (lane) more per um on M2, 6 to 9% more on M3 to M5, and 4 to
7% less on the highest routed layer (M6 in the lane, M7 at the top). The flow
also grounds every coupling under the threshold, where OpenRCX writes 105,518
(lane) and 171,458 (top) coupling entries of zero value. That changes the split
(ground 57% and 62% higher, coupling 28% and 35% lower) but not the totals.
Resistance is 1.5% (lane) and 1.7% (top) lower in the flow's files.

Settings tried
--------------

All on the r28 lane database at SS, sign-off's total being 60.23 pF:

==========================================  ==========  ==========  ===========
flow extraction                             total (pF)  total       median net
==========================================  ==========  ==========  ===========
as in r28 (``handoff_extract.tcl``)         64.47       +7.0%       +13.1%
without ``setRC.tcl``                       64.47       +7.0%       +13.1%
``define_process_corner -ext_model_index``  64.47       +7.0%       +13.1%
``-coupling_threshold`` 0.1 or 0            64.47       +7.0%       +13.1%
``-cc_model`` 5 or 10                       64.47       +7.0%       +13.1%
``-cc_model 2``                             63.57       +5.5%       +11.1%
``-cc_model 1``                             60.43       +0.3%       +6.0%
``-context_depth 2``                        63.98       +6.2%       +11.1%
``-context_depth 1``                        61.55       +2.2%       +5.6%
``-context_depth 0``                        54.66       -9.3%       -9.3%
the router's older extraction engines       63.54       +5.5%       +8.3%
decap cells removed                         64.29       +6.7%       +12.6%
filler or tap cells removed                 64.47       +7.0%       +13.1%
cut resistances set as sign-off sets them   64.47       +7.0%       +13.1%
read from ``final.def``                     64.47       +7.0%       +13.1%
==========================================  ==========  ==========  ===========

The rules file holds a single model, so the corner settings change nothing,
and the flow's SS, TT and FF files carry the same values to the last digit
or so. The clock nets add 0.21 pF (lane) and 0.37 pF (top) of the excess,
9.0% and 14.0% over sign-off's on those nets.

The only options that move the totals narrow the reach of the extraction.
That trades one error for another. With ``-context_depth 1`` on both levels
the top's total came within 2.8% of sign-off's, but flat timing moved further
from timing on sign-off's parasitics at the ports (below). No setting was
adopted, and the figures and the direction of the error went into the
integration notes.

Timing
------

Flat timing of the hand-off netlists under ``sdc/vrf_top.func.ss.sdc`` at SS
(the read-back's flat session), with three sets of parasitics for both
levels:

==================  ===============  ===============  ===================
slack (ps)          hand-off, r28    sign-off's       ``-context_depth 1``
==================  ===============  ===============  ===================
worst setup         42.8             51.3             47.3
worst hold          14.0             12.9             14.1
store_data[0]       277.3, 61.9      280.9, 58.7      285.5, 54.4
scan_out[0]         170.0, 317.6     175.1, 313.7     183.9, 305.0
issue_valid         138.5, 104.7     139.9, 106.9     137.3, 109.1
load_data[0]        219.2, 87.7      218.4, 88.5      213.1, 94.4
==================  ===============  ===============  ===================

Port rows give setup, hold. The hand-off parasitics read setup 8.5 ps worse
and hold 1.1 ps better than sign-off's at the worst endpoint, and hold at
the outputs up to 3.9 ps better.

What was run
------------

* A small SPEF reader and comparison in the build folder (``diag/``), per net
  total, ground, coupling and resistance, on ``handoff/spef/*_ss.spef`` and
  ``signoff/*/parasitics/SS.spef`` of run r28.
* One extraction a session of the router on ``11_eco.odb`` (or
  ``final.def``) of each level, with the libraries and LEFs of the hand-off
  session, an option or setting at a time. Each extraction took 2 to 6 s.
* OpenRCX in openroad on ``final.def`` of each level with the same rules, by
  default and with ``-context_depth 0`` and 1.
* The read-back's flat session (``flow/handoff_readback.tcl``,
  ``READBACK=flat``) on link copies of r28's hand-off folder, with the
  ``_ss`` SPEF files of both levels replaced.

Only SS was compared, since the other corners' files carry the same values.
The lane's Liberty views, which are written from the same extraction, were
not changed and not compared against views from sign-off's parasitics.

Fix
---

The hand-off SPEF files are now extracted by OpenROAD's extractor from each
level's ``final.def`` with the platform's via resistances
(``flow/handoff_rcx.tcl``, ``run_extract`` in ``tools/tools.mk``). On the
final DEFs of run r28 that gave the same totals as sign-off's files at SS,
net for net:

=====  ==========================  ==========================
level  capacitance, hand-off       resistance, hand-off
       against sign-off's          against sign-off's
=====  ==========================  ==========================
lane   60.2338 pF, ratio 1.0000    median net ratio 1.0000
top    88.4373 pF, ratio 1.0000    median net ratio 1.0000
=====  ==========================  ==========================

Without the via resistances the capacitance already matched and the median
net's resistance was 0.46 of sign-off's. The lane's Liberty views and the
layout flow's own timing still use the router's extraction.
