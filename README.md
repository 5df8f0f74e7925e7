# Bistort-VRF

Bistort-VRF is the ECC-protected vector register file and permute network of
one core of a server vector processor, built in ASAP7 for a core clock of
909 ps at the SS corner. It holds 64 vector registers of 1 KB under a Hsiao
(39,32) SEC-DED code in 32 SRAM macros, streams three 128-bit operands a cycle
to each of four execution lanes, takes their writeback, and moves 256-bit
groups between lanes through a crossbar in a central spine for slides,
gathers, compresses, loads and stores. The four lanes are one hardened
partition (`vrf_lane`) placed in four orientations around the spine
(`vrf_top`).

<img src="doc/images/vrf_top_final.png" width="480" alt="routed vrf_top: four lanes around the spine">

Both levels are routed, filled and streamed to GDS, with the lane's GDS
merged into the top, from one `make signoff` on a clean checkout, and the
views for chip integration are built from them by `make handoff` (release
1.1, run r32). The lane is signed off (SIGNOFF PASS). The block is not signed
off: the top ends in SIGNOFF OPEN with 27 checks passed and two items listed
in [signoff/pending](signoff/pending). A compress right behind a gather takes
36 cycles against the specification's 32 (39 in release 1.0), and the
port-buffer check cannot see the buffers inside the lane's abstract (a tool
row, with `make check-port-buffers` in its place). The RTL is frozen (see RTL
freeze).

## Release 1.1

Release 1.1 is commit `fd61bff` built by run r32: `make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` on a clean checkout (87 minutes), then
`make handoff` in the same folder (6 minutes). Later commits change only the
documents, the run records, the figures that the run recorded in
`runs/signoff.csv`, the text of the pending rows and the layout picture.

| level | verdict | open items |
|---|---|---|
| vrf_lane | SIGNOFF PASS, 28 checks passed | none |
| vrf_top | SIGNOFF OPEN, 27 checks passed | goals: `bench_permute_register_cycles` 36 against 32, because behind a gather mask row 0 of a compress, which lies in lane 0, can be read only after the gather's last read of lane 0, and the four stages of mask selection each take most of a cycle at SS (second attempt); electrical: `port_buffers`, a tool row, because the check cannot see the port buffers inside the lane's abstract (`make check-port-buffers`: 1,039 of 1,039 lane pins buffered) |
| block | not signed off | the two rows above, both in [signoff/pending](signoff/pending) |

What changed from release 1.0 (commit `40f24a1`, run r28):

* A compress streams its mask rows into the one of two mask buffers that no
  other compress holds, starts 4 cycles after mask row 0 and 2 after its
  last row are read, and derives poison per data group. A slide down by an
  odd group count reads group `k + 1` first and again beside group `k`. The
  lane's RTL and layout are unchanged.
* The testbench measures 48 triples besides the 80 pairs, and holds new cases
  from the review of the schedule and for the surviving mutants.
* The hand-off SPEF files come from the open extractor and equal sign-off's
  parasitics (they carried 7 to 8% more capacitance in release 1.0).

| figure | release 1.0 (r28) | release 1.1 (r32) |
|---|---|---|
| permute register cycles, worst | 39 | 36 |
| compress after a gather, 8/16/32/64-bit | 39/38/37/37 | 36/36/36/36 |
| slide down after a gather (odd group count) | 33 | 32 |
| every other pair, triples | 32, not run | 32, 36 (a compress behind a gather) |
| compress start on an idle block | A + 10 (8-bit), A + 9 | A + 8 |
| permute latency, idle block | 9 | 9 |
| top's own cells synthesized, routed | 40,603, 52,821 | 38,629, 52,054 |
| top setup SS, hold FF (sign-off) | +61.6, +3.6 ps | +56.0, +2.6 ps |
| flat timing, setup SS, hold FF | +44.9, +3.6 ps | +51.3, +2.5 ps |
| IR drop, top VDD and VSS | 1.28%, 1.42% | 1.28%, 1.42% |
| mutants top (all, control), lane | 29/30, 19/20; 29/30, 18/20 | 29/30, 20/20; 29/30, 19/20 |

`make handoff` writes every view into `build/handoff/` and lists each file
with its size and digest in `build/handoff/MANIFEST.txt`. Nothing built is
committed. [doc/integration.rst](doc/integration.rst) describes each view,
how it was derived and what the integrator must match.

