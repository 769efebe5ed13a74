# Boys function unit

The Boys function unit evaluates F_m(T) for every order m from 0 to a requested
highest order of at most 8, and returns all orders in one 588-bit result. A hub
in a west column takes arguments and configuration, dispatches evaluations
round-robin by time slot, and collects results in order. Eight identical lane
partitions, in a 4x2 array, each evaluate one argument every 32 cycles on one
FP64 FMA from tables in 16 SRAMs, by an 8-term Taylor expansion below the
switchover point and by the asymptotic form above it. The design targets the
ASAP7 PDK at 1.11 GHz (900 ps) at the SS corner.

![Top level after placement, lanes as blocks](doc/images/bfu_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size; neither has passed a whole `signoff` run. The figures below come from
the commits and runs named in `runs/runs.csv`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C) | 900 ps | lane placed WNS see runs table; top placed WNS -203 ps | runs 1 to 3 |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC of both levels and modes | |
| Argument input delay / result output delay | 315 / 405 ps | in the top SDC from the mean clock arrival | |
| Argument transport | at most 4 cycles | 3, or 4 through the input stage's spare entry | check-transport on the synthesized netlists |
| Result transport | at most 4 cycles | 2, or 3 through a FIFO entry | check-transport |
| Clock insertion delay | at most 650 ps | open: no clock tree at both levels yet | |
| Skew across both levels | at most 120 ps | open | |
| SLVT share | at most 35% | lane 10.8%, unit 10.4% (placed) | check-slvt |
| Static IR drop per rail | 3% (1% lane, 2% top) | open | |
| Accuracy | 1e-14 absolute | 3.75e-16 Taylor, 6.84e-15 asymptotic from T = 23 | model/error_sweep.py |
| Throughput | at most 4.0 cycles per result | 4.000 | signoff bench, workload run |

## What is closed and what is open

Closed: the specification, interface and integration notes; the reference
model and its error sweep; the RTL of both levels and its testbench, which
passes all eight runs under the sign-off command (31 s); the lane and top
floorplans through placement.

Open: timing closure at both levels, clock trees, routing, GDS, the hand-off
views, the sign-off runs, flat timing, IR drop, and each row of
`signoff/pending`.

## Building and testing

The test command is `make ci`: the model's error check, the unit benches, the
sign-off command's lock, design, bench and mutant groups at both levels, the
flow of both levels as far as it goes, the early sign-off checks and the
floorplan checks. `make signoff` runs the full sign-off. Build output goes to
`build/`.

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD,
Python 3.11 with mpmath and numpy, and the synthesis, layout, simulation and
equivalence tools listed with their versions and steps in `tools/README.rst`.

## Documents

The specification, interface, integration notes and design review are in
`doc/`. The run table and the record of each deciding run are in `runs/`.
