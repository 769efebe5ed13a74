# Boys function unit

The Boys function unit evaluates F_m(T) for every order m from 0 to a requested
highest order of at most 8, and returns all orders in one 588-bit result. A hub
in a west column takes arguments and configuration, dispatches evaluations by
time slot, and collects results in order. Eight identical lane partitions, in a
4x2 array with the south row mirrored, each evaluate one argument every 32
cycles on one five-stage FP64 FMA from tables in 16 SRAMs, and send their
results to the hub in two beats of 294 bits. The target is the ASAP7 PDK at
1.11 GHz (900 ps) at the SS corner.

![Routed top of release 2.1: hub column on the west, eight lanes, feedthrough wires across the channels](doc/images/bfu_routed.png)

Version 2.1 (release notes in `doc/release_notes.rst`). Release 2.1 has the
function of release 2.0 and mends three of its faults: `arg_ready` now falls
in the first cycle with `rst_n` low, so no packet is taken and lost there;
the RTL assertions stop during a scan shift; and `scan_en` is timed in
`shift` mode at both levels and flat. The lane's netlist and layout are
those of 2.0, and the top is laid out again. Releases 1.0 to 1.3 are built
and signed off from commit b44b408, and release 2.0 from b9f8a63.

**Status: not signed off (SIGNOFF OPEN at both levels).** Release 2.1 is
commit 4baba56, where run 123, `make signoff` from a clean checkout, ran to
its end with exit status 0 and rebuilt the final DEFs of runs 118 and 120.
The figures below come from the lane's sign-off run 121 and the top's run
122 on the build of commit c248b0e, which run 123 judged with the same
figures. The lane passes every check of its sign-off but the cell goal:
53,041 placed cells against 50,300 (SIGNOFF OPEN). The top passes every
check of its own, with setup +28.1 ps and hold +7.6 ps, and meets its goals,
but stays OPEN because the lane's run is OPEN. Across both levels the clock
insertion delay is 635.4 ps and the skew 64.7 ps, and flat timing passes in
both modes. The open items stand in `signoff/pending`. Commits after 4baba56
change only records, documents and a report script that no build step runs.

## Targets and results

Each cell names the run of `runs/runs.csv` that gave the figure. The 2.0
column is release 2.0 (runs 112, 115 and 117).

| Target | Limit or goal | 2.0 | 2.1 |
|---|---|---|---|
| Setup at SS, lane | 0 ps, goal +15 ps | +21.7 ps | +21.7 ps (FF +78.9), run 121 |
| Hold at FF, lane | 0 ps | +9.7 ps | +9.7 ps, run 121 |
| Setup at SS, top | 0 ps, goal +15 ps | +21.5 ps | +28.1 ps, run 122 |
| Hold at FF, top | 0 ps | +7.9 ps | +7.6 ps, run 122 |
| Setup in `shift` at SS, with `scan_en` timed | 0 ps | not timed | lane +743.3 ps (run 121), top +210.0 ps (run 122) |
| Flat timing across both levels | 0 ps, goal +15 ps | +22.4 / +7.9 ps | +28.1 / +7.6 ps, `scan_en` in `shift` +272.9 / +20.8 ps, check-flat-timing on run 122 |
| Port skew at the top's port registers | at most 45 ps | 37.6 ps | 24.5 ps, run 122 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC | the same SDC |
| Argument / result transport | at most 4 cycles | 4 / 3 stages | 4 / 3 stages, check-transport on run 120 |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 621.4 ps | 635.4 ps, check-latency on run 122 |
| Skew across both levels | at most 120 ps | 81.0 ps | 64.7 ps, check-latency on run 122 |
| SLVT share | at most 35% | 19.60% | 19.49% of the unit, check-slvt on run 120 |
| Static IR drop per rail | 1% lane, 2% top | lane 0.58%, top 1.47% | lane 0.58% (run 121), top 1.47% (run 122) |
| Accuracy against the exact function | 1e-14 | 6.84e-15 | unchanged, model/error_sweep.py |
| Throughput | at most 32/`LANES` cycles per result | 4.000 | 4.000, runs 121 and 122 |
| Lane starting utilization | 62% | 61.8% | the 2.0 layout, run 111 |
| Outline, lane | frozen 174.366 x 177.930 um | frozen | the same, run 118 |
| Outline, top | frozen 813.132 x 369.090 um | frozen | the same, run 120 |
| Workload power at TT without the fixed 2 mW per SRAM, lane | goal at most 26.0 mW | 23.47 mW | 23.47 mW, run 121 |
| The same, unit | goal at most 215 mW | 194.0 mW | 194.1 mW, run 122 |
| Placed cells without taps, fill, decaps and spares, lane | goal at most 50,300 | 53,041 | **53,041**, run 121 |
| The same, top's own | goal at most 29,400 | 28,551 | 28,935, run 122 |
| Hold buffers, lane / top's own | none | 321 / 2,084 | 321 / 2,314, runs 118 and 120 |