| view | files in `build/handoff/` |
|---|---|
| GDS | `gds/vrf_top.gds` (the lanes merged in), `gds/vrf_lane.gds` |
| LEF | `lef/vrf_top.lef`, `lef/vrf_lane.lef` |
| Liberty | `lib/vrf_top_{ss,tt,ff}.lib`, `lib/vrf_lane_{ss,tt,ff}.lib` |
| netlist | `netlist/vrf_top_flat.v`, `netlist/vrf_top.v`, `netlist/vrf_lane.v` |
| SPEF | `spef/vrf_top_{ss,tt,ff}.spef`, `spef/vrf_lane_{ss,tt,ff}.spef`, `spef/read_parasitics.tcl` |
| SDC | `sdc/vrf_top.{func,shift}.{ss,tt,ff}.sdc` |
| lane | `lane/vrf_lane_pins.txt`, `lane/vrf_lane_budgets.csv` |
| reports | `timing/` (flat timing), `readback/` (every view read back) |

## Release 1.0

Release 1.0 is commit `40f24a1` built by run r28 ([runs/r28_release.rst](runs/r28_release.rst)).
Its lane passed sign-off and its top ended in SIGNOFF OPEN with the same two
open items, the permute goal at 39 cycles.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty,
hold at FF, on extracted parasitics. The SRAMs have a typical timing view
only, so every figure that rests on them is an estimate. Runs are described
in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r32 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed; open: goals (permute cycles, listed), electrical (port buffers, tool row) | r32 |
| core clock, lane | 909 ps | setup +2.5 ps at SS, hold +4.8 ps at FF (sign-off) | r32 |
| core clock, top | 909 ps | setup +56.0 ps at SS, hold +2.6 ps at FF (sign-off, lanes by their views) | r32 |
| flat timing, both levels | no violation, boundary paths within the lane budget table | setup +51.3 ps at SS, hold +2.5 ps at FF, no budget split missed | r32 |
| block clock insertion, skew | at most 595 ps, 100 ps | core_clk 430.6 ps, 92.8 ps; ring_clk 242.1 ps, 42.5 ps (flat, SS, derated); core_clk nominal 430.9 ps, 44.3 ps in r25 | r32, r25 |
| lane clock insertion, skew | 290 ps and 40 ps nominal at SS | 230.3 to 266.0 ps, spread 35.7 ps (flow, SS) | r32 |
| lane clock pins at the top | within 10 ps, at most 220 ps | 177.1 to 180.8 ps (flow, SS) | r32 |
| operand register cycles | 16 | 16 | r32 |
| permute register cycles | 32 | 36: a compress right behind a gather, at every width; every other pair and triple 32 (listed) | r32 |
| operand latency | at most 5 cycles | 5 | r32 |
| permute latency | at most 10 cycles | 9 at destination group 31 on an idle block; rows of a slide up at a byte offset of 16 or more can take 11 (model, listed below) | r32, r30 |
| lane utilization | 54% at placement, within a point | 54.2% placed (r09), 56.6% routed | r09, r32 |
| block outline | about 1.3 : 1, at most 110,200 um2 | 378.432 x 291.060 um (1.30), 110,146 um2; lane 153.792 x 138.240 um, 21,260 um2 (at most 21,300) | r32 |
| channels between lanes | at most 12 um | 10.008 um | r32 |
| lane cells | estimate 24,000, limits' plan 48,000 (synthesis may hold 1.5 times) | 19,719 synthesized, 21,442 placed, 26,959 routed | r32 |
| top's own cells | requirement's estimate 18,000, plan 38,620 derived by unit, specification's limit 36,000 (synthesis may hold 1.5 times) | 38,629 synthesized, 42,117 placed, 52,054 routed | r32 |
| all cells as placed | requirement's estimate 114,000, plan 134,620 (4 x 24,000 + 38,620) | 127,885 placed, 159,890 routed | r32 |
| SLVT share | at most 35% of cells | lane 13.2%, top 14.2%, block 13.5% | r32 |
| scan chain length | at most 350 flops | at most 339 | r32 |
| scan shift, every chain | each chain shifts a pattern through | lane 20 chains, top 112 chains, none failed | r32 |
| control outputs after reset | none unknown in four-state simulation | none of 12 (lane) and 28 (top) | r32 |
| static IR drop | at most 3% (1.0% lane, 2.0% top) | lane VDD 0.72%, VSS 0.80%; top VDD 1.28%, VSS 1.42% with the lanes' power; both levels 2.00% and 2.22% | r32 |
| routing layers | lane M1 to M6, top to M7 | 0 router violations at both levels, routing and drc checks pass | r32 |
| testbench mutants | 26 of 30, 14 of 20 in control logic | top 29, 20; lane 29, 19; each survivor answered by a proof (`make -C formal`) | r32 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | r32 |

