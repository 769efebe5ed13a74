=================================
Boys function unit release notes
=================================

Release 2.1
===========

Release 2.1 mends three faults of release 2.0. The lane's netlist and
layout are those of 2.0, and the top is laid out again.

What changed
------------

* ``arg_ready`` falls in the first cycle with ``rst_n`` low, so a packet
  offered there is no longer taken and lost. The source offers it again,
  and it is taken 3 cycles after ``rst_n`` rises. A result on ``res_data``
  in that cycle can still be taken, and it is valid. ``arg_ready`` now
  follows ``rst_n`` through logic, and the top's constraints bound that path
  at the cycle less both port budgets.
* The RTL assertions, and the operand selection monitor, stop checking
  while ``scan_en`` is high and start again at the next reset, so a scan
  shift with evaluations in flight no longer stops a simulation.
* ``scan_en`` is timed in ``shift`` mode at both levels and in flat timing,
  and the Liberty models of both levels carry its arcs. The top gives the
  eight lanes' ``scan_en`` pins a branch of their own from beside the port.
  The *Boys function unit interface*, section Ports of ``bfu``, gives the
  settling time around a change of ``scan_en``.
* A second extra bench of the top (``tb/bfu_edge_tb.sv``) tests a packet
  offered in the first cycle of a reset and a shift in traffic. ``make
  bench-edge`` runs it at eight and five lanes, and ``make bench-edge-bad``
  shows it failing on the 2.0 files.

The hub's scan chains are stitched anew, so test patterns must be generated
again from the 2.1 netlists.

Sign-off state
--------------

Release 2.1 is not signed off: both levels end SIGNOFF OPEN, on the items of
``signoff/pending``. The lane's sign-off (run 121) passes every check but its
cell goal, at 53,041 placed cells against 50,300, as in 2.0. Of those, 484
are 242 registers that hold a constant and their tie cells
(``runs/release_2_1.rst``, section Constant registers). The top's sign-off
(run 122) passes every check of its own and meets its goals: setup
+28.1 ps at SS, hold +7.6 ps at FF, setup +210.0 ps in ``shift`` mode with
``scan_en`` timed, 28,935 own cells against 29,400 and 194.1 mW of workload
power for the unit against 215 mW. Its verdict is OPEN only because the
lane's run is. Across both levels the clock insertion delay is 635.4 ps and
the skew 64.7 ps, and flat timing passes with +28.1 ps of setup and +7.6 ps
of hold. Release 2.1 is commit 4baba56, where run 123, ``make signoff``
from a clean checkout, ran to its end with exit status 0 and judged the same
layouts with the same figures. The release bars were not run.

Release 2.0
===========

Release 2.0 has the function of release 1.3 and is implemented anew from its
RTL, to lower the placed cells and the workload power of both levels. The
RTL, model, testbench and vectors in ``rtl/``, ``model/``, ``tb/`` and
``tests/`` now hold ``RESULT_COUNT``, its clear by a write to address 3 and
``UNIT_INFO`` version 3 (0x308 at eight lanes), which releases 1.1 and 1.3
made as changes on routed layouts. The outline, the pins and their order,
the port budgets and the locked limits are those of 1.3. Software reads the
same version as in 1.3, because the function is the same.

What changed
------------

* The lane scheduler's forwards of a result into operand c and of the
  exponential into operand b, which no legal input uses, are removed.
* The scan chains keep the flops of one clock gate together, so that fewer
  scan hops join two branches of the clock tree and need hold buffers. The
  flow still splits each level's flops evenly over its chains, and the order
  of the flops differs from that of 1.3, so test patterns must be generated
  again from the 2.0 netlists.
* Hold repair in ``func`` mode may use the kit's delay cells ``HB1xp67`` to
  ``HB4xp67``. Hold repair in ``shift`` mode keeps the small buffers.
* The base flow places the spare groups at detailed placement, before the
  clock tree and outside the scan chains (``flow/spare/place.tcl``), by the
  group rule of release 1.2.
* The hub's collector merges the capture stations of each lane row first,
  lanes 0 to 3 in the north row and lanes 4 to 7 with a register read in the
  south row, and then the two rows.
* The clock tree stage clocks the capture stations of column 0 (links 0 and
  4) 30 ps earlier at SS (``capture_advance``), because their lanes' results
  reach them over a short wire.