Power and IR drop rest on a typical-only SRAM view and are estimates. The
power goals take out the 2 mW for each SRAM that the limits add for the
IR-drop load, so the IR figure keeps the full-rate load.

## What is closed and what is open

Closed:

- `arg_ready` is low in every cycle with `rst_n` low. A packet offered in
  the first cycle of a reset is taken 3 cycles after `rst_n` rises and
  executed, and a result taken on the first edge of the reset is the next
  one in order (`make bench-edge`, runs `reset_evaluate` and `reset_read`
  at eight and five lanes; `make bench-edge-bad` fails them on the 2.0
  input stage). The top's constraints bound the new path from `rst_n` to
  `arg_ready` at the cycle less both port budgets, +79.4 ps in the flow of
  run 120, and the top's sign-off passes with it (run 122).
- The RTL assertions and the operand selection monitor stop while `scan_en`
  is high and start again at the next reset (`make bench-edge`, run `scan`,
  with the assertions on; `make bench-edge-bad` fails it on the 2.0
  assertion blocks). The three runs also count for the top's coverage and
  mutants as an extra bench.
- `scan_en` is timed in `shift` mode: lane +743.3 ps (run 121), top
  +210.0 ps (run 122) and flat +272.9 ps of setup at SS, with hold met at
  FF. The top gives the eight lane pins a branch of their own from beside
  the port. The interface gives the settling time around a change of
  `scan_en`.
- The interface and specification state the latency's count, the
  dispatcher's take cycle, a register read's latency, the hold level, the
  slot phase after a reset, the rate below eight lanes, unused fields,
  withdrawing a packet and a table write against a reset in port terms.
- The lane: every sign-off check passes but the cell goal (run 121).
- The top: every check of its sign-off passes, with setup +28.1 ps, hold
  +7.6 ps, 194.1 mW for the unit and 28,935 own cells against the goal of
  29,400 (run 122). Its verdict is OPEN only through the lane's run.
- Every project check of `make -k checks` passes on the outputs of runs 121
  and 122, and again in run 123: clock insertion 635.4 ps and skew 64.7 ps,
  flat timing, IR share, SLVT, transport, reset X and the scan shift through
  all chains.
- Run 123: `make signoff` from a clean checkout of 4baba56 ran to its end
  (88 minutes, exit status 0), with SIGNOFF OPEN at both levels on the open
  items below.
- Equivalence of the routed lane and of the routed top with the RTL, in the
  sign-off runs 121 and 122.

Open (each in `signoff/pending`, or stated here):

- The lane's cell goal: 53,041 against 50,300, after four attempts (runs 75,
  77, 78 and 89). The top's sign-off is OPEN through it (`levels`). Of the
  synthesized lane's 6,064 inverters, 3,351 stand at a register, because the
  kit's scan flops have only an inverted output
  (`scripts/register_inverters.py`); storing alternate delay stages inverted
  would take out at most about 1,000, and was not tried. 242 of the lane's
  registers (and 12 of the hub's) hold a constant, each on a tie cell of its
  own (`scripts/constant_registers.py`); registering only the bits that can
  change is an RTL change, not made in 2.1. A lane synthesized without any
  constant or equal register still placed 51,757 cells (run 125,
  `runs/release_2_1.rst`, section Constant registers).
- The release bars were not run on 2.1. The mutant draws equal those of
  2.0: the top's design's own bench catches 25 of 30 against 85% (27 of 30
  with the extra benches), so the top's release run would fail on it as run
  116 did. None of those survivors changes an output that the design's own
  bench can see (`runs/mutants.rst`, "Top draw of release 2.0").
- The lane's own `scan_en` network, repaired for slew alone, takes about
  2.4 ns to its last flop, which leaves the top about 700 ps to reach the
  lanes in `shift` mode. A lane layout with a timed enable tree would give
  the tester more room. It is not needed to meet the 5 ns shift clock.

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
  the 1.1 register file, and `make bench-edge`, with `make bench-edge-bad`
  to show that they fail on the 2.0 files).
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
run are in `runs/`, the 2.0 record in `runs/release_2_0.rst`, the 2.1
record in `runs/release_2_1.rst`, and the sign-off figures of the last whole
runs in `runs/signoff.csv`. The routed lane is pictured in
`doc/images/bfu_lane_routed.png`.
