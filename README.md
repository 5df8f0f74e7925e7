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

<img src="doc/images/vrf_top_eco3.png" width="480" alt="routed vrf_top of release 1.5: four lanes around the spine">

Release 1.5 is release 1.2 with three late changes. ECO 1 gives each lane's
`LAST_CORRECTED` and `LAST_UNCORRECTABLE` records an overflow bit and clears
them on a ring read ([doc/eco1_error_records.rst](doc/eco1_error_records.rst)),
as a scripted ECO on release 1.2's routed lane. ECO 2 keeps the mask fetch of
a waiting compress out of the banks that a running compress reads beside it,
so that no lane's down-bus buffer overflows, and ECO 3 holds that rule only at
beats 8 to 23 of the running compress's slot, where a row can be at risk, so
that every slot start of release 1.3 holds again
([doc/eco2_compress_buffer.rst](doc/eco2_compress_buffer.rst)). ECO 2 and
ECO 3 change the spine's sequencer only, and the top is laid out again on
ECO 1's lane by the release's flow. Run r45 built release 1.5 from one build
folder that began empty. The ECO lane is signed off (SIGNOFF PASS, 30 checks
passed). The block is not signed off: the ECO 3 top ends in SIGNOFF OPEN (29
checks passed) on release 1.2's two rows in [signoff/pending](signoff/pending), a compress
right behind a gather at 35 cycles against the specification's 32 (a listed
miss after three attempts) and the port-buffer tool row. Every project check
passes. The RTL is frozen (see RTL freeze).

## Release 1.5