* The design's own bench holds the twelve runs of the 1.3 bench,
  ``result_count``, ``result_count_pressure`` and ``result_count_reset``
  included, on the RTL in ``rtl/`` and the vectors in ``tests/cases``. The
  four ``count_clear`` runs are in the top's extra bench, ``make
  bench-extra`` runs them with the hub's own bench, and ``make
  bench-extra-bad`` shows that they fail on the register file of 1.1.
* ``make select-check`` runs every run of the design's own bench with a
  monitor that fails an edge at which two of a lane's contexts match the
  plan slot, and ``make select-check-bad`` shows it failing on a plan that
  ignores the contexts' frames.
* The configurations, ``eco/`` patches and make targets of releases 1.1 to
  1.3 are gone, and ``make views`` writes the hand-off views into
  ``build/handoff/`` alone.

The *Boys function unit specification*, section Release 2.0, describes the
changes and the goals of the release.

Earlier releases
----------------

Releases 1.0 to 1.3 build from commit b44b408, where ``make views`` rebuilds
their databases and hand-off views and ``make signoff`` signs them off. The
tags ``v1.0`` to ``v1.3`` may not travel with a copy of the repository, so
use the commit. The sections below describe those releases as they were
made. The make targets, patches and folders that they name exist only at
that commit.

Sign-off state
--------------

Release 2.0 is not signed off: both levels end SIGNOFF OPEN, on the items
of ``signoff/pending``. Release 2.0 is commit b9f8a63, where run 117,
``make signoff`` from a clean checkout, ran to its end with exit status 0
and rebuilt the final DEFs of runs 111 and 113. The lane passes every check
of its sign-off but its cell goal, at 53,041 placed cells against 50,300
(runs 112 and 117, SIGNOFF OPEN). The top passes every check of its own
sign-off and meets its goals: setup +21.5 ps at SS, hold +7.9 ps at FF,
28,551 own cells against 29,400 and 194.0 mW of workload power for the unit
against 215 mW (runs 115 and 117). Its verdict is OPEN only because the
lane's run is. Across both levels the clock insertion delay is 621.4 ps and
the skew 81.0 ps, and flat timing passes with +22.4 ps of setup and +7.9 ps
of hold. The top holds 2,084 hold buffers, against 6,036 at 1.3.

The top's LEF abstract of run 117 has the SHA-256
12d99761958f44000d2a8b9615a2970f85456f8fd7373664d5a6618cbbcd7c0c, that of
1.0 and 1.1, which the 1.2 and 1.3 manifests found unchanged, so its pins
and pin order are those of 1.3; the manifest's own comparison with 1.3's
files was made on the run 108 hand-off, which found both LEF views
identical. ``signoff/pending`` lists the open item with its cause, the
README's targets table gives the figures, and ``runs/release_2_0.rst`` gives
the runs.

The release runs fail. The lane's (run 110) fails on its cell goal. The
top's (run 116) fails the mutant bar, 25 of 30 mutants caught by the
design's own bench against 85%, as at 1.3, and ``levels`` through the lane.
None of the top's five survivors changes an output that the design's own
bench can see (``runs/mutants.rst``, "Top draw of release 2.0"), so no test
that the design's own bench may hold can raise that figure while the draw
stays as it is.

Release 1.3
===========

Release 1.3 lets a write to address 3 clear ``RESULT_COUNT`` and raises
``UNIT_INFO`` to version 3 (0x308 at eight lanes). The change is made on the
routed top of release 1.2 in the metal layers alone, from 11 of the hub's
spare cells and new wiring. No cell is added, removed, resized or moved, the
fill is unchanged, and the lanes are those of 1.2.

What changed
------------

* A write of any value to address 3 clears ``RESULT_COUNT``. A read then
  counts the evaluations accepted after the later of the last reset and the
  last such write, and ahead of the read. The *Boys function unit
  interface*, section Requests that meet, gives the outcome of each case.
* ``UNIT_INFO`` reads version 3 (0x308).
* The scan chains are those of 1.1. No spare flop is used.

