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

**Status: not signed off (SIGNOFF OPEN at both levels).** Tag `v2.0` marks
commit b9f8a63, where run 117, `make signoff` from a clean checkout, ran to
its end with exit status 0. The figures below come from the layouts of commit
5592eb0 (lane runs 111 and 112, top runs 113 to 116), which run 117 rebuilt
at b9f8a63 to the same final DEFs and judged with the same figures. The lane
passes every check of its sign-off but the cell goal: 53,041 placed cells
against 50,300 (SIGNOFF OPEN). The top passes every check of its own, with
setup +21.5 ps, and meets its goals, but stays OPEN because the lane's run is
OPEN. Across both levels the clock insertion delay is 621.4 ps and the skew
81.0 ps, and flat timing passes in both modes. The open items stand in
`signoff/pending`; the release runs fail (below). Commits after b9f8a63
change only records.

## Targets and results

Each cell names the runs of `runs/runs.csv` that gave the figure. The 1.3
column is the 1.3 top (run 71) on the 1.2 lane (run 64).

| Target | Limit or goal | 1.3 | 2.0 |
|---|---|---|---|
| Setup at SS, lane | 0 ps, goal +15 ps | +20.7 ps, run 64 | +21.7 ps (FF +78.9), run 112 |
| Hold at FF, lane | 0 ps | +9.8 ps | +9.7 ps, run 112 |
| Setup at SS, top | 0 ps, goal +15 ps | +5.4 ps, run 71 | +21.5 ps, run 115 |
| Hold at FF, top | 0 ps | +9.0 ps | +7.9 ps, run 115 |
| Flat timing across both levels | 0 ps, goal +15 ps | +5.2 / +9.0 ps | +22.4 / +7.9 ps, check-flat-timing on run 115 |
| Port skew at the top's port registers | at most 45 ps | passed | passed, run 115 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC | the same SDC |
| Argument / result transport | at most 4 cycles | 4 / 3 stages | 4 / 3 stages, check-transport on run 113 |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 623.9 ps | 621.4 ps, check-latency on run 115 |
| Skew across both levels | at most 120 ps | 83.0 ps | 81.0 ps, check-latency on run 115 |
| SLVT share | at most 35% | 17.44% | 19.60% of the unit, check-slvt on run 113 |
| Static IR drop per rail | 1% lane, 2% top | lane 0.66%, top 1.48% | lane 0.58% (run 112), top 1.47% (run 115) |
| Accuracy against the exact function | 1e-14 | 6.84e-15 | unchanged, model/error_sweep.py |
| Throughput | at most 32/`LANES` cycles per result | 4.000 | 4.000, runs 112 and 115 |
| Lane starting utilization | 62% | 61.9% | 61.8% on the frozen outline, run 111 |
| Outline, lane | frozen 174.366 x 177.930 um | frozen | the same, run 111 |
| Outline, top | frozen 813.132 x 369.090 um | frozen | the same, run 113 |
| Workload power at TT without the fixed 2 mW per SRAM, lane | goal at most 26.0 mW | 23.89 mW | 23.47 mW, run 112 |
| The same, unit | goal at most 215 mW | 197.9 mW | 194.0 mW, run 115 |
| Placed cells without taps, fill, decaps and spares, lane | goal at most 50,300 | 55,904 | **53,041**, run 112 |
| The same, top's own | goal at most 29,400 | 32,712 | 28,551, run 115 |
| Hold buffers, lane / top's own | none | 2,789 / 6,036 | 321 / 2,084, runs 111 and 113 |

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
- The lane: every sign-off check passes but the cell goal (run 112), with
  setup +21.7 ps, 23.47 mW and 321 hold buffers against 2,789.
- The top: every check of its sign-off passes, with setup +21.5 ps, hold
  +7.9 ps, 194.0 mW for the unit and 28,551 own cells against the goal of
  29,400 (run 115). Its verdict is OPEN only through the lane's run.
- Clock insertion delay 621.4 ps and skew 81.0 ps across both levels, and
  flat timing +22.4 / +7.9 ps (`make check-latency`, `make check-flat-timing`
  on run 115). The hub's branch chains are trimmed where the legalizer put
  them (`runs/release_2_0.rst`, section Chains trimmed where they stand).
- Every project check of `make -k checks` passes on the outputs of runs 112
  and 115, and again in run 117.
- Run 117: `make signoff` from a clean checkout of b9f8a63 ran to its end
  (2.5 hours, exit status 0), with SIGNOFF OPEN at both levels on the open
  items below and every project check passed; tagged `v2.0`.
- Scan chains ordered by clock gate, hold repair with delay cells, spare
  groups placed by the base flow before the clock tree, the collector merged
  by rows, and both outlines held frozen.
- Equivalence of the routed lane and of the routed top with the RTL
  (`make lane-equiv`, `make top-chain-equiv` on runs 111 and 113).

Open (each in `signoff/pending`, or stated here):

- The lane's cell goal: 53,041 against 50,300, after four attempts (runs 75,
  77, 78 and 89). The top's sign-off is OPEN through it (`levels`). Of the
  synthesized lane's 6,064 inverters, 3,351 stand at a register, because the
  kit's scan flops have only an inverted output
  (`scripts/register_inverters.py`); storing alternate delay stages inverted
  would take out at most about 1,000, and was not tried.
- The release runs: the lane's (run 110) fails on its cell goal alone, and
  the top's (run 116) on the mutant bar, where the design's own bench
  catches 25 of 30 mutants against 85% as at 1.3, and on `levels` through
  the lane. None of the five survivors changes an output that the design's
  own bench can see: three change no output under any legal input, and two
  only open a clock gate, which the gate checker of an extra bench catches
  (`runs/mutants.rst`, "Top draw of release 2.0").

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
- The same groups of the lane, and a monitor of the lane's operand
  selection on every run of the design's bench (`make select-check`, with
  `make select-check-bad` to show that it fails on a plan that ignores the
  contexts' frames).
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
