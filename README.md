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

![Routed top: hub column on the west, eight lanes, feedthrough wires across the channels](doc/images/bfu_routed.png)

Version 1.0 (release notes in `doc/release_notes.rst`).

**Status: signed off.** From a clean checkout of commit 34520bf (tag
`v1.0`), `make signoff` ran to its end (run 50): SIGNOFF PASS for the lane
(28 checks) and for the top (29 checks), and every project check of `make -k
checks` passes. The separate runs 37 and 49 gave the same figures on the same
layouts. `signoff/pending` lists nothing. The figures come from the runs that
they name, listed in `runs/runs.csv` with their commits.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, lane | 0 ps | +20.8 ps (TT +60.9, FF +77.8) | 37 |
| Hold, lane | 0 ps | +9.8 ps at FF, both modes | 37 |
| Setup at SS, top | 0 ps | +27.8 ps (TT +178.9, FF +236.3; flow +27.0 ps) | 49 |
| Hold, top | 0 ps | +9.8 ps at FF, both modes | 49 |
| Flat timing across both levels | 0 ps | +20.9 ps setup at SS, +9.8 ps hold at FF, both modes; link segments +89.8 ps setup, +26.4 ps hold | 49, check-flat-timing |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC of both levels and modes | |
| Argument input / result output delay | 315 / 405 ps | in the top SDC from the mean clock arrival (531.5 ps at SS) | 49 |
| Argument transport | at most 4 cycles | 4 register stages | check-transport |
| Result transport | at most 4 cycles | 3 register stages, 4 cycles for the high half; 198 cycles from acceptance to `res_data` | check-transport, bench |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 624.3 ps | 49, check-latency |
| Skew across both levels | at most 120 ps | 65.1 ps | 49, check-latency |
| SLVT share | at most 35% | lane 17.8%, top 13.7%, unit 17.51% | 49, check-slvt |
| Static IR drop per rail | 1% lane, 2% top | lane 0.66%, top 1.48%, 2.14% together | 37, 49, check-ir-share |
| Accuracy against the exact function | 1e-14 | 3.75e-16 Taylor, 6.84e-15 asymptotic from T = 23 | model/error_sweep.py |
| Throughput | at most 32/`LANES` cycles per result | 4.000 at 8 lanes, 6.400 at 5, 4.572 at 7 | sign-off bench |
| Lane starting utilization | 62% | 61.9% (7,504.8 um^2 of cells, 11,235.8 um^2 of SRAMs) | 33 |
| Outline, lane | at most 32,000 um^2 | 174.366 x 177.930 um, 31,025 um^2 | 37 |
| Outline, top | at most 306,000 um^2, about 2.2:1 | 813.132 x 369.090 um, 300,119 um^2, 2.20:1 | 49 |
| Cells | about 334,000 (planned) | 384,757 synthesized (lane 45,798, top's own 18,373), of which 366,195 are logic cells without buffers and tie cells; 479,499 placed without taps, fill and decaps (lane 55,904, top's own 32,267) | 37, 49 |
| Power at the workload, TT | none | lane 55.9 mW, unit 453.8 mW (SRAMs estimated) | 37, 49 |

## What is closed and what is open

Closed:

- The specification, interface, bus plan, integration notes and review table;
  the reference model; the RTL of both levels, with the result link in two
  beats so that the lane starts at 62%.
- The lane's whole sign-off: SIGNOFF PASS, 28 checks (run 37). Mutants 26 of
  30 and 18 of 20 control mutants with the gate checker's bench; coverage
  100% of lines and branches.
- The top's whole sign-off: SIGNOFF PASS, 29 checks (run 49): setup and hold
  in both modes at SS, TT and FF, port buffers, DRC with no judged marker,
  LVS, IR drop, routing, gate-level simulation, crossings, equivalence,
  levels, mutants (27 of 30), coverage (100%) and the outline goals.
- The clock insertion delay, 624.3 ps against 650 ps, after a fourth attempt:
  an inverter trunk, every clock gate at its registers, and branch chains
  trimmed and lanes aimed on extracted wires (runs 43 to 48,
  `runs/top_clock_insertion.rst`).
- Flat timing across both levels in both modes at SS and FF, with the port
  delays referenced as the top's own sign-off references them (run 49).
- The routed top's equivalence to the RTL, chained through the placed top
  (`make top-chain-equiv`, in CI).
- The scan shift simulation through every chain, the four-state reset check,
  and the SLVT, transport and IR share checks (run 49).

Open: nothing stands in `signoff/pending`. Known limits, which hold whatever
the sign-off state:

- `signoff run --release` was not run. At a release only the design's own
  bench counts for mutants, and it catches 25 of 30 at both levels against
  26; the gate checker and the 5- and 7-lane runs are extra benches. The five
  survivors change no output, and the compare on `c_forward_result` is dead
  logic (`runs/mutants.rst`).
- The SRAM `fakeram_256x64` has a typical view only and no layout, so timing,
  power, DRC and LVS of its contents rest on estimates or leave it out.
- The kit's extraction rules hold one RC model, and only `LANES` = 8 is laid
  out.

## RTL freeze

RTL freeze was declared at commit 281427f. The result link in two beats
(commit a704df4) is an RTL change after the freeze, made because the lane's
global route overflowed at 62% (run 2). The outline that the floorplan fixes
now is 813.132 x 369.090 um for the top and 174.366 x 177.930 um for the lane.

## Building and testing

The test command is `make ci`, which runs three streams of steps side by
side and reports each step's outcome with its log in `build/ci/`: the
model's error check, the unit benches and the sign-off command's lock,
design, bench, mutant and coverage groups of the top in the first, the same
groups of the lane in the second, and in the third the lane's flow through
routing and GDS with its gate on slack and router markers, the top's
placement, the early sign-off checks and floorplan checks of both levels,
the top's flow through routing, its port ECO and GDS with its gate on slack
and router markers, the SLVT, transport and reset checks, the capture
station's assertion on a bad input, the equivalence of the lane's routed
netlist, and the chained equivalence of the top's routed netlist. A clean
clone of commit 952093e with an empty HOME passed it in 19 minutes (22 steps),
while a sign-off run shared the machine.

`make views` builds both levels to GDS with the hand-off views and their
manifest in `build/handoff/`, `make flat-reports` writes the flat timing
reports of both levels, and `make signoff` runs the whole sign-off of both
levels and the project's own checks (`make checks`). Build output goes to
`build/`.

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD
and KLayout, ImageMagick for the pictures' size, Python 3.11 with mpmath and
numpy, and the synthesis, layout, simulation and equivalence tools listed with
their versions, steps and hooks in `tools/README.rst`.

## Documents

The specification, interface, bus plan, integration notes, release notes and
design review are in `doc/`. The run table and the record of each deciding
run are in `runs/`, and the sign-off figures of the last whole runs in
`runs/signoff.csv`. The routed lane is pictured in
`doc/images/bfu_lane_routed.png`.