The RTL, model and testbench changes are the patches in ``eco/r13/``, which
make applies to a copy of the 1.1 sources in ``build/r13/src``. The
*Boys function unit specification*, section Release 1.3 metal-only fix,
describes how the change is made, and ``runs/release_1_3.rst`` records its
trials. ``make`` writes the hand-off views into ``build/handoff_r13/``, whose
manifest states whether the LEF abstracts equal those of 1.2 and whether the
top's GDS has the base layers of 1.2. Both abstracts equal those of 1.2, and
so does every layer of the GDS below M1.

Sign-off state
--------------

The release is the commit tagged ``v1.3`` (b44b408), the commit of ``v1.2``
too, since one clean-checkout run signed off both. In it, run 73, ``make
signoff`` ran to its end with SIGNOFF PASS for ``signoff/bfu_r13.toml`` and
every project check passing on the 1.3 top. The routed netlist is proved
equal to the 1.3 RTL (``make fix-chain-equiv``). The figures below are those
of run 71, which run 73 repeated.

=====================================  ==================  =================
Target                                 Limit               1.3 (run 71)
=====================================  ==================  =================
Setup at SS, top                       0 ps                +5.4 ps
Hold at FF, top                        0 ps                +9.0 ps
Flat timing, both modes                0 ps                +5.2 ps setup,
                                                           +9.0 ps hold
Clock insertion delay                  650 ps              623.9 ps
Skew across both levels                120 ps              83.0 ps
SLVT share                             35%                 17.44%
Static IR drop, top                    2%                  1.48%
Cells added, removed, resized, moved   0 each              0 each
Nets routed again                      no limit            39
Power at the workload, TT              no limit            453.9 mW
=====================================  ==================  =================

The setup slack fell from +19.9 ps because the clear's first gate loads the
dispatcher's drained decode, which lies on the top's worst path
(``runs/release_1_3.rst``).

Known misses
------------

* ``signoff run --release`` on 1.3 (run 72) ends in SIGNOFF FAIL on the
  mutant bar alone, as at 1.0: the design's own bench catches 25 of 30
  against 26 (17 of 20 in control logic, which passes). The draw is 1.1's,
  with no mutant in the 1.3 logic, and its survivors change no output under
  a legal input (``runs/release_1_3.rst``, ``runs/mutants.rst``).
* The clear's priority over a result write in the same cycle is tested only
  by the hub bench, since the two never meet at the ports.

Release 1.2
===========

Release 1.2 adds groups of spare cells to both levels, so that a later fix
can be made in the metal layers alone, and changes no function. The lane
gains 15 groups and the hub 18, placed among the control registers, as the
specification's section Spare cells plans them. Each group holds inverters,
buffers, NAND2, NOR2, AOI21, OAI21, AND2 and OR2 gates, two scan flops and
its tie cells, with every input tied low and every output open. No routed
cell moved, and the pins, the outline and both LEF abstracts are those of
1.1. The spare flops stand outside the scan chains.

``make`` writes the hand-off views of both levels into
``build/handoff_r12/``, whose manifest states whether both abstracts equal
those of 1.1. ``runs/release_1_2.rst`` records the insertion and the
sign-off figures before and after.

Sign-off state
--------------

The release is the commit tagged ``v1.2`` (b44b408). From a clean checkout
of it, ``make signoff`` ran to its end in run 73, with SIGNOFF PASS for both
1.2 levels (``signoff/bfu_lane_r12.toml``, ``signoff/bfu_r12.toml``) and
every project check passing on the 1.2 top. Both routed netlists are proved
equal to their RTL (``make spare-lane-equiv``, ``make spare-chain-equiv``).
The figures below are those of runs 64 and 65, which run 73 repeated.

=====================================  ==================  =================
Target                                 Limit               1.2 (runs 64, 65)
=====================================  ==================  =================
Setup at SS, lane / top                0 ps                +20.7 / +19.9 ps
Hold at FF, lane / top                 0 ps                +9.8 / +9.1 ps
Flat timing, both modes                0 ps                +19.6 ps setup,
                                                           +9.2 ps hold
Clock insertion delay                  650 ps              623.9 ps
Skew across both levels                120 ps              83.0 ps
SLVT share                             35%                 17.44%
Static IR drop, lane / top             1% / 2%             0.66% / 1.48%
Cells moved                            0                   0
Cells added, lane / top                at most 285 / 342   270 / 324
Leakage at TT, lane / top              no limit            2.2455 / 0.1634 mW
Power at the workload, TT              no limit            453.9 mW
=====================================  ==================  =================