Release 1.5 is release 1.4 with ECO 3, built by run r45 in one build folder
that began empty on a clean checkout of `21bb0ab` and moved to later commits
as the ECO's files landed, each stage redone only where its inputs' content
changed ([runs/r45_eco3.rst](runs/r45_eco3.rst)). The layouts and checks
were built at commits `21bb0ab` (release 1.2's layouts and the ECO lane)
and `ca73e20` (the ECO 3 top), and the top's verdict sign-off, the project's
checks and the hand-off ran at `5a76e6a`. The top's first sign-off, at
`ab2e340`, read ECO 2's testbench, which had been applied with the layout,
and is not the verdict; from `2f0de61` on every ECO sign-off target applies
the patched sources first. The commands, after the release's layouts (`make
finish top-finish`), were `make eco-layout
THREADS=4`, `make eco-signoff-lane THREADS=4 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`, `make eco3-top THREADS=4`, `make eco3-signoff-top`
with `SIGNOFF_JOBS=10` (the verdict as `signoff run
signoff/vrf_top_eco3.toml -j 10 --record` into its own folder), `make
eco3-project-checks` and `make eco3-handoff THREADS=4`, which wrote the hand-off views into `build/eco3/handoff/` and
read each back. `make eco3` runs the first four in one call.

ECO 2's bank rule held the waiting compress's mask fetch at beats 2 to 31 of
a running compress's slot, which delayed a compress accepted 21 or more
cycles into that slot by up to 3 cycles and the release of the mask register
of a compress queued right behind one by up to 8 cycles. The plan's derivation
(section Up bus and down bus) shows that a mask read beside a data row of its
bank can lose a row only at beats 8 to 23, and ECO 3 applies the rule there
and nowhere else. The RTL, testbench and model changes are patches in
`eco/eco3/`, which `make eco3-sources` applies after ECO 1's and ECO 2's to
copies in `build/eco3/src/`, and the top is laid out again on ECO 1's lane
by the release's own rules, as for ECO 2 (`flow/eco_top.mk`, which holds the
rules of both). The ECO 3 top has its own sign-off configuration
(`signoff/vrf_top_eco3.toml`) with the same locked limits, the same
`[frozen]` table and three planted faults. The lane is ECO 1's and is signed
off under ECO 1's configuration.

| target | specification or ECO goal | measured | run |
|---|---|---|---|
| ECO lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r45 |
| ECO 3 top sign-off | SIGNOFF OPEN on release 1.2's two rows, or better | SIGNOFF OPEN, 29 checks passed; open: goals (permute cycles, listed), electrical (port buffers, tool row, tried again with sign-off 1.6d) | r45 |
| top frozen items | ports, pins, pin order, outline as release 1.2's | all four unchanged | r45 |
| late compress start | `S + 32` for a compress accepted 21 to 24 cycles into a running compress's slot, at every width and mask bank | `S + 32` in all 64 cases, and every start and mask read of the 544 bank-rule cases (`d` from -6 to 27) as the bench's schedule gives; release 1.3's `S + 33` and `S + 34` at `d` = 25 to 27 come back; on ECO 2's RTL the bench fails (`make eco3-bench-release`) | r45 |
| mask writer behind a compress | release independent of the mask's bank | first operand at `S + 9` (8-bit) and `S + 7` (16-bit) in every bank | r45 |
| down-bus buffer | no row sent to a full buffer, every destination written | ECO 2's directed and random triples pass, and the lane's buffer check never fires | r45 |
| ECO 3 faults | rule removed, rule from beat 2, rule to beat 31: each fails the bench | all three fail the bench: the lane's buffer check, a queued compress's mask read, a late compress's mask read | r45 |
| slot starts, latencies | as release 1.3 | every bench figure unchanged (permute register cycles 35 for a compress right behind a gather, 32 otherwise; permute latency 10; operand latency 5; 16 operand register cycles) | r45 |
| core clock, lane | 909 ps | setup +6.5 ps at SS, hold +4.8 ps at FF (sign-off) | r45 |
| core clock, top | 909 ps | setup +28.6 ps at SS, hold +4.3 ps at FF (sign-off; release 1.4: +28.1, +4.2) | r45 |
| flat timing, both levels | no violation, boundary paths within the lane budget table | setup +28.4 ps at SS, hold +16.1 ps at SS and +4.3 ps at FF; every boundary path within the lane budget table | r45 |
| static IR drop at SS | at most 3% (1.0% lane, 2.0% top) | lane VDD 0.88%, VSS 0.89%; top VDD 1.56%, VSS 1.74%; both levels 2.44% and 2.63% | r45 |
| top's own cells | synthesis may hold 1.5 times the limit's 36,000 | 39,836 synthesized, 43,500 placed, 53,262 routed (release 1.4: 39,726, 43,602, 52,981) | r45 |
| all cells | requirement's estimate 114,000 as placed | 129,268 placed, 161,206 routed | r45 |
| scan | every chain shifts, at most 350 flops | lane 20 chains of 202 to 288 flops, top 112 chains of 134 to 341, none failed | r45 |
| control outputs after reset | none unknown | 0 of 12 at the lane, 0 of 28 at the top | r45 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | top 29 of 30, 20 of 20 (survivor 25, the proved `rot_valid[47]`); lane 29 of 30, 19 of 20; top lines 99.93%, branches 99.80% (the crossbar's unreachable op default), lane 100% and 100% | r45 |
| hand-off | every view written and read back | 48 files in `build/eco3/handoff/`, each read back (flat netlist 161,242 instances), and each read-back check failed on its bad input | r45 |

## Release 1.4

Release 1.4 is release 1.3 with ECO 2, built by run r44 in one build folder
that began empty on a clean checkout and moved to later commits as the ECO's
files landed, each stage redone only where its inputs' content changed
([runs/r44_eco2.rst](runs/r44_eco2.rst)). The layouts and checks were built
at commits `9303199` (the ECO lane) and `4e1158d` (the ECO 2 top), and the
verdict run was made at `74a1a72`. Later commits change documents, run
records and the figures recorded in `runs/signoff.csv`, and two of them
(`e038fd7`, `d639c72`) share the ECO sign-off, check and bench-failure
recipes between the two ECOs without changing the commands they run; `make
eco-bench-release`, `make eco2-bench-release` and a short `make
eco2-project-checks` passed on the shared form in a working folder. The commands, after
the release's layouts (`make finish top-finish`), were `make eco2-layout
THREADS=4`, `make eco-signoff-lane THREADS=4 SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`, `make eco2-signoff-top` with `SIGNOFF_JOBS=8`,
`make eco2-project-checks` and `make eco2-handoff THREADS=4`, which wrote
the hand-off views into `build/eco2/handoff/` and read each back. `make
eco2` runs the first four in one call.

ECO 2 is a change to the top's RTL, so it follows the rule for changes after
release as ECO 1 does: `rtl/`, `tb/` and `constraints/` stay release 1.2's,
and the RTL, testbench and model changes are patches in `eco/eco2/`, which
`make eco2-sources` applies after ECO 1's to copies in `build/eco2/src/`.
The top is not changed on its routed database. It is laid out again by the
release's own top rules and settings, on release 1.2's floorplan, grid and
pin placement and on ECO 1's lane, because the new sequencer
registers and their logic sit in the middle of the spine's densest logic and
the top's whole flow runs in 14 minutes. These rules stood in `flow/eco2.mk`
at the commits that built release 1.4, and from `d9f7b75` on they are the
eco2 instance of `flow/eco_top.mk`, which prints the same commands (`make
-n`). ECO 1's top steps (the top copied
from release 1.2, `make eco-top-unchanged`, `make eco-top-layout`) are not
part of release 1.4; they stay in `flow/eco.mk` for release 1.3 and run at
this same commit. The ECO 2 top has its own sign-off configuration
(`signoff/vrf_top_eco2.toml`) with the same locked limits, a `[frozen]` table
that holds ports, pins, pin order and outline to release 1.2's, and two
planted faults. The lane is signed off under ECO 1's configuration, since it
is ECO 1's lane. The ECO document was reviewed after the RTL patch by a
reviewer with no part in it (the design review, section ECO 2 review): no
lost row in about 626,000 modelled cases, and four minor findings. Findings 1
and 2, a late compress start and a needless hold at beat 31, are fixed by ECO
3 in release 1.5.

| target | specification or ECO goal | measured | run |
|---|---|---|---|
| ECO lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r44 |
| ECO 2 top sign-off | SIGNOFF OPEN on release 1.2's two rows, or better | SIGNOFF OPEN, 29 checks passed; open: goals (permute cycles, listed), electrical (port buffers, tool row) | r44 |
| top frozen items | ports, pins, pin order, outline as release 1.2's | all four unchanged | r44 |
| down-bus buffer | no row sent to a full buffer, every destination written | the testbench's five directed triples and 128 random triples pass, and the lane's buffer check never fires; they fail on ECO 1's RTL (`make eco2-bench-release`) | r44 |
| ECO 2 faults | bank rule removed, rule without the bank read after: each fails the bench | both fail the bench at the lane's buffer check | r44 |
| slot starts, latencies | as before ECO 2 | every bench figure and every pair and triple gap unchanged; a compress accepted 21 or more cycles into a running compress's slot can start up to 3 cycles after `S + 32` (the design review, section ECO 2 review, finding 1; fixed in release 1.5) | r44 |
| core clock, lane | 909 ps | setup +6.5 ps at SS, hold +4.8 ps at FF (sign-off) | r44 |
| core clock, top | 909 ps | setup +28.1 ps at SS, hold +4.2 ps at FF (sign-off; release 1.2: +47.0, +4.1) | r44 |
| flat timing, both levels | no violation, boundary paths within the lane budget table | setup +6.7 ps at SS (`scan_out[1]`), hold +8.2 ps at SS and +4.2 ps at FF; every boundary path within the lane budget table | r44 |
| static IR drop at SS | at most 3% (1.0% lane, 2.0% top) | lane VDD 0.88%, VSS 0.89%; top VDD 1.56%, VSS 1.74%; both levels 2.44% and 2.63% | r44 |
| top's own cells | synthesis may hold 1.5 times the limit's 36,000 | 39,726 synthesized, 43,602 placed, 52,981 routed (release 1.2: 39,723, 43,570, 52,906) | r44 |
| all cells | requirement's estimate 114,000 as placed | 129,370 placed, 160,925 routed | r44 |
| scan | every chain shifts, at most 350 flops | lane 20 chains of 202 to 288 flops, top 112 chains of 134 to 341, none failed | r44 |
| control outputs after reset | none unknown | 0 of 12 at the lane, 0 of 28 at the top | r44 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | top 29 of 30, 20 of 20 (survivor 25, proved); lane 29 of 30, 19 of 20; top lines 99.93%, branches 99.80% (the crossbar's unreachable op default, no longer excluded), lane 100% and 100% | r44 |
| hand-off | every view written and read back | 48 files in `build/eco2/handoff/`, each read back, and each read-back check failed on its bad input | r44 |

## Release 1.3

Release 1.3 is commit `c36224e`, built by run r43 on a clean checkout
([runs/r43_eco1.rst](runs/r43_eco1.rst)), whose hand-off was not valid. Run
r44 built it again in the folder that also built release 1.4: `make
eco-layout`, `make eco-signoff-lane`, `make eco-signoff-top`, `make
eco-project-checks` and `make eco-handoff` at commits `9303199` to
`74a1a72`, which leave ECO 1's files as they were. Its layouts and figures
are r43's, and r44 wrote a valid hand-off into `build/eco1/handoff/` and
measured the static IR drop at SS ([runs/r44_eco2.rst](runs/r44_eco2.rst)).

The ECO follows the requirements' rule for changes after release. `rtl/`,
`tb/` and `constraints/` stay release 1.2's, held by the sign-off lock, so
`make signoff` alone still builds release 1.2. The RTL, testbench and
reference model changes are patches in `eco/eco1/`, which `make eco-sources`
applies to copies in `build/eco1/src/`. The ECO document was reviewed by a
reviewer with no part in it before the RTL patch (the design review, section
ECO 1 review). The lane stage (`flow/eco_patch.py`, `flow/eco_lane.tcl`)
derives the gate-level change by simulating the release's and the ECO's
synthesized netlists against the routed lane, places the new cells in free
sites with every start cell locked, stitches the new flops into the nearest
chain, hangs them on the nearest leaf of their clock's tree, routes the
touched nets incrementally, and then runs the release's own timing eco, fill,
DEF, GDS and views. Each ECO level has its own sign-off configuration
(`signoff/vrf_lane_eco1.toml`, `signoff/vrf_top_eco1.toml`) with the same
locked limits, a `[frozen]` table on release 1.2's layout and its own goals.

| target | specification or ECO goal | measured | run |
|---|---|---|---|
| ECO lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | r43, r44 |
| ECO top sign-off | SIGNOFF OPEN on release 1.2's two rows, or better | SIGNOFF OPEN, 28 passed; open: release 1.2's two rows and the frozen tool rows (tried again with sign-off 1.6d in r44 and, alone, in r45, the same stop) | r43, r44 |
| lane frozen items | ports, pins, pin order, outline unchanged | all four unchanged | r43 |
| lane cells moved | 0 | 0 | r43 |
| lane cells added, removed | at most 64, 16 (ECO document, Gate-level change) | 43, 16; 2 resized by the timing eco | r43 |
| lane nets rerouted | at most 166 | 117 | r43 |
| top cells added, removed, moved, nets rerouted | 0 each | 0 (the DEF is release 1.2's by digest, `make eco-top-layout`; sign-off's figures are tool rows) | r43 |
| top's own netlist | unchanged | release 1.2's byte for byte (`make eco-top-unchanged`) | r43 |
| lane setup SS, hold FF | 909 ps | +6.5 ps, +4.8 ps (release 1.2: +2.5, +4.8) | r43 |
| top setup SS, hold FF | 909 ps | +47.0 ps, +4.1 ps, as release 1.2 | r43 |
| flat timing, both levels | no violation, boundary paths within the lane budget table | setup +43.7 ps, hold +16.8 ps (SS, func), no violation | r43 |
| lane clock insertion, spread | 290 ps and 40 ps nominal at SS | 230.3 to 266.0 ps, 35.7 ps (flow, SS), as release 1.2 | r43 |
| static IR drop at SS | at most 3% (1.0% lane, 2.0% top) | lane 0.89% worst rail, top 1.74%, both levels 2.63% (r43 gave 0.80% at TT) | r44 |
| scan | every chain shifts, at most 350 flops | lane 20 chains of 202 to 288 flops, top 112 chains of 134 to 341, none failed | r43 |
| control outputs after reset | none unknown | 0 of 12 at the lane, 0 of 28 at the top | r43 |
| testbench on the patched RTL | every run passes, fails on release 1.2's RTL | 12 of 12 at both levels; 6 of 12 fail on release 1.2's RTL | r43 |
| ECO faults | overflow never set, read that does not clear: each fails the bench | both fail the bench, at both levels | r43 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | lane 29 of 30, 19 of 20; top 29 of 30, 20 of 20; lines and branches 100% (r43); top 99.93% and 99.80% in r44, with the crossbar's unreachable op default no longer excluded | r43, r44 |
| hand-off | every view written and read back | 48 files in `build/eco1/handoff/`, each read back (flat netlist 160,886 instances with the ECO lane), and each read-back check failed on its bad input; r43's was not valid, since its bad-input step rebuilt release 1.2's lane | r44 |

## Release 1.2

Release 1.2 is commit `77d5c9d` built by run r39: `make signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` on a clean checkout (71
minutes), then `make handoff` in the same folder (5 minutes), which
wrote every view, read each back and listed them in `MANIFEST.txt`
([runs/r39_release.rst](runs/r39_release.rst)). Two earlier builds of release
1.2 did not end clean. In run r37 (commit `0867501`) the project's flat timing
check failed on the split of six lane input budgets (the top's part of
`u_lane3/upreq_row[3]` at 706.2 ps against 700) and the hand-off stopped at
the same check ([runs/r37_release.rst](runs/r37_release.rst)). Run r38
(commit `3cdcb35`), with the two fixes below, failed only the project's
count of cells by class, which did not know the new lane input buffers; r39
has the same layouts as r38 byte for byte. Later commits change only the
documents, the run records, the figures that the run recorded in
`runs/signoff.csv`, the text of the pending rows and the layout picture.

| level | verdict | open items |
|---|---|---|
| vrf_lane | SIGNOFF PASS, 28 checks passed | none |
| vrf_top | SIGNOFF OPEN, 27 checks passed | goals: `bench_permute_register_cycles` 35 against 32, a listed miss after three attempts, because behind a gather mask row 0 of a compress, which lies in lane 0, reaches the spine only at the gather's `S + 35`, and the three mask stages after word select each take most of a cycle at SS; electrical: `port_buffers`, a tool row (`make check-port-buffers`: 1,039 of 1,039 lane pins buffered) |
| block | not signed off | the two rows above; every project check passes |

What changed from release 1.1 (commit `fd61bff`, run r32):

* `bench_permute_latency_cycles` is the worst over every destination row of
  the cycles from the SRAM read of the last source row the row needs to its
  SRAM write, taken from the data macros' own accesses at RTL and in the
  gate-level runs. On release 1.1 it gave 11 (run r33). The earlier
  dependent-read figure stays as `permute_dependent_latency_cycles`.
* A slide up by an odd group count forms each destination group a cycle
  early from the current and older windows, so its rows take 8 or 9 cycles.
* A compress writes each destination row as soon as its 16 bytes are packed
  (it wrote whole groups, so a lower row could wait for the upper one), its
  fill rows in each lane's free cycles, and its destination is released at
  the slot's end as before. The down bus has a valid and a row per lane.
* A compress takes mask row 0 from the spine's capture register and its
  element count at the crossbar stage, so it starts 35 cycles behind a gather
  (36) and at `A + 7` on an idle block (`A + 8`). This is the third attempt;
  the plan (section Compress) gives the limit cycle by cycle and the floor.
* The schedule was worked in the model first (run r34) and reviewed by a
  reviewer with no part in it (the design review, section Release 1.2 slot
  review), whose two serious findings, a fill row lost or never written when
  it was held for the slot's end, were fixed before the release. The lane's
  RTL and layout are unchanged.
* The sequencer works out each beat's reads for the current command, the
  oldest waiting one and the queue head apart and chooses among them last,
  so that the waiting command's start and the issue unit's hazard checks no
  longer run ahead of the group adders on the up-bus requests. The change
  keeps the sequencer's behaviour: `make equiv-sequencer` finds it equivalent
  register by register to the sequencer before it, and a copy that starts
  the waiting command at beat 1 fails.
* The top's setup repair, after the tree, at global route and in the eco
  stage, holds each lane input that the top's logic drives to its budget
  from the lane's mean register clock arrival, and the four lane inputs with
  the least of the lane's own slack (`upreq_reg[1:0]`, `upreq_row[1:0]`, 1.7
  to 6.1 ps in the lane's own timing) get a buffer beside the pin. In r37 the
  top's part of `u_lane3/upreq_row[3]` was 706.2 ps against 700 and the
  lane's part of `u_lane1/upreq_reg[0]` 2.3 ps over its share; in r39 the
  worst top part of these inputs is 639.4 ps and the worst lane part is
  within its share by 8.0 ps.

Permute latency by kind and byte offset within the group, worst row on an
idle block (run r33 on release 1.1, run r39 on release 1.2):

| command | offset 0 | offset 15 | offset 16 | offset 31 |
|---|---|---|---|---|
| slide up, even group count | 9 / 9 | 9 / 9 | 10 / 10 | 10 / 10 |
| slide up, odd group count | 10 / 8 | 10 / 8 | 11 / 9 | 11 / 9 |
| slide down, even group count | 9 / 9 | 9 / 9 | 9 / 9 | 9 / 9 |
| slide down, odd group count | 10 / 10 | 10 / 10 | 10 / 10 | 9 / 9 |

| figure | release 1.1 (r32, r33) | release 1.2 (r39) |
|---|---|---|
| permute latency, worst row | 11 (slide up, odd group count; compress with alternate elements) | 10 |
| gather, compress (all, none, alternate, last, sparse masks) | 10, 11 (sparse masks 25 to 40 by hand) | 10, 10 |
| fill rows from their last mask row | 44 | 28 |
| dependent-read latency (group 31) | 9 | 9 |
| compress after a gather, 8/16/32/64-bit | 36/36/36/36 | 35/35/35/35 |
| every other pair; triples | 32; 36 | 32; 35 (a compress behind a gather) |
| compress start on an idle block | A + 8 | A + 7 |
| top's own cells synthesized, placed, routed | 38,629, 42,117, 52,054 | 39,723, 43,570, 52,906 |
| top setup SS, hold FF (sign-off) | +56.0, +2.6 ps | +47.0, +4.1 ps |
| flat timing, setup SS, hold FF | +51.3, +2.5 ps, no budget split missed | +46.6, +4.2 ps, no budget split missed (r37: 6, by up to 6.2 ps) |
| core_clk insertion, skew (flat, SS) | 430.6, 92.8 ps | 431.3, 92.9 ps |
| IR drop at TT, top VDD and VSS | 1.28%, 1.42% | 1.28%, 1.42% |
| mutants top (all, control), lane | 29/30, 20/20; 29/30, 19/20 | 29/30, 20/20 (r36: 28/30); 29/30, 19/20 |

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

## Release 1.1

Release 1.1 is commit `fd61bff` built by run r32 ([runs/r32_release.rst](runs/r32_release.rst)).
Its lane passed sign-off and its top ended in SIGNOFF OPEN with the same two
open items, the permute goal at 36 cycles. It streamed a compress's mask into
one of two buffers and read a slide down's group `k + 1` first and again
beside group `k`, and its hand-off SPEF files came from the open extractor.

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
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | r39 |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed; open: goals (permute cycles, listed), electrical (port buffers, tool row) | r39 |
| core clock, lane | 909 ps | setup +2.5 ps at SS, hold +4.8 ps at FF (sign-off) | r39 |
| core clock, top | 909 ps | setup +47.0 ps at SS, hold +4.1 ps at FF (sign-off, lanes by their views) | r39 |
| flat timing, both levels | no violation, boundary paths within the lane budget table | setup +46.6 ps at SS, hold +4.2 ps at FF; every boundary path within the lane budget table (r37: 6 splits of `upreq_*` missed by up to 6.2 ps) | r39 |
| block clock insertion, skew | at most 595 ps, 100 ps | core_clk 431.3 ps, 92.9 ps; ring_clk 240.7 ps, 42.1 ps (flat, SS, derated); core_clk nominal 430.9 ps, 44.3 ps in r25 | r39, r25 |
| lane clock insertion, skew | 290 ps and 40 ps nominal at SS | 230.3 to 266.0 ps, spread 35.7 ps (flow, SS) | r39 |
| lane clock pins at the top | within 10 ps, at most 220 ps | 177.2 to 180.7 ps (flow, SS) | r39 |
| operand register cycles | 16 | 16 | r39 |
| permute register cycles | 32 | 35: a compress right behind a gather, at every width; every other pair and triple 32 (listed, third attempt) | r39 |
| operand latency | at most 5 cycles | 5 | r39 |
| permute latency | at most 10 cycles | 10, the worst destination row of every case on an idle block (rows with a source byte; fill rows 28 from their last mask row) | r39 |
| lane utilization | 54% at placement, within a point | 54.2% placed (r09), 56.6% routed | r09, r32 |
| block outline | about 1.3 : 1, at most 110,200 um2 | 378.432 x 291.060 um (1.30), 110,146 um2; lane 153.792 x 138.240 um, 21,260 um2 (at most 21,300) | r39 |
| channels between lanes | at most 12 um | 10.008 um | r39 |
| lane cells | estimate 24,000, limits' plan 48,000 (synthesis may hold 1.5 times) | 19,719 synthesized, 21,442 placed, 26,959 routed | r39 |
| top's own cells | requirement's estimate 18,000, plan 40,050 derived by unit for release 1.2, specification's limit 36,000 (synthesis may hold 1.5 times) | 39,723 synthesized, 43,570 placed, 52,906 routed | r39 |
| all cells as placed | requirement's estimate 114,000, plan 136,050 (4 x 24,000 + 40,050) | 129,338 placed, 160,742 routed | r39 |
| SLVT share | at most 35% of cells | lane 13.2%, top 15.9%, block 14.1% | r39 |
| scan chain length | at most 350 flops | at most 341 | r39 |
| scan shift, every chain | each chain shifts a pattern through | lane 20 chains, top 112 chains, none failed | r39 |
| control outputs after reset | none unknown in four-state simulation | none of 12 (lane) and 28 (top) | r39 |
| static IR drop | at most 3% (1.0% lane, 2.0% top) at SS | measured at TT (0.70 V), not at the specification's corner: lane VDD 0.72%, VSS 0.80%; top VDD 1.28%, VSS 1.42%; both levels 2.00% and 2.22%. At SS the release lane gives 0.88% and 0.89% (r44); the later releases' figures are in their tables | r39, r44 |
| routing layers | lane M1 to M6, top to M7 | 0 router violations at both levels, routing and drc checks pass | r39 |
| testbench mutants | 26 of 30, 14 of 20 in control logic | top 29, 20 (r36: 28, whose survivor 1 the new last-lane check kills in r37); lane 29, 19; each survivor answered by a proof (`make -C formal`) | r39 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | r39 |

## Documents

* [doc/plan.rst](doc/plan.rst): the plan, which is the specification with
  its floorplan, clocking and power.
* [doc/interface.rst](doc/interface.rst): ports, commands, timing at the
  ports and ring registers, the reference for the testbench.
* [doc/integration.rst](doc/integration.rst): integration notes and the
  lane's port budget table.
* [doc/design_review.rst](doc/design_review.rst): the review findings and
  their fixes.
* [doc/eco1_error_records.rst](doc/eco1_error_records.rst) and
  [doc/eco2_compress_buffer.rst](doc/eco2_compress_buffer.rst): the ECOs,
  the second of which also gives ECO 3's window of the bank rule.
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
| `make signoff` | both levels to GDS, `signoff` on the lane and then on the top, then the project's checks (outside CI, 71 minutes in run r39; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets sign-off's jobs) |
| `make handoff` | after `make signoff`, every view for chip integration into `build/handoff/`, each read back and each read-back check shown failing on a bad input (5 minutes in run r39; in run r37 it stopped at the flat timing summary) |
| `make eco` | after `make signoff`, ECO 1: the patched sources, their synthesis, the ECO stage on the routed lane and the release's own timing eco, fill, GDS and views (`make eco-lane`, 100 s in run r41), the top's GDS with the ECO lane merged in, `signoff` on both ECO levels and the project's checks on them (`make eco-project-checks`) |
| `make eco-handoff` | after `make eco`, the ECO build's hand-off views into `build/eco1/handoff/`, made and read back as the release's |
| `make eco-sources`, `make eco-synth` | the patched copies of the sources in `build/eco1/src/` and their synthesis with the release's settings |
| `make eco-picture` | the ECO lane with its new cells marked, into `doc/images/vrf_lane_eco1.png` |
| `make eco3` | after `make finish top-finish`, release 1.5: the ECO lane (`make eco-lane`), the patched sources with ECO 3's patches after ECO 1's and ECO 2's (`make eco3-sources`), the top laid out again on the ECO lane (`make eco3-top`, 20 minutes in run r45), `signoff` on the ECO lane and the ECO 3 top and the project's checks on them (`make eco3-project-checks`) |
| `make eco3-handoff` | after `make eco3`, release 1.5's hand-off views into `build/eco3/handoff/`, made and read back as the release's (10 minutes in run r45) |
| `make eco3-picture` | the ECO 3 top's layout picture, into `doc/images/vrf_top_eco3.png` |
| `make eco2` | after `make finish top-finish`, release 1.4's ECO 2: the ECO lane (`make eco-lane`), the patched sources on top of ECO 1's (`make eco2-sources`), the top laid out again on the ECO lane (`make eco2-top`, 14 minutes in run r44), `signoff` on the ECO lane and the ECO 2 top and the project's checks on them (`make eco2-project-checks`) |
| `make eco2-handoff` | after `make eco2`, release 1.4's hand-off views into `build/eco2/handoff/`, made and read back as the release's (7 minutes in run r44) |
| `make eco-signoff-lane`, `make eco-signoff-top`, `make eco2-signoff-top`, `make eco3-signoff-top` | one level's ECO sign-off alone |
| `make eco2-picture` | the ECO 2 top's layout picture, into `doc/images/vrf_top_eco2.png` |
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
(`make check-port-buffers`), the cells of each level as placed and as
routed by class (`make cell-classes`) and the sequencer against the one
before its restructuring in release 1.2 (`make equiv-sequencer`). For ECO 1
they also check that the top's netlist from the patched sources is release
1.2's byte for byte (`make eco-top-unchanged`), that the ECO top's DEF is
release 1.2's with the lane abstract unchanged (`make eco-top-layout`), that
the ECO's testbench fails on release 1.2's RTL (`make eco-bench-release`) and
that the patch derivation fails on its bad inputs (`make eco-patch-bad`).
For ECO 2 they check that its testbench fails on ECO 1's RTL at the lane's
down-bus buffer check (`make eco2-bench-release`), and the cell classes run
on the ECO 2 top. For ECO 3 they check that its testbench fails on ECO 2's
RTL at a late compress's slot start or mask read (`make eco3-bench-release`),
and the cell classes run on the ECO 3 top. CI applies all three ECOs'
patches and runs ECO 1's lane testbench and ECO 3's top testbench with
coverage and the patched model's tests. ECO 1's and ECO 2's top testbenches
and `make eco-top-unchanged` belong to releases 1.3 and 1.4 and are outside
CI.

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

A third change is release 1.2. Its reasons were run r33, in which the
permute latency taken over every destination row gave 11 against 10 on
release 1.1 (the slide up's bank wait at an odd group count, and the
compress's lower rows), and the permute goal's row of release 1.1, which did
not show 36 to be the floor. The schedule was worked in the model first (run
r34) and reviewed (the design review, section Release 1.2 slot review). The
sequencer forms an odd-k slide up's groups a cycle early, the crossbar writes
compress rows as they complete and bypasses the mask buffer for row 0, the
check-bit generators take a valid and a row per lane, and the issue unit holds
a compress's release to its slot's end. The lane's RTL is unchanged. The
top's own logic went from 38,629 to 39,522 synthesized cells.

Within release 1.2 the sequencer changed once more, after run r37's flat
timing check found the top's part of six lane input budgets over (the worst
path ran from a waiting command through the source select and the group
adders, about 600 ps of logic at SS). It now chooses the slot's source after
the group arithmetic. The change keeps the sequencer's behaviour, which `make
equiv-sequencer` shows register by register against the sequencer before it
(commit `397ccec`). The top's own logic went to 39,723 synthesized cells.

Cells as placed are counted after detailed placement, before the clock tree,
and fill, decap and tap cells are not counted (`make cell-classes`, run r39).
The plan's figures are synthesized cells. The top's own figure is derived unit
by unit in the plan (section Sizes), and `make unit-cells` counts the top's
own cells by unit in a synthesized netlist.

| level | requirement's estimate | plan | cells synthesized | cells placed | cells routed | die | outline |
|---|---|---|---|---|---|---|---|
| vrf_lane | 24,000 | 24,000 | 19,719 | 21,442 | 26,959 | 21,260 um2 | 153.792 x 138.240 um |
| vrf_top, own logic | 18,000 | 40,050 (release 1.2) | 39,723 | 43,570 | 52,906 | 110,146 um2 with the lanes | 378.432 x 291.060 um (1.30 : 1) |
| block | 114,000 | 136,050 | | 129,338 | 160,742 | | |

The routed cells by class are in [runs/r24_hold_repair.rst](runs/r24_hold_repair.rst)
(method) and `runs/excerpts/r39_project_checks.txt` (run r39). The plan's
derivation by unit is release 1.2's: `make unit-cells` on run r39's netlist
gives 39,723 cells flat and 39,680 with each unit synthesized alone, against
40,050 derived. ECO 1 adds 136 synthesized cells to the lane (19,855) and 27
routed cells (26,986), and leaves the top's own logic as it is.

## Open items

Open sign-off items stand in [signoff/pending](signoff/pending) with their
figures and causes.

* Release 1.3's ECO top, frozen (tool rows): the sign-off command stops with
  "frozen.start is the final layout itself" on the ECO top, whose DEF is
  release 1.2's byte for byte as ECO 1 requires, so the frozen check and its
  figures cells added, removed, moved and nets rerouted are not measured
  there (tried again with sign-off 1.6d in runs r44 and r45). `make eco-top-layout`
  stands in: the DEF equals release 1.2's by digest and the lane's abstract
  is unchanged, so all four are 0. Release 1.4's top is a new layout, and
  its frozen check passes, as does release 1.5's.
* The bank rule (ECO 2, with ECO 3's window of beats 8 to 23) rests on the
  plan's hand derivation (section Up bus and down bus), the lane's buffer
  assertion in every bench run, the bench's own schedule of every mask read
  in its bank-rule cases, the model's schedule checks and, for ECO 2's
  window, the reviewer's model. No formal proof covers it, and `make -C
  formal`, whose proofs read the crossbar and the lane's staging, was not
  run again. `make equiv-sequencer` compares release 1.2's sequencer with
  its earlier form and does not apply to ECO 2 or ECO 3, which change the
  sequencer's behaviour. The window's two ends rest on the derivation alone:
  no random or modelled case loses a row with the window narrowed to beats 9
  to 23 or 8 to 22 (run r45), so no test shows that either end is needed.
* ECO 2's mutants: of 17 edits of the new logic made by hand, 3 survive the
  testbench (the rule applied outside a compress's slot, the rule applied in
  the cycle after the slot, no rule on a lane's second mask row, which
  follows its first into the next bank that the rule already checks).
  Sign-off's own draw in run r44 took none of them (29 of 30, 20 of 20, the
  survivor the proved `rot_valid[47]`), nor did run r45's, and they were not
  tried again on ECO 3's testbench. ECO 3's window moved by one beat at
  either end (beats 7 or 9 to 23, 8 to 22 or 24) fails the bank-rule cases
  at a mask read off the bench's schedule (run r45).
* ECO 2's and ECO 3's cases run at the end of `+test=random`, which now
  takes 91,756 cycles against 2,741 in release 1.2, because the testbench
  already holds the twelve runs that sign-off allows.
* Coverage exclusion: the sign-off command matches an exclusion's text
  against a point's source line with its spaces stripped, and the
  crossbar's unreachable op default reads `default: begin` as the 64-bit
  gather's arm does, so no exclusion can name it alone. It is no longer
  excluded, and the top's coverage is 99.93% of lines and 99.80% of branches
  with it as the only point not covered (run r44).
* Release 1.2's lane holds no spare cells, so ECO 1 changed the base layers
  (43 cells added, 16 removed), and any later change will too. A metal-only
  form of ECO 1 would have needed at least 38 spare gates of the patch's
  kinds (AND, OR, AO and OA gates, inverters and NORs) and four spare scan
  flops near the ring node, placed with inputs tied before routing.
* A read of a lane's ring copy at one of the first three ring edges after
  `core_rst_n` falls can return a mix of the last record and zero, as every
  ring copy of release 1.2 can (the design review, section ECO 1 review,
  finding 3). ECO 1 keeps the release's reset behaviour, and the testbench
  reads the records only once the reset has ended.

* Permute register cycles (top goal, listed): 35 against 32 for a compress
  right behind a gather, at every width, a listed miss after three attempts
  (39 in release 1.0, 36 in 1.1). The gather reads lane 0 at every edge to
  its `S + 31`, so the compress's mask row 0, which lies in lane 0, reaches
  the spine's capture register at the gather's `S + 35`, where word select
  takes it, and shift, pack and rotation follow a cycle each, each taking
  most of a cycle at SS (run r35). The plan (section Compress) gives the limit
  cycle by cycle and the floor of this architecture (`S' + 35`). Every other
  pair and triple takes 32.
* Fill rows of a compress, which take no byte from a source row, are written
  up to 28 cycles after their last mask row (44 in release 1.1). The plan
  reads the requirement's 10-cycle bound as one for rows that take a byte
  from a source row, and the testbench reports fill rows as a figure of their
  own (`permute_fill_latency_cycles`).
* A gather followed by a compress, and a slide up by an odd group count
  followed by another permute, can have their destination released a cycle
  later than in release 1.1 in some bank alignments, because the next
  command's reads now meet their last rows (run r34: 7,680 and 1,696 of the
  modelled sequences against 1,120 and 768). No slot starts later.
