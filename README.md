# Boys function unit

The Boys function unit evaluates F_m(T) for every order m from 0 to a requested
highest order of at most 8, and returns all orders in one 588-bit result. A hub
in a west column takes arguments and configuration, dispatches evaluations by
time slot, and collects results in order. Eight identical lane partitions, in a
4x2 array with the south row mirrored, each evaluate one argument every 32
cycles on one five-stage FP64 FMA from tables in 16 SRAMs, and send their
results to the hub in two beats of 294 bits, by an 8-term Taylor
expansion below the switchover point and by the asymptotic form above it. The
target is the ASAP7 PDK at 1.11 GHz (900 ps) at the SS corner.

![Routed top of release 1.3: hub column on the west, eight lanes, feedthrough wires across the channels](doc/images/bfu_routed.png)

Version 1.3 (release notes in `doc/release_notes.rst`). Release 1.3 lets a
write to address 3 clear `RESULT_COUNT` and raises `UNIT_INFO` to version 3
(*Boys function unit interface*, section Registers). It is made in the metal
layers alone, from spare cells of the routed 1.2 top, with no cell added,
removed, resized or moved. Release 1.2 added those spare groups to both
levels and changed no function. Release 1.1 added `RESULT_COUNT` by an ECO on
the routed 1.0 top. The RTL, model and testbench of 1.0 stay in `rtl/`,
`model/` and `tb/`, and the changes of 1.1 and 1.3 are patches in `eco/` and
`eco/r13/` that make applies to copies. `make` builds every release from the
same checkout, each from the routed databases of the one before.

**Status: signed off.** From a clean checkout of commit b44b408 (tags `v1.2`
and `v1.3`), `make signoff` ran to its end in 172 minutes (run 73): SIGNOFF PASS for the
1.0 lane and top, the 1.1 ECO, the 1.2 lane and top and the 1.3 fix, and
every project check passes on each top. The rebuild gives the DEF hashes of
the `v1.0` and `v1.1` builds and of runs 64, 65 and 70. Release 1.3's
configuration (`signoff/bfu_r13.toml`) holds the metal-only goals: base
layers, placement and clock tree of 1.2 kept, no cell added, removed,
resized or moved. `signoff/pending` lists nothing. The release bars of 1.0 (runs 51 and 59) fail on the mutant bar alone, and so do those of 1.3 (run 72: SIGNOFF FAIL on
`mutants` alone, 25 of 30 against 26, every other check passing). The figures come
from the runs that they name, listed in `runs/runs.csv` with their commits.
Both new tags are on one commit, because one clean-checkout run served both
releases.

## Targets and results