The sign-off command counts no tie-high cell as added, since they have no
connection, so its counts are 15 and 18 below the cells placed.


Release 1.1
===========

Release 1.1 changes the unit's function in the hub and is made as an ECO on
the routed top of release 1.0. The lanes, the outline, the pins, the port
budgets and the LEF abstract are those of 1.0.

What changed
------------

* ``RESULT_COUNT``, a read-only register at address 3, returns the number of
  evaluation results transferred on the result port after the last reset and
  before the read's own response, in bits 31:0. A write to address 3 is
  ignored, and reads above address 3 still return 0.
* ``UNIT_INFO`` reads version 2 (0x208 at eight lanes).
* Hub scan chain 3 holds the 32 new registers and is 1,324 flops long. The
  other chains are unchanged.

The *Boys function unit interface* gives the register and which results a
read includes, and the *Boys function unit specification*, section Release
1.1 ECO, describes how the change is made. The RTL, model and testbench
changes are the patches in ``eco/``, which make applies to a copy in
``build/eco/src``. ``rtl/`` keeps the RTL of release 1.0, so the same
checkout builds both releases.

``make`` writes the 1.1 hand-off views into ``build/handoff_eco1/``, listed in
its manifest, which states that the top's LEF abstract equals that of 1.0.
The lane's views are those of 1.0.

Sign-off state
--------------

The release is the commit tagged ``v1.1`` (02d3c55). From a clean checkout
of it, ``make signoff`` ran to its end in run 61: SIGNOFF PASS for the lane
(28 checks), the 1.0 top (29) and the ECO (30, with the frozen checks
against the 1.0 layout and the goals of no cell moved and at most 1,064
cells added), and every project check passes on both tops. The ECO's routed
netlist is proved equal to the patched RTL (``make eco-chain-equiv``). Its
1.1 manifest had the SHA-256
f64d40531d77a6173a7f8836d7be4a51ea8ff8728fa5fc8f615b9b675da23013.

=====================================  ==================  =================
Target                                 Limit               1.1 (runs 57, 61)
=====================================  ==================  =================
Setup at SS, top                       0 ps                +19.9 ps
Hold at FF, top                        0 ps                +9.1 ps
Flat timing, both modes                0 ps                +19.6 ps setup,
                                                           +9.0 ps hold
Clock insertion delay                  650 ps              623.9 ps
Skew across both levels                120 ps              83.0 ps
SLVT share                             35%                 17.53%
Static IR drop, top                    2%                  1.48%
Cells moved by the ECO                 0                   0
Cells added by the ECO                 at most 1,064       786
Power at the workload, TT              no limit            453.9 mW
=====================================  ==================  =================

The skew grew from 65.1 ps because the new registers' gate takes its clock
from an early leaf of the hub's tree: they are the hub's earliest registers
at 540.9 ps.

Known misses
------------

* ``signoff run --release`` fails on the mutant bar at both levels of 1.0
  (runs 51 and 59), 25 of 30 caught by the design's own bench against 26. The
  survivors change no output under any legal input (``runs/mutants.rst``).
  The ECO configuration's draw on the patched RTL is caught 27 of 30 with the
  gate checker's bench and 25 of 30 by the design's own bench alone.

The limits of release 1.0 below hold for 1.1 too.

Release 1.0
===========

Release 1.0 hands the Boys function unit over to chip integration. The unit
evaluates F_m(T) for every order up to 8 in one 588-bit result, with a hub in
a west column and eight lane partitions in a 4x2 array, in the ASAP7 PDK at
1.11 GHz (900 ps) at the SS corner. The chip places 16 of them.

The release is the commit tagged ``v1.0``. ``make`` builds both levels from a
clean checkout and writes the hand-off views into ``build/handoff/``, listed
with their SHA-256 in ``build/handoff/MANIFEST.rst``, and ``make signoff``
then runs the whole sign-off of both levels and the project's checks. From a
clean checkout of the tagged commit 34520bf, ``make signoff`` ran to its end in
run 50, with SIGNOFF PASS at both levels and every project check passing; its
manifest had the SHA-256
96ada78ef1a605d13710e9d0a0b7b7976f1b1dadd23fb0c196dcc9a2e6f285b5.

