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

![Routed top of release 1.1: hub column on the west, eight lanes, feedthrough wires across the channels](doc/images/bfu_routed.png)

Version 1.1 (release notes in `doc/release_notes.rst`). Release 1.1 adds the
read-only register `RESULT_COUNT` at address 3 and raises `UNIT_INFO` to
version 2 (*Boys function unit interface*, section Registers). It is made as
an ECO on the routed top of release 1.0. The RTL, model and testbench of 1.0
stay in `rtl/`, `model/` and `tb/`, and the changes for 1.1 are patches in
`eco/` that make applies to a copy. `make` builds both releases from the
same checkout, the 1.0 top from its own RTL and scripts.

**Status: signed off.** From a clean checkout of commit 02d3c55 (tag
`v1.1`), `make signoff` ran to its end (run 61): SIGNOFF PASS for the lane
(28 checks), the 1.0 top (29 checks) and the 1.1 ECO (`signoff/bfu_eco1.toml`,
30 checks, among them the frozen checks against the 1.0 layout and the ECO's
goals of no cell moved and at most 1,064 added), and every project check
passes on both tops. Release 1.0 (tag `v1.0`, commit 34520bf) stays signed
off by run 50, and the tag rebuilds to the same DEF as this checkout's 1.0
build (run 62). The release bars (`signoff run --release`, runs 51 and 59)
fail on the mutant bar alone, 25 of 30 caught by the design's own bench
against 26 at both levels. `signoff/pending` lists nothing. The figures come
from the runs that they name, listed in `runs/runs.csv` with their commits.

## Targets and results

| Target | Limit | 1.0 | Run | 1.1 | Run |
|---|---|---|---|---|---|
| Setup at SS, lane | 0 ps | +20.8 ps (TT +60.9, FF +77.8) | 37, 58 | the lane of 1.0 | |
| Hold, lane | 0 ps | +9.8 ps at FF, both modes | 37, 58 | the lane of 1.0 | |
| Setup at SS, top | 0 ps | +27.8 ps (TT +178.9, FF +236.3) | 49, 59 | +19.9 ps (TT +177.3, FF +235.4) | 57, 61 |
| Hold, top | 0 ps | +9.8 ps at FF, both modes | 49, 59 | +9.1 ps at FF, both modes | 57, 61 |
| Flat timing across both levels | 0 ps | +20.9 ps setup at SS, +9.8 ps hold at FF, both modes | 49, check-flat-timing | +19.6 ps setup, +9.0 ps hold | 57, eco-checks |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC of both levels and modes | | the same SDC | |
| Argument input / result output delay | 315 / 405 ps | from the mean clock arrival (531.5 ps at SS) | 49 | the same (531.5 ps) | 57 |
| Argument transport | at most 4 cycles | 4 register stages | check-transport | 4 | eco-checks |
| Result transport | at most 4 cycles | 3 register stages, 4 cycles for the high half | check-transport, bench | 3 | eco-checks |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 624.3 ps | 49, check-latency | 623.9 ps | 57, eco-checks |
| Skew across both levels | at most 120 ps | 65.1 ps | 49, check-latency | 83.0 ps | 57, eco-checks |
| SLVT share | at most 35% | unit 17.51% | 49, check-slvt | unit 17.53% | eco-checks |
| Static IR drop per rail | 1% lane, 2% top | lane 0.66%, top 1.48%, 2.14% together | 37, 49 | top 1.48%, 2.14% together | 57, eco-checks |
| Accuracy against the exact function | 1e-14 | 3.75e-16 Taylor, 6.84e-15 asymptotic from T = 23 | model/error_sweep.py | unchanged | |
| Throughput | at most 32/`LANES` cycles per result | 4.000 at 8 lanes, 6.400 at 5, 4.572 at 7 | sign-off bench | 4.000 at 8 lanes | 57 |
| Lane starting utilization | 62% | 61.9% | 33 | the lane of 1.0 | |
| Outline, lane | at most 32,000 um^2 | 174.366 x 177.930 um, 31,025 um^2 | 37 | the lane of 1.0 | |
| Outline, top | at most 306,000 um^2, about 2.2:1 | 813.132 x 369.090 um, 300,119 um^2, 2.20:1 | 49 | the same, frozen | 57 |
| Cells | about 334,000 (planned) | 384,757 synthesized (lane 45,798, top's own 18,373), of which 366,195 are logic cells without buffers and tie cells; 479,499 placed without taps, fill and decaps (lane 55,904, top's own 32,267) | 37, 49 | top's own 32,712 placed (786 added, 341 removed, none moved) | 57 |
| Power at the workload, TT | none | lane 55.9 mW, unit 453.8 mW (SRAMs estimated) | 37, 49 | unit 453.9 mW | 57 |
| ECO: cells moved, cells added | 0, at most 1,064 | | | 0, 786 | 57 |