Each cell names the runs of `runs/runs.csv` that gave the figure. Release
1.1 takes the 1.0 lane, and 1.3 the 1.2 lane.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|---|
| Setup at SS, lane | 0 ps | +20.8 ps (TT +60.9, FF +77.8), runs 37, 58 | the lane of 1.0 | +20.7 ps (TT +61.1, FF +76.9), run 64 | the lane of 1.2 |
| Hold at FF, lane | 0 ps | +9.8 ps, both modes, runs 37, 58 | the lane of 1.0 | +9.8 ps, run 64 | the lane of 1.2 |
| Setup at SS, top | 0 ps | +27.8 ps (TT +178.9, FF +236.3), runs 49, 59 | +19.9 ps (TT +177.3, FF +235.4), runs 57, 61 | +19.9 ps (TT +176.7, FF +235.5), run 65 | +5.4 ps (TT +176.6, FF +235.4), run 71 |
| Hold at FF, top | 0 ps | +9.8 ps, both modes, runs 49, 59 | +9.1 ps, runs 57, 61 | +9.1 ps, run 65 | +9.0 ps, both modes, run 71 |
| Flat timing across both levels | 0 ps | +20.9 ps setup at SS, +9.8 ps hold at FF, run 49 | +19.6 / +9.0 ps, run 57 | +19.6 / +9.2 ps, run 65 | +5.2 / +9.0 ps, run 71 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC of both levels and modes | the same SDC | the same SDC | the same SDC |
| Argument input / result output delay | 315 / 405 ps | from the mean clock arrival (531.5 ps at SS), run 49 | the same (531.5 ps), run 57 | the same (531.5 ps), run 65 | the same (531.5 ps), run 71 |
| Argument / result transport | at most 4 cycles | 4 / 3 register stages (4 cycles for the high half), check-transport | 4 / 3 | 4 / 3 | 4 / 3 |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 624.3 ps, run 49 | 623.9 ps, run 57 | 623.9 ps, run 65 | 623.9 ps, run 71 |
| Skew across both levels | at most 120 ps | 65.1 ps, run 49 | 83.0 ps, run 57 | 83.0 ps, run 65 | 83.0 ps, run 71 |
| SLVT share | at most 35% | unit 17.51%, run 49 | 17.53%, run 57 | 17.44%, run 65 | 17.44%, run 71 |
| Static IR drop per rail | 1% lane, 2% top | lane 0.66%, top 1.48%, 2.14% together, runs 37, 49 | top 1.48%, 2.14% together, run 57 | lane 0.66%, top 1.48%, 2.14% together, runs 64, 65 | top 1.48%, 2.14% together, run 71 |
| Accuracy against the exact function | 1e-14 | 3.75e-16 Taylor, 6.84e-15 asymptotic from T = 23, model/error_sweep.py | unchanged | unchanged | unchanged |
| Throughput | at most 32/`LANES` cycles per result | 4.000 at 8 lanes, 6.400 at 5, 4.572 at 7, sign-off bench | 4.000, run 57 | 4.000, run 65 | 4.000, run 71 |
| Lane starting utilization | 62% | 61.9%, run 33 | the lane of 1.0 | the same start | the lane of 1.2 |
| Outline, lane | at most 32,000 um^2 | 174.366 x 177.930 um, 31,025 um^2, run 37 | the lane of 1.0 | the same, frozen, run 64 | the lane of 1.2 |
| Outline, top | at most 306,000 um^2, about 2.2:1 | 813.132 x 369.090 um, 300,119 um^2, 2.20:1, run 49 | the same, frozen, run 57 | the same, frozen, run 65 | the same, frozen with the base layers, run 71 |
| Cells | about 334,000 (planned) | 384,757 synthesized (lane 45,798, top's own 18,373), 366,195 of them logic cells without buffers and tie cells; 479,499 placed without taps, fill and decaps (lane 55,904, top's own 32,267), runs 37, 49 | top's own 32,712 placed (786 added, 341 removed), run 57 | lane 56,189, top's own 33,054 placed, runs 64, 65 | top's own 33,054 placed, none added, run 71 |
| Power at the workload, TT | none | lane 55.9 mW, unit 453.8 mW (SRAMs estimated), runs 37, 49 | unit 453.9 mW, run 57 | lane 55.89 mW, unit 453.9 mW, runs 64, 65 | unit 453.9 mW, run 71 |
| Change goals | 1.1: 0 moved, at most 1,064 added; 1.2: 0 moved, at most 285 (lane) and 342 (top) added; 1.3: 0 added, removed, resized, moved | | 0 moved, 786 added, run 57 | 0 moved, 270 and 324 added (tie-high cells not counted), runs 64, 65 | 0 added, removed, resized and moved, 39 nets rerouted, run 71 |
| Spare share, farthest register from a group | none | | | lane 0.51%, 46.1 um; hub 1.03%, 41.5 um, run 63 | 11 spares used |

## What is closed and what is open

Closed:

- The specification, interface, bus plan, integration notes and review table;
  the reference model; the RTL of both levels, with the result link in two
  beats so that the lane starts at 62%.
- Release 1.0: SIGNOFF PASS of both levels (runs 37, 49 and 58), and
  `make signoff` from a clean checkout of the tagged commit (run 50). Its
  release bars (runs 51 and 59, `runs/release_1_0.rst`).
- Release 1.1 (`runs/top_eco1.rst`): SIGNOFF PASS of the ECO and every
  project check on its database, from a clean checkout (run 61, tag `v1.1`).
- Release 1.2 (`runs/release_1_2.rst`): spare groups on both levels with no
  routed cell moved and no router marker, SIGNOFF PASS of the 1.2 lane (run
  64, 29 checks) and top (run 65, 30 checks), every project check on the 1.2
  databases, and both routed netlists proved equal to their RTL
  (`make spare-lane-equiv`, `make spare-chain-equiv`).
- Release 1.3 (`runs/release_1_3.rst`): the fix from 11 spares and 29 rerouted
  nets, proved against the 1.3 RTL before layout by `scripts/spare_fix.py`
  and after it by `make fix-chain-equiv`, with the base layers, placement and
  clock tree of 1.2 kept. SIGNOFF PASS of its configuration (run 71) and every
  project check on its database (`make fix-checks`).
- The 1.3 testbench: 17 runs on the 1.3 copy (`make eco13-bench`), of which
  11 fail on the 1.2 RTL (`make eco13-bench-bad`).

Open:

- The release bars fail on the mutant bar at both levels of 1.0 (runs 51
  and 59) and at 1.3 (run 72, SIGNOFF FAIL with every other check passing):
  the design's own bench catches 25 of 30 against 26. The 1.3 draw is 1.1's,
  with no mutant in the 1.3 logic. The five survivors of each draw change
  no output under any legal input, as `runs/mutants.rst` shows for each, so no
  test can catch them.