Contents
--------

========================================  ====================================
Item                                      Where
========================================  ====================================
RTL, one module per file                  ``rtl/``
Testbench and unit benches                ``tb/``, ``tests/``
Reference model                           ``model/``
Constraints by mode                       ``constraints/``
Synthesis and layout scripts              ``flow/``, ``tools/``
Sign-off configuration and open items     ``signoff/``
Specification, interface and notes        ``doc/``
Run table and run records                 ``runs/``
Hand-off views                            ``build/handoff/``, listed in its
                                          manifest
========================================  ====================================

The hand-off views are the GDS, LEF abstract, Liberty at SS, TT and FF,
netlist, SPEF of each corner and SDC of each mode, for the top with all
eight lanes placed and for the lane. The *Boys function unit integration
notes* describe them, with the unit's placement, pins, clock, power, scan
and port budgets.

Sign-off state
--------------

The unit is signed off: both levels give SIGNOFF PASS and every project
check passes on the same databases, and ``signoff/pending`` lists nothing.
The figures below come from the clean-checkout run 50, and equal those of
the lane's run 37 and the top's run 49.

=================================  ===================  ==================
Check                              Verdict              Run
=================================  ===================  ==================
``signoff`` on ``bfu_lane``        SIGNOFF PASS         37, 50
``signoff`` on ``bfu``             SIGNOFF PASS         49, 50
Scan shift through every chain     pass                 49, 50
Four-state reset check             pass                 49, 50
Flat timing across both levels     pass                 49, 50
Clock insertion and skew           pass                 49, 50
Argument and result transport      pass                 49, 50
SLVT share                         pass                 49, 50
IR-drop share between the levels   pass                 49, 50
=================================  ===================  ==================

=====================================  ==================  =================
Target                                 Limit               Measured
=====================================  ==================  =================
Setup at SS, lane                      0 ps                +20.8 ps
Setup at SS, top                       0 ps                +27.8 ps
Hold at SS and FF, both levels         0 ps                +9.8 / +9.8 ps
Flat timing, both modes                0 ps                +20.9 ps setup,
                                                           +9.8 ps hold
Clock insertion delay                  650 ps              624.3 ps
Skew across both levels                120 ps              65.1 ps
SLVT share                             35%                 17.51%
Static IR drop, lane                   1%                  0.66%
Static IR drop, top                    2%                  1.48%
Accuracy against the exact function    1e-14               6.84e-15
Throughput                             4.0 cycles per      4.000
                                       result
Lane starting utilization              62%                 61.9%
Outline                                about 2.2:1         2.20:1
Cells as placed                        about 334,000       479,499
Power at the workload, TT              no limit            453.8 mW
=====================================  ==================  =================

Power and every timing figure of the Liberty models rest on the SRAM's
typical-only model and its estimated power, so they are estimates.

Known misses
------------

None stands open in the sign-off record. ``signoff run --release`` ran on
both levels after the release (runs 51 and 59) and fails on the mutant bar
alone: at a release only the design's own bench counts for mutants, and it
catches 25 of 30 at both levels against a bar of 26. The five survivors
change no output (``runs/mutants.rst``). With the gate checker's extra bench
the sign-off runs catch 26 of 30 in the lane and 27 of 30 in the top.

Limits
------

These hold for the release whatever its sign-off state:

* The SRAM macro ``fakeram_256x64`` has a typical timing view only. The lane's
  constraints derate it by 10% at every corner, and every Liberty model of
  either level rests on it.
* The kit has no layout of the SRAM, so it stands in the GDS files as an empty
  cell of its name, and the DRC and LVS figures leave its contents out.
* The kit's extraction rules hold one RC model, so the three SPEF corners
  share their wires.
* The Liberty models are of the ``func`` mode and leave out the exceptions to
  ``scan_out``, whose arcs you must ignore in that mode.
* Only ``LANES`` = 8 is laid out and signed off, although the RTL accepts 5
  to 8.
* The SRAM tables survive a reset but not a scan test with capture cycles,
  after which they must be loaded again.
* The figures come from the kit's predictive models, not from silicon.
