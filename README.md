# Boys function unit

The Boys function unit evaluates F_m(T) for every order m from 0 to a requested
highest order of at most 8, and returns all orders in one 588-bit result. A hub
in a west column takes arguments and configuration, dispatches evaluations by
time slot, and collects results in order. Eight identical lane partitions, in a
4x2 array with the south row mirrored, each evaluate one argument every 32
cycles on one five-stage FP64 FMA from tables in 16 SRAMs, by an 8-term Taylor
expansion below the switchover point and by the asymptotic form above it. The
target is the ASAP7 PDK at 1.11 GHz (900 ps) at the SS corner.

![Routed top: hub column on the west, eight lanes, feedthrough wires across the channels](doc/images/bfu_routed.png)

**Status: not signed off.** Both levels are routed to GDS with no router
marker and have had a whole `signoff` run in both modes: the lane in run 20,
the top in run 28 (`runs/runs.csv`). The lane passes every check but mutants
(five survivors that change no output) and one port buffer. The top passes
20 checks; it misses setup by 19 ps on one link, hold in shift mode at the
scan inputs, slew on lane 1's tied inputs, port buffers, IR drop (2.1%
against 2%), DRC in the grid's M6 to M7 vias and the clock insertion delay.
Its gate-level simulation and crossings failed in run 28 and pass on the
fixes that followed. The full list is in `signoff/pending` and below. RTL
freeze is declared at commit 281427f. The figures below come from the runs
that they name, on the commits in `runs/runs.csv`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, lane | 0 ps | +7.5 ps at sign-off (TT +54.1, FF +76.5) | 20 |
| Hold, lane | 0 ps | +7.4 ps at FF, met in both modes | 20 |
| Setup at SS, top | 0 ps | +27.8 ps placed; -19.0 ps at sign-off on lane 7's result link (flow -11.7 ps) | 28 |
| Hold, top | 0 ps | func: +16.8 ps at SS, -7.4 ps at FF; shift: -130 ps from `scan_in` into the hub's chains | 28 |
| Flat timing across both levels | 0 ps | every link segment met except lane 7's result (-19.2 ps at SS) | 28, check-flat-timing |
| Setup / hold uncertainty | 27 / 8 ps | in the SDC of both levels and modes | |
| Argument input / result output delay | 315 / 405 ps | in the top SDC from the mean clock arrival | 28 |
| Argument transport | at most 4 cycles | 4 register stages | check-transport |
| Result transport | at most 4 cycles | 3 register stages; 197 cycles from acceptance to `res_data` | check-transport |
| Clock insertion, corner port to any flop or SRAM | at most 650 ps | 870.6 ps (missed) | 28, check-latency |
| Skew across both levels | at most 120 ps | 66.6 ps | 28, check-latency |
| SLVT share | at most 35% | lane 19.3%, unit 18.8% | check-slvt |
| Static IR drop per rail | 1% lane, 2% top | lane 0.72%; top 2.10% (missed) | 20, 28 |
| Accuracy against the exact function | 1e-14 | 3.75e-16 Taylor, 6.84e-15 asymptotic from T = 23 | model/error_sweep.py |
| Throughput | at most 4.0 cycles per result | 4.000 | sign-off bench, workload run |
| Lane utilization at start | 62% | 55%; at 62% global routing overflowed on 21,302 edges | 2 |
| Outline | about 2.2:1 | 841.590 x 401.220 um, 2.10:1 | 28 |
| Cells | about 334,000 | 507,099 placed (lane 58,957, top's own 35,443) | check-slvt |

## What is closed and what is open

Closed: the specification, interface, integration notes and review table;
the reference model; the RTL of both levels; the testbench, whose eight runs
pass under the sign-off command at 4.000 cycles per result; coverage of 100%
of lines and branches at the lane and 99.7% of branches at the top; the
sign-off's equivalence check at both levels; the lane's sign-off in every check but mutants
and one port buffer; at the top, placement, structure, grid, power (459 mW),
LVS, corners, parasitics, clocks, sdc, constrained and exceptions; the
routing of both levels with no router marker; the top's gate-level
simulation and crossings on the fixes after run 28 (`signoff run --only
gatesim,crossings`, 16 of 16 and 3 of 3); the scan shift simulation through
all 40 chains and the four-state reset check.

Open, each with its figure in `signoff/pending`:

- Top setup: -19.0 ps at SS on lane 7's result valid into its capture
  station (run 28).
- Top hold: -7.4 ps at FF on eight scan hops in func mode, and -130 ps in
  shift mode from the `scan_in` ports straight into the first flops of the
  hub's chains, which the flow's hold repair did not reach.
- Top electrical: 0.54 ns of slew on 48 of lane 1's tied inputs, and 20
  argument ports without a buffer.
- Top IR drop: 2.10% against the 2% share, at the lanes' supply pins.
- Top DRC: 62,612 V6 spacing markers in the core grid's vias from the rails
  to M7, which need a cut pitch, and 2 V0.M1.AUX.3 markers.
- Clock insertion delay: 870.6 ps against 650 ps.
- Mutants at both levels, whose survivors change no output or were not
  analysed in full (`runs/mutants.rst`).
- Lane: `scan_out[1]` without a port buffer, which also fails the top's
  levels check.
- The equivalence checker proves the lane's routed netlist and the top's
  placed one, but ends without an answer on the routed top.
- Lane utilization at the start: 55% against 62%.

## RTL freeze

RTL freeze is declared at commit 281427f, with the outline that the floorplan
fixes there: 841.590 x 401.220 um for the top and 184.356 x 193.860 um for the
lane. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Building and testing

The test command is `make ci`: the model's error check, the unit benches, the
sign-off command's lock, design, bench and mutant groups at both levels, the
lane's flow through routing and GDS with its gate on slack and router markers,
the top's placement, the early sign-off checks and floorplan
checks of both levels, the top's flow through routing and GDS with its gate
on slack and router markers, the SLVT, transport and reset checks, the
capture station's assertion on a bad input, and the equivalence of the
lane's routed netlist and the top's placed netlist.
`make views` builds both levels to GDS with the hand-off views, and
`make signoff` runs the whole sign-off of both levels and the project's own
checks (`make checks`). Build output goes to `build/`.

The project needs the `signoff` command (the sign-off), Verilator, OpenROAD
and KLayout, ImageMagick for the pictures' size, Python 3.11 with mpmath and
numpy, and the synthesis, layout, simulation and equivalence tools listed with
their versions, steps and hooks in `tools/README.rst`.

## Documents

The specification, interface, integration notes and design review are in
`doc/`. The run table and the record of each deciding run are in `runs/`, and
the sign-off figures of the last whole runs in `runs/signoff.csv`. The routed
lane is pictured in `doc/images/bfu_lane_routed.png`.