- Tags `v1.2` and `v1.3` are on the same commit (b44b408). One
  clean-checkout `make signoff` signed off both releases, where the plan was
  to tag 1.2 before 1.3 was started.
- The sign-off command counts no tie-high spare as added (270 and 324 against
  285 and 342 placed), since those cells have no connection, so the
  cells_added goal leaves them out.

Known limits, which hold whatever the sign-off state:

- The SRAM `fakeram_256x64` has a typical view only and no layout, so timing,
  power, DRC and LVS of its contents rest on estimates or leave it out.
- The kit's extraction rules hold one RC model, and only `LANES` = 8 is laid
  out.
- The DRC check judges the windows that the command samples (607 of 3,034 on
  the top).
- The lane scheduler's forwards `c_forward_result` and `b_forward_exp` are
  dead logic (review row AL, 95 cells). They stay until the lane's next RTL
  revision, since the lane's RTL is frozen through releases 1.1 to 1.3.

## RTL freeze

RTL freeze was declared at commit 281427f. The result link in two beats
(commit a704df4) is an RTL change after the freeze, made because the lane's
global route overflowed at 62% (run 2). The outline that the floorplan fixes
now is 813.132 x 369.090 um for the top and 174.366 x 177.930 um for the lane.

## Building and testing

The test command is `make ci`. It first applies the release 1.1 and 1.3
patches to copies of the sources (`make eco-src`, `make eco13-src`), then
runs three streams of steps side by side and reports each step's outcome
with its log in `build/ci/`:

- The model's error check, the unit benches, and the sign-off command's lock,
  design, bench, mutant and coverage groups of the top, then the lock,
  design, bench and mutant groups of the 1.1 and the 1.3 configurations.
- The same groups of the lane, then the 1.1 bench on its copy
  (`make eco-bench`), the 1.1 configuration's coverage group and the 1.3
  bench on its copy (`make eco13-bench`).
- The lane's flow through routing and GDS with its gate on slack and router
  markers, the top's placement, the early sign-off checks and floorplan
  checks of both levels, the top's flow through routing, its port ECO and
  GDS with its gate, the SLVT, transport and reset checks, the capture
  station's assertion on a bad input, the equivalence of the lane's routed
  netlist and the chained equivalence of the top's. Then the 1.1 ECO through
  fill with its gate (`make eco-gate`) and its chained equivalence to the
  patched RTL (`make eco-chain-equiv`), the 1.2 spare stages of both levels
  with their gates (`make spare-gate`) and their equivalence
  (`make spare-lane-equiv`, `make spare-route-equiv`), and the 1.3 fix
  through routing with its gate (`make fix-gate`) and its chained
  equivalence (`make fix-chain-equiv`).

A clean clone of commit c7dbc73 with an empty HOME passed it in 24 minutes
(36 steps, 25 with the installs) alone on the machine, within the 30
minutes aimed at. The lane's stream takes the 1.3 function and mutant groups,
since it ends about 12 minutes before the others; beside sign-off runs the
same steps have taken up to 43 minutes (ac2748c).

`make views` builds every release in turn with its hand-off views and
manifest: 1.0 in `build/handoff/`, 1.1 in `build/handoff_eco1/`, 1.2 in
`build/handoff_r12/` and 1.3 in `build/handoff_r13/`. `make signoff` then runs
two chains side by side, each sign-off run on seven cores: the 1.0 lane, the
1.0 top and the project's checks (`make checks`), then the 1.1 ECO and its
checks (`make eco-checks`); and the 1.2 lane, the 1.2 top and its checks
(`make spare-checks`), then the 1.3 top and its checks (`make fix-checks`).
Build output goes to `build/`.

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD
and KLayout, ImageMagick for the pictures' size, Python 3.11 with mpmath,
numpy and python-sat, and the synthesis, layout, simulation and equivalence
tools listed with their versions, steps and hooks in `tools/README.rst`.

## Documents

The specification, interface, bus plan, integration notes, release notes and
design review are in `doc/`. The run table and the record of each deciding
run are in `runs/`, and the sign-off figures of the last whole runs in
`runs/signoff.csv`. The routed lane is pictured in
`doc/images/bfu_lane_routed.png`, and the hub column of release 1.1 in
`doc/images/bfu_eco1_patch.png` (north to the left), with the patch's cells
in green and the repair's buffers in yellow. `doc/images/bfu_lane_spares.png`
shows the 1.2 lane with its spare groups in green (`make spare-picture`), and
`doc/images/bfu_r13_fix.png` the 1.3 hub column, north up, with the spare
groups in green and the 11 spares that the fix uses and their nets in yellow
(`make fix-picture`). The top's picture above is that of 1.3.