* Port buffers (top, tool row): the 2,400 exec ports meet the lanes' pins,
  whose buffers lie inside the lane's abstract. `make check-port-buffers`
  stands in (1,039 of 1,039 lane signal pins buffered), and the check was run
  again with sign-off 1.6d on release 1.2's layouts of runs r37 and r39 (the
  same 2,400).
* The top's own logic has 39,723 cells synthesized, against the
  requirement's estimate of 18,000 and the specification's limit of 36,000
  (synthesis may hold 1.5 times). The plan derives 40,050 cells by unit for
  release 1.2, most of them in the crossbar's byte select, compress networks
  and two mask buffers and in the load and store port's registers. The block
  holds 129,338 cells as placed against the requirement's estimate of 114,000
  and the plan's 136,050.
* Mutant survivors: run r36 left at the top the issue unit's per-lane done
  condition of one destination entry inverted (survivor 1), which moved a
  release only where that lane alone finished last; the last-lane check now
  holds each lane back alone in every entry, and kills it with the edit
  applied by hand at four entries and all four lanes (commit `5487482`) and
  in sign-off's own draws of release 1.2 (runs r37 and r39: 29 of 30, 20 of
  20). The
  top's `rot_valid[47]` stuck at 1 and, at the lane, a staging clock gate's
  inverted clock and `older_q` stuck at 0 change no value the block uses,
  and each has a completed proof (`make -C formal`, the design review,
  sections Surviving mutants for release 1.1 and 1.2), with the limits
  stated there. The per-byte part of the compress's poison logic cannot be
  reached, because the register file marks a whole word bad, so no test
  reaches it.
* The flat core_clk skew is 92.9 ps derated against 100 ps: the top's
  registers lie inside the lanes' spread, and the lane's own tree (89.7 ps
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