## What is closed and what is open

Closed:

- The specification, interface, bus plan, integration notes and review table;
  the reference model; the RTL of both levels, with the result link in two
  beats so that the lane starts at 62%.
- Release 1.0: the lane's whole sign-off (SIGNOFF PASS, runs 37 and 58), the
  top's (SIGNOFF PASS, run 49), and `make signoff` from a clean checkout of
  the tagged commit (run 50). The clock insertion delay of 624.3 ps against
  650 ps took four attempts (`runs/top_clock_insertion.rst`).
- Release 1.0's release bars, run on both levels (runs 51 and 59,
  `runs/release_1_0.rst`).
- Release 1.1: SIGNOFF PASS of the ECO's configuration and every project
  check on its database, from a clean checkout (run 61, tag `v1.1`).
- The release 1.1 ECO (`runs/top_eco1.rst`): the patch's cones found and
  copied by `scripts/eco_patch.py`, placed in the hub with no routed cell
  moved, the 32 new registers spliced into hub chain 3, routed with no router
  marker, and repaired to +9.9 ps of setup in the flow. Its equivalence to
  the patched RTL (`make eco-chain-equiv`) and every project check on its
  database pass.
- The patched testbench: 12 runs and the hub bench on the patched copy
  (`make eco-bench`), which fail 7 of 13 on the 1.0 RTL
  (`make eco-bench-bad`).

Open:

- The release bars fail on mutants at both levels: the design's own bench
  catches 25 of 30 against 26. The five survivors of each draw change no
  output under any legal input, as `runs/mutants.rst` shows for each, so no
  test can catch them.

Known limits, which hold whatever the sign-off state:

- The SRAM `fakeram_256x64` has a typical view only and no layout, so timing,
  power, DRC and LVS of its contents rest on estimates or leave it out.
- The kit's extraction rules hold one RC model, and only `LANES` = 8 is laid
  out.
- The DRC check judges the windows that the command samples (607 of 3,034 on
  the top).

## RTL freeze

RTL freeze was declared at commit 281427f. The result link in two beats
(commit a704df4) is an RTL change after the freeze, made because the lane's
global route overflowed at 62% (run 2). The outline that the floorplan fixes
now is 813.132 x 369.090 um for the top and 174.366 x 177.930 um for the lane.

## Building and testing

The test command is `make ci`. It first applies the release 1.1 patches to a
copy of the sources (`make eco-src`), then runs three streams of steps side
by side and reports each step's outcome with its log in `build/ci/`:

- The model's error check, the unit benches, and the sign-off command's lock,
  design, bench, mutant and coverage groups of the top, then the lock,
  design, bench and mutant groups of the 1.1 ECO's configuration.
- The same groups of the lane, then the patched bench on the patched copy
  (`make eco-bench`) and the ECO configuration's coverage group.
- The lane's flow through routing and GDS with its gate on slack and router
  markers, the top's placement, the early sign-off checks and floorplan
  checks of both levels, the top's flow through routing, its port ECO and
  GDS with its gate, the SLVT, transport and reset checks, the capture
  station's assertion on a bad input, the equivalence of the lane's routed
  netlist and the chained equivalence of the top's, and then the 1.1 ECO's
  synthesis, patch, placement, routing, repair and fill with its gate on
  slack and router markers (`make eco-gate`) and its chained equivalence to
  the patched RTL (`make eco-chain-equiv`).

A clean clone of commit 02d3c55 with an empty HOME passed it in 27 minutes
(28 steps), while a `make signoff` run shared the machine.

`make views` builds both levels of release 1.0 to GDS with the hand-off views
and their manifest in `build/handoff/`, then the 1.1 ECO on the 1.0 top with
its hand-off in `build/handoff_eco1/`. `make flat-reports` writes the flat
timing reports of both levels. `make signoff` runs the whole sign-off of the
lane and the top of 1.0 and the project's own checks (`make checks`), then the
ECO's sign-off (`signoff/bfu_eco1.toml`) and the same checks on its database
(`make eco-checks`). Build output goes to `build/`.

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
in green and the repair's buffers in yellow.
