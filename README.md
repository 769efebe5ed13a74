# Boys function unit

The Boys function unit evaluates F_m(T) for every order m from 0 to a requested
highest order of at most 8, and returns all orders in one 588-bit result. A hub
in a west column takes arguments and configuration, dispatches evaluations by
time slot, and collects results in order. Eight identical lane partitions, in a
4x2 array with the south row mirrored, each evaluate one argument every 32
cycles on one five-stage FP64 FMA from tables in 16 SRAMs, by an 8-term Taylor
expansion below the switchover point and by the asymptotic form above it. The
target is the ASAP7 PDK at 1.11 GHz (900 ps) at the SS corner.

![Top level after placement: hub column on the west, eight lanes as blocks](doc/images/bfu_placed.png)

**Status: not signed off.** The lane is routed to GDS with its views and has
had two whole `signoff` runs; in the second, 24 checks pass and slack
(-14.3 ps), electrical, mutants and record stay open. The top is placed and
globally routed, but its detailed route ends with router markers. RTL freeze
is not declared. Figures name the run in `runs/runs.csv` that gave them; this
README describes the runs up to run 9.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, lane | 0 ps | +27 ps placed, +0.4 ps after the clock tree, -14.3 ps at sign-off on 20 link inputs | 8, 9 |
| Hold, lane | 0 ps | met in every mode and corner at sign-off | 9 |
| Setup at SS, top | 0 ps | -120 ps placed, -310 ps at global route | 6 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC of both levels and modes | |
| Argument input / result output delay | 315 / 405 ps | in the top SDC from the mean clock arrival; early sign-off passes | CI |
| Argument transport | at most 4 cycles | 4 (3 without a wait in the input stage) | check-transport |
| Result transport | at most 4 cycles | 3 (2 with an empty FIFO) | check-transport |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 881 ps (missed); 765 ps with a clock change not yet in the flow | 3, 7 |
| Skew across both levels | at most 120 ps | 61 ps at placement | 3 |
| SLVT share | at most 35% | lane 19.2%, unit 18.5% | check-slvt on the routed lane and the placed top |
| Static IR drop per rail | 1% lane, 2% top | lane 0.68%; top not yet run | 9 |
| Accuracy against the exact function | 1e-14 | 3.75e-16 Taylor, 6.84e-15 asymptotic from T = 23 | model/error_sweep.py |
| Throughput | at most 4.0 cycles per result | 4.000 | sign-off bench, workload run |
| Lane utilization at start | 62% | 55%; at 62% global routing overflowed on 21,302 edges | 2 |
| Outline | about 2.2:1 | 843.156 x 390.420 um, 2.16:1 | 6 |
| Cells | about 334,000 | 463,749 placed (lane 55,174, hub 22,357); the lane's range select and FMA exceed its 38,000 estimate | check-slvt |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table; the
reference model (error sweep within 1e-14 at every order); the RTL of both
levels; the testbench, whose eight runs pass under the sign-off command with a
throughput of 4.000 cycles per result; coverage of 100% of lines and branches
at the lane; equivalence of both levels' last netlists; the lane's routing
without router markers, its LVS, gate-level simulation, power (54.85 mW) and IR
drop; the mirrored lanes' pin tracks at the top.

Open, each with its figure in `signoff/pending`: setup slack at both levels;
the top's detailed route; clock insertion delay; the lane's slew on 32
repair-buffer pins and four ports without a buffer; the mutant bar at both
levels, missed by one mutant that changes no output; the top's whole sign-off
run, flat timing, the top's IR drop, the hand-off views of the top, and the
record of sign-off figures.

## Building and testing

The test command is `make ci`: the model's error check, the unit benches, the
sign-off command's lock, design, bench and mutant groups at both levels, the
lane's flow through routing and GDS with its gate on slack and router markers,
the top's flow through placement, the early sign-off checks and floorplan
checks of both levels, the SLVT, transport and reset checks, and the
equivalence of both levels. `make views` builds the hand-off views and
`make signoff` runs the whole sign-off of both levels and the project's own
checks (`make checks`). Build output goes to `build/`.

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD
and KLayout, Python 3.11 with mpmath and numpy, and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`.

## Documents

The specification, interface, integration notes and design review are in
`doc/`. The run table and the record of each deciding run are in `runs/`. The
routed lane is pictured in `doc/images/bfu_lane_routed.png`.
