=================================
Boys function unit release notes
=================================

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
