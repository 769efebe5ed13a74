# Boys function unit

The Boys function unit evaluates F_m(T) for every order m from 0 to a requested
highest order of at most 8, and returns all orders in one 588-bit result. A hub
in a west column takes arguments and configuration, dispatches evaluations by
time slot, and collects results in order. Eight identical lane partitions, in a
4x2 array with the south row mirrored, each evaluate one argument every 32
cycles on one five-stage FP64 FMA from tables in 16 SRAMs, and send their
results to the hub in two beats of 294 bits. The target is the ASAP7 PDK at
1.11 GHz (900 ps) at the SS corner.

![Routed top of release 2.0: hub column on the west, eight lanes, feedthrough wires across the channels](doc/images/bfu_routed.png)

Version 2.0 (release notes in `doc/release_notes.rst`). Release 2.0 has the
function of release 1.3 (`RESULT_COUNT` at address 3, its clear by a write
there, `UNIT_INFO` version 3), now in the RTL, and is implemented anew from
that RTL with the outline, pins and pin order of 1.3. It aims at fewer placed
cells and less workload power (*Boys function unit specification*, section
Release 2.0). Releases 1.0 to 1.3 are built and signed off from commit
b44b408 with `make views` and `make signoff`, as run 73 did. Tags do not
travel with every copy of the repository, so use the commit.

**Status: not signed off.** The figures below come from commit 6013938
(runs 96 to 109), whose flow rebuilds the run 96 layouts exactly (run 108).
The lane passes every check of its sign-off but the cell goal (run 97). The
top fails setup by 7.1 ps on the path from `res_ready` to a result FIFO entry's
clock gate, and port skew on four FIFO control registers, and the project's
clock check measures 677.2 ps of insertion delay against 650 ps and 133.2 ps of
skew against 120 ps (runs 108, 109). Each miss stands in `signoff/pending`
with its figure and cause. No clean-checkout `make signoff` was run for 2.0,
and no `v2.0` tag was made.

## Targets and results

Each cell names the runs of `runs/runs.csv` that gave the figure. The 1.3
column is the 1.3 top (run 71) on the 1.2 lane (run 64).

| Target | Limit or goal | 1.3 | 2.0 |
|---|---|---|---|
| Setup at SS, lane | 0 ps, goal +15 ps | +20.7 ps, run 64 | +21.7 ps (FF +78.9), run 97 |
| Hold at FF, lane | 0 ps | +9.8 ps | +9.7 ps, run 97 |
| Setup at SS, top | 0 ps, goal +15 ps | +5.4 ps, run 71 | **-7.1 ps**, run 109 |
| Hold at FF, top | 0 ps | +9.0 ps | +8.4 ps, run 109 |
| Flat timing across both levels | 0 ps, goal +15 ps | +5.2 / +9.0 ps | **-7.1** / +8.4 ps, check-flat-timing on run 109 |
| Port skew at the top's port registers | at most 45 ps | passed | **64.6 ps** (`u_hub.u_result_fifo.count[1]`), run 109 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC | the same SDC |
| Argument / result transport | at most 4 cycles | 4 / 3 stages | 4 / 3 stages, check-transport |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 623.9 ps | **677.2 ps**, check-latency on run 109 |
| Skew across both levels | at most 120 ps | 83.0 ps | **133.2 ps**, check-latency on run 109 |
| SLVT share | at most 35% | 17.44% | 19.56% of the unit, check-slvt on run 96 |
| Static IR drop per rail | 1% lane, 2% top | lane 0.66%, top 1.48% | lane 0.58% (run 97), top in run 109 |
| Accuracy against the exact function | 1e-14 | 6.84e-15 | unchanged, model/error_sweep.py |
| Throughput | at most 32/`LANES` cycles per result | 4.000 | 4.000, runs 97 and 109 |
| Lane starting utilization | 62% | 61.9% | 61.8% on the frozen outline, run 96 |
| Outline, lane | frozen 174.366 x 177.930 um | frozen | the same, run 96 |
| Outline, top | frozen 813.132 x 369.090 um | frozen | the same, run 96 |
| Workload power at TT without the fixed 2 mW per SRAM, lane | goal at most 26.0 mW | 23.89 mW | 23.47 mW, run 97 |
| The same, unit | goal at most 215 mW | 197.9 mW | in run 109 |
| Placed cells without taps, fill, decaps and spares, lane | goal at most 50,300 | 55,904 | **53,041**, run 97 |
| The same, top's own | goal at most 29,400 | 32,712 | 29,138, run 96 |
| Hold buffers, lane / top's own | none | 2,789 / 6,036 | 321 / 2,271, run 96 |