## Documents

* [doc/plan.rst](doc/plan.rst): the plan, which is the specification with
  its floorplan, clocking and power.
* [doc/interface.rst](doc/interface.rst): ports, commands, timing at the
  ports and ring registers, the reference for the testbench.
* [doc/integration.rst](doc/integration.rst): integration notes and the
  lane's port budget table.
* [doc/design_review.rst](doc/design_review.rst): the review findings and
  their fixes.
* [runs/](runs/README.rst): the table of runs and their records.

## Building and testing

The test command, which CI runs from a clean checkout, is

    bash .ci/run

It calls `make ci`: the sign-off command's lock, design, testbench, coverage
and mutant checks at both levels, the reference model's unit tests, the
lane's flow through placement with its stage checks (each also shown failing
on a bad input from `tests/cases/`), the equivalence of the placed lane's
netlist with the RTL, the sign-off command's early checks on both levels (the
top's on the routed lane's views, so CI also takes the lane to its final
layout), the floorplan check and the check that the lane's budget table in
the integration notes is what its generator gives from the constraints.

| command | what it does |
|---|---|
| `make lane`, `make top` | the flow through placement and timing at SS |
| `make finish` | the lane on to clock tree, routing, fill, eco, DEF, GDS and its final LEF and Liberty, one corner a session |
| `make top-finish` | the top on the lane's final views to its DEF and GDS, with the lane's GDS merged in |
| `make signoff` | both levels to GDS, `signoff` on the lane and then on the top, then the project's checks (outside CI, 87 minutes in run r32; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets sign-off's jobs) |
| `make handoff` | after `make signoff`, every view for chip integration into `build/handoff/`, each read back and each read-back check shown failing on a bad input (6 minutes in run r32) |
| `make -C formal` | the proofs that each surviving mutant changes no value the block uses, and their bad inputs, each of which must fail (about 12 minutes, outside CI and `make signoff`) |
| `make unit-cells` | the top's own cells by unit in a synthesized netlist, flat and with each unit synthesized alone, for the plan's size derivation |
| `make project-checks` | the project's own checks on the sign-off runs' netlists and parasitics and on the final DEFs, each beside a target that shows it failing on a bad input |
| `make final-pictures` | the layout pictures in `doc/images/` |

The project's own checks cover what the sign-off command does not measure:
flat timing across both levels at SS and FF in both modes with the clock
insertion and skew at every sink (`make flat-timing`), scan shift through
every chain and a four-state reset simulation on the gate-level netlists
(`make scan-sim`, `make reset-sim`), the SLVT share, utilization, channels,
outline and pins on tracks (`make check-layout`), the power source points
against their generator (`make sources-current`), the lane's port buffers
(`make check-port-buffers`) and the cells of each level as placed and as
routed by class (`make cell-classes`).

