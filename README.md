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
merged into the top. The lane is signed off (SIGNOFF PASS, run r20). The top
is not: its whole run (r21) fails on static IR drop, which carries the four
lanes' current through the top's M8 and M9 straps, and its open items stand
in [signoff/pending](signoff/pending). The RTL is frozen (see RTL freeze).

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty,
hold at FF, on extracted parasitics. The SRAMs have a typical timing view
only, so every figure that rests on them is an estimate. Runs are described
in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | r20 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed, IR drop failed (listed), port buffers open (listed), record failed on a power figure recorded without the lanes (re-recorded since) | r21 |
| core clock, lane | 909 ps | setup +2.0 ps at SS, hold +4.3 ps at FF (sign-off) | r20 |
| core clock, top | 909 ps | setup +41.2 ps at SS, hold +2.4 ps at FF (sign-off, lanes by their views) | r20 |
| flat timing, both levels | no violation, boundary paths within the lane budget table | setup +32.5 ps at SS, hold +1.6 ps at FF; 4 budget splits miss by up to 9.3 ps (listed) | r20 |
| block clock insertion, skew | at most 595 ps, 100 ps | core_clk 463.6 ps, 92.3 ps; ring_clk 242.8 ps, 38.8 ps (flat, SS, derated) | r20 |
| lane clock insertion, skew | 290 ps and 40 ps nominal at SS | 264 to 290 ps with the 5% late derate (276 ps nominal), 26 ps | r17 |
| lane clock pins at the top | within 10 ps, at most 220 ps | 177.8 to 179.2 ps | r18 |
| operand register cycles | 16 | 16 | r20 |
| permute register cycles | 32 | 32 | r20 |
| operand latency | at most 5 cycles | 5 | r20 |
| permute latency | at most 10 cycles | 9 | r20 |
| lane utilization | 54% at placement, within a point | 54.2% placed, 57.0% routed | r09, r20 |
| block outline | about 1.3 : 1 | 378.432 x 291.060 um (1.30), lane 153.792 x 138.240 um | r20 |
| channels between lanes | at most 12 um | 10.008 um | r20 |
| lane cells | estimate 24,000, limits' plan 48,000 (synthesis may hold 1.5 times) | 19,719 synthesized, 28,312 routed | r20 |
| top's own cells | estimate 18,000, limits' plan 36,000 (synthesis may hold 1.5 times) | 38,874 synthesized, 54,430 routed | r20 |
| all cells as routed | estimate 114,000 | 167,678 | r20 |
| SLVT share | at most 35% of cells | lane 10.1%, top 12.8%, block 11.0% | r20 |
| scan chain length | at most 350 flops | at most 298 | r20 |
| scan shift, every chain | each chain shifts a pattern through | lane 20 chains, top 112 chains, none failed | r20 |
| control outputs after reset | none unknown in four-state simulation | none of 12 (lane) and 28 (top) | r20 |
| static IR drop | at most 3% (1.0% lane, 2.0% top) | lane VDD 0.72%, VSS 0.81% (r20); top VDD 2.12%, VSS 2.21% with the lanes' 214 mW and bumps over their pads (r22), misses | r20, r22 |
| routing layers | lane M1 to M6, top to M7 | 0 router violations at both levels | r17, r18 |
| testbench mutants | 26 of 30, 14 of 20 in control logic | top 28, 19; lane 29, 18 | r20 |
| coverage | 90% of lines and branches | top 99.9%, 99.5%; lane 100%, 99.5% | r20 |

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
layout) and the floorplan check.

| command | what it does |
|---|---|
| `make lane`, `make top` | the flow through placement and timing at SS |
| `make finish` | the lane on to clock tree, routing, fill, eco, DEF, GDS and its final LEF and Liberty, one corner a session |
| `make top-finish` | the top on the lane's final views to its DEF and GDS, with the lane's GDS merged in |
| `make signoff` | both levels to GDS, `signoff` on the lane and then on the top, then the project's checks (outside CI, about two hours on 4 cores) |
| `make project-checks` | the project's own checks on the sign-off runs' netlists and parasitics and on the final DEFs, each beside a target that shows it failing on a bad input |
| `make final-pictures` | the layout pictures in `doc/images/` |

The project's own checks cover what the sign-off command does not measure:
flat timing across both levels at SS and FF in both modes with the clock
insertion and skew at every sink (`make flat-timing`), scan shift through
every chain and a four-state reset simulation on the gate-level netlists
(`make scan-sim`, `make reset-sim`), the SLVT share, utilization, channels,
outline and pins on tracks (`make check-layout`), the power source points
against their generator (`make sources-current`) and the lane's port buffers
(`make check-port-buffers`).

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

| level | cells synthesized | cells routed | die | outline |
|---|---|---|---|---|
| vrf_lane | 19,719 | 28,312 | 21,260 um2 | 153.792 x 138.240 um |
| vrf_top, own logic | 38,874 | 54,430 | 110,147 um2 with the lanes | 378.432 x 291.060 um (1.30 : 1) |
| block | | 167,678 | | |

## Open items

Open sign-off items stand in [signoff/pending](signoff/pending) with their
figures and causes, and the project's own misses there too, under keys
without a colon.

* The top's static IR drop (2.12% VDD, 2.21% VSS against 2.0%) needs wider
  M8 and M9 straps and a whole run of the top on that grid.
* Four budget splits at the lane pins miss in flat timing by 0.2 to 9.3 ps,
  while flat slack is positive.
* The top's own logic is larger than planned (38,874 cells synthesized
  against 18,000), mostly in the crossbar's gather and compress networks.
* Back-to-back byte compresses take 33 cycles (one mask buffer), and a wider
  compress right after a gather has no specified slot start that the bench
  checks.
* Surviving mutants and the uncovered branch are listed in the records of
  r19.