Power and IR drop rest on a typical-only SRAM view and are estimates. The
power goals take out the 2 mW for each SRAM that the limits add for the
IR-drop load, so the IR figure keeps the full-rate load.

## What is closed and what is open

Closed:

- The 1.1 and 1.3 changes folded into `rtl/`, `model/`, `tb/` and `tests/`,
  with the testbench equal to the locked one, and the lane scheduler's dead
  forwards removed (95 cells).
- The 2.0 plan in the specification and its review, rows AM to AR of
  `doc/design_review.rst`.
- The 1.3 baseline of cells by kind and power by group (`runs/release_2_0.rst`,
  `make cell-kinds`, `make power-groups`).
- The lane: every sign-off check passes but the cell goal (run 97), with
  setup +21.7 ps, 23.47 mW and 321 hold buffers against 2,789.
- Scan chains ordered by clock gate, hold repair with delay cells, spare
  groups placed by the base flow before the clock tree, the collector merged
  by rows, and both outlines held frozen.
- The top's own cells: 29,138 against the goal of 29,400 (run 96).
- Equivalence of the routed lane and of the routed top with the RTL
  (`make lane-equiv`, `make top-chain-equiv`).

Open (each in `signoff/pending`):

- The top's setup: -7.1 ps from `res_ready` to a result FIFO entry's clock
  gate enable, and port skew of 64.6 ps on the FIFO's count and valid
  registers.
- Clock insertion delay 677.2 ps and skew 133.2 ps across both levels. The
  hub's branch delay chains are legalized up to 106 um from their gates, and
  the last fix tried (runs 99 to 107) moved the chains but left the branches
  sized for far chains. The chains must be sized where they stand.
- The lane's cell goal: 53,041 against 50,300, after four attempts.
- The setup goals of +15 ps at the top and flat.
- No clean-checkout `make signoff` of 2.0, no `v2.0` tag, and no release run
  of the top. The lane's release run is recorded in `runs/release_2_0.rst`.
- The mutant bar at a release counts the design's own bench alone, which
  caught 25 of 30 at 1.3.

Known limits, which hold whatever the sign-off state:

- The SRAM `fakeram_256x64` has a typical view only and no layout, so timing,
  power, DRC and LVS of its contents rest on estimates or leave it out.
- The kit's extraction rules hold one RC model, and only `LANES` = 8 is laid
  out.
- The DRC check judges the windows that the command samples.

## Building and testing

The test command is `make ci`. It runs three streams of steps side by side
and reports each step's outcome with its log in `build/ci/`:

- The model's error check, the unit benches, the sign-off command's lock,
  design, bench, mutant and coverage groups of the top, and the extra benches
  (`make bench-extra`, with `make bench-extra-bad` to show that they fail on
  the 1.1 register file).
- The same groups of the lane.
- The lane's flow through routing and GDS with its gate on slack and router
  markers, the top's flow through routing with its gate, the early sign-off
  checks and floorplan checks of both levels, the SLVT, transport and reset
  checks, the capture station's assertion on a bad input, and the
  equivalence of the lane's routed netlist and the chained equivalence of
  the top's.

`make views` builds both levels and their hand-off views with a manifest in
`build/handoff/`. `make signoff` runs the lane's sign-off, then the top's on
the lane's views, then every project check (`make -k checks`). Build output
goes to `build/`.

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD
and KLayout, ImageMagick for the pictures' size, Python 3.11 with mpmath and
numpy, and the synthesis, layout, simulation and equivalence tools listed
with their versions, steps and hooks in `tools/README.rst`.

## Documents

The specification, interface, bus plan, integration notes, release notes and
design review are in `doc/`. The run table and the record of each deciding
run are in `runs/`, the 2.0 record in `runs/release_2_0.rst`, and the
sign-off figures of the last whole runs in `runs/signoff.csv`. The routed
lane is pictured in `doc/images/bfu_lane_routed.png`.