The project needs the installed sign-off command `signoff` (its `signoff
help` describes the checks), the ASAP7 platform of the open flow under
`$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence
tools. These tools, their versions and which step each one runs are listed in
[tools/README.rst](tools/README.rst), the only place that names them.

## RTL freeze

The RTL is frozen from run r20 on. Any later change to `rtl/` needs a reason
from a report, a review or a failing test, and coverage is part of CI. The
last two changes before the freeze had such reasons: the issue, load and
store gates take private copies of the internal reset (the bench run
`reset_short` failed on a sub-cycle reset pulse), and the RTL assertions
wait for the internal reset (sign-off's gate-level runs from random states
failed at the top). Neither changed a netlist cell count.

One change followed the freeze, and both levels went through the flow again
after it. The spine keeps a second compress mask buffer: mask rows are
fetched as soon as a lane is free, and a compress's mask is copied into the
buffer that its groups read as its slot starts. The reason was a review of
run r10 against the specification: back-to-back byte compresses took 33
cycles against 32, and a compress behind a compress of another width up to
36, while the testbench measured permute_register_cycles on slides only.
The bench now measures every kind after every kind at 8 to 64-bit elements
against the model's slot starts. A compress behind a slide or a compress now
starts 32 cycles after it. The top's own logic grew from 38,874 to 40,603
synthesized cells (1,024 mask flops), and the lane's RTL is unchanged.

A second change is release 1.1. Its reason was the permute goal's row in
release 1.0, whose stated cause (up-bus bandwidth behind a gather) did not
hold against the plan's own schedule. The schedule was worked cycle by cycle
in the model first (run r30), reviewed by someone with no part in it (the
design review, section Release 1.1 slot review), and then carried by the
spine's sequencer and crossbar: the streamed compress mask, and the second
read of group `k + 1` in an odd slide down, which the review's first
finding required. The lane's RTL is unchanged. The top's own logic went from
40,603 to 38,629 synthesized cells.

Cells as placed are counted after detailed placement, before the clock tree,
and fill, decap and tap cells are not counted (`make cell-classes`, run r32).
The plan's figures are synthesized cells. The top's own figure is derived unit
by unit in the plan (section Sizes), and `make unit-cells` counts the top's
own cells by unit in a synthesized netlist.

| level | requirement's estimate | plan | cells synthesized | cells placed | cells routed | die | outline |
|---|---|---|---|---|---|---|---|
| vrf_lane | 24,000 | 24,000 | 19,719 | 21,442 | 26,959 | 21,260 um2 | 153.792 x 138.240 um |
| vrf_top, own logic | 18,000 | 38,620 | 38,629 | 42,117 | 52,054 | 110,146 um2 with the lanes | 378.432 x 291.060 um (1.30 : 1) |
| block | 114,000 | 134,620 | | 127,885 | 159,890 | | |

The routed cells by class are in [runs/r24_hold_repair.rst](runs/r24_hold_repair.rst)
(method) and `runs/excerpts/r32_project_checks.txt` (run r32).

## Open items

Open sign-off items stand in [signoff/pending](signoff/pending) with their
figures and causes.

* Permute register cycles (top goal, listed): 36 against 32 for a compress
  right behind a gather, the second attempt (39 in release 1.0). The gather
  reads lane 0 at every edge to its `S + 31`, so the compress's mask row 0,
  which lies in lane 0, reaches its buffer at the gather's `S + 36`, and
  the four mask stages before the crossbar each take most of a cycle at SS.
  The plan (section Compress) gives the limit cycle by cycle. Every other
  pair and triple takes 32.
* Permute latency per row: the lower row of a slide up at a byte offset of
  16 or more needs only the older source group and is written 10 cycles
  after it, and 11 when a read of an odd group count takes its bank (run
  r30, in both releases). The testbench's figure (9, at destination group 31
  on an idle block) does not see it, and it is not fixed in release 1.1 (the
  plan, Permute slots).
* Port buffers (top, tool row): the 2,400 exec ports meet the lanes' pins,
  whose buffers lie inside the lane's abstract. `make check-port-buffers`
  stands in (1,039 of 1,039 lane signal pins buffered).
* The top's own logic has 38,629 cells synthesized, against the
  requirement's estimate of 18,000 and the specification's limit of 36,000
  (synthesis may hold 1.5 times). The plan derives 38,620 cells by unit,
  most of them in the crossbar's byte select, compress networks and two mask
  buffers and in the load and store port's registers. The block holds
  127,885 cells as placed against the requirement's estimate of 114,000 and
  the plan's 134,620.
* Mutant survivors of run r32: at the top `rot_valid[47]` stuck at 1, and at
  the lane a staging clock gate's inverted clock and `older_q` stuck at 0.
  None of them changes a value the block uses, and each has a completed
  proof (`make -C formal`, the design review, section Surviving mutants for
  release 1.1), with the limits stated there (the `older_q` proof covers
  four bits of the SRAM word and assumes no second row for one word while
  the first is buffered). Both writeback mutants of release 1.0 are killed.
  The per-byte part of the compress's poison logic cannot be reached,
  because the register file marks a whole word bad, so no test reaches it.
* The flat core_clk skew is 92.8 ps derated against 100 ps: the top's
  registers lie inside the lanes' spread, and the lane's own tree (89.6 ps
  derated) sets it.
* The hand-off SPEF files now equal sign-off's parasitics (run r29's fix),
  but the lane's Liberty views, which the top's layout reads, still come
  from the router's extraction, which reads 7.0% more capacitance in the
  lane. The block's timing model leaves out exceptions with `-through` or
  `-to`, and no router has read the block's abstract.
* The lane's views were written from the layout before its eco stage until
  run r27, so the top's tree, repair and sign-off up to r26 used a lane
  without its last 374 cells. Flat timing, which reads the final netlists,
  covered those runs.
