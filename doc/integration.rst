========================================
Boys function unit integration notes
========================================

The unit is a hard block with one clock and one supply pair. You place it
with its west edge against the primitive-pair stage, which drives the
argument port, and facing the recurrence stage across a channel, also on
the west, which takes the result port. Its clock comes from the end of the
cluster's clock spine at the northeast corner. The chip holds 16 units, one
for each electron-repulsion integral engine. The ports and their behaviour
are given in the *Boys function unit interface*.

These notes describe release 2.1, which has the function of release 2.0 and
mends three of its faults. The *Boys function unit release notes*, section
Release 2.1, give the changes. Release 2.0 has the function of release 1.3
and is laid out anew from its RTL, with the outline, the pins and their
order and the port budgets of 1.3. Release 2.1 keeps the lane's netlist and
layout of 2.0 and lays the top out again. The measured figures of the
current build (timing, clock insertion and skew, power and IR drop) are in
the README's targets table and in the release record
``runs/release_2_1.rst``.

Placement
=========

The unit is placed R0. Its pin edges, the clock corner and the scan edge
assume that orientation. An MX placement keeps the ports on the west edge
but reverses their north-to-south order, and moves ``clk`` to the southeast
corner and the scan pins to the north edge, so you can use it only where the
neighbours and the spine are mirrored in the same way. Orientations that
move the west edge elsewhere are not supported.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Outline                813.132 x 369.090 um, 2.20:1, wide east-west
Orientation            R0
Blocked layers         M1 to M9 and the threshold implant layers, over the
                       whole outline
Signal pin layers      M4 and M6 on the west edge, M5 on the south edge, M7
                       on the north edge
Supply pin layer       M9
Cells and rails        At least 1.08 um inside the outline
=====================  =====================================================

The LEF abstract blocks every layer that the unit uses over its whole
outline, so no chip wire can cross the unit. Route the result channel and
the cluster's other wires around it. The unit's rows, rails and cells stop
1.08 um inside the outline, so the primitive-pair stage can abut the west
edge with no halo. The pins lie on the outline and are reached from outside
it.

The unit's M6 tracks are at a 20 nm offset in their 64 nm pitch, not at the
kit's 16 nm, and its M4 tracks at 12 nm in 48 nm. The lanes inside need that
offset. Give the chip's M6 tracks along the west edge the same offset, so
that the wires to the neighbours meet the pins without a jog.

Pins
====

The argument port takes the north half of the west edge and the result port
the south half. Each port is in bit order, most significant bit to the
north, with its handshake pins at the north end. The pins of each port are
spread evenly over its half and alternate between M4 and M6. From north to
south the pins are:

================  ==========================================================
Group             Pins, north to south
================  ==========================================================
Argument port     ``arg_valid``, ``arg_ready``, ``arg_data[77]`` down to
                  ``arg_data[0]`` (80 pins)
Result port       ``res_valid``, ``res_ready``, ``res_data[587]`` down to
                  ``res_data[0]`` (590 pins)
================  ==========================================================

The neighbours' pins must follow the same order. The other edges carry the
following pins:

================  ==========================================================
Edge              Pins
================  ==========================================================
North             ``clk`` at the east end and ``rst_n`` above the hub
                  column near the west end, both on M7
South             ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` for
                  n = 0 to 39, from west to east over the width, on M5
East              None
================  ==========================================================

The exact pin positions are in the top's LEF abstract.

Clock and reset
===============

``clk`` enters at the northeast corner. The top's trunk of inverters runs down
the east strip and west along the middle channel, taps the clock pins of each
column of lanes, and ends at the hub's root on the east edge of the hub
column. The unit has no other clock and no asynchronous input.

==============================================  ======
Quantity                                        Limit
==============================================  ======
Insertion delay, ``clk`` pin to a flop or SRAM  650 ps
Skew across both levels                         120 ps
==============================================  ======

The insertion limit matches the neighbours' clock, so that you can budget the
paths between the units as register to register. The unit's port budgets
count from the mean clock arrival at its port registers, and its Liberty
models carry its clock tree delay.

``rst_n`` is synchronous and active low. You must hold it low for at least
4 clock cycles while ``clk`` runs. ``arg_ready`` falls in the first cycle
with ``rst_n`` low, so no packet is taken once the reset has begun, and
``res_valid`` falls in the next cycle, so a result can still be taken on the
first edge of the reset. Both rise 3 cycles after ``rst_n`` returns high.
The path from ``rst_n`` through the unit to ``arg_ready`` is timed within the
port budgets below.
The SRAM tables survive a reset, so they need loading only after power-up or
a scan test.

Port budgets
============

The top's port budgets are referenced to the mean clock arrival at the
unit's port registers, after its insertion delay. The latency and the
transport cycles between the ports and the lanes are given in the
*Boys function unit specification*, section Function and performance.

===========================  ======================  ======================
Budget                       ``func`` (900 ps)       ``shift`` (5 ns)
===========================  ======================  ======================
Input delay, maximum         315 ps                  1,500 ps
Input delay, minimum         0 ps                    0 ps
Output delay, maximum        405 ps                  1,500 ps
Output delay, minimum        0 ps                    0 ps
Driver at every input        ``BUFx4_ASAP7_75t_R``   ``BUFx4_ASAP7_75t_R``
Load at every output         6 fF                    6 fF
===========================  ======================  ======================

In ``func`` mode ``scan_en`` is held at 0, nothing is captured from
``scan_in``, and ``scan_out`` carries a state that no receiver may sample, so
the constraints exclude paths from ``scan_in`` and to ``scan_out``. The
Liberty models leave out exceptions to a pin, so their ``scan_out`` arcs are
timed in ``func`` mode too. Ignore them there.

Registers
=========

The register map is given in the *Boys function unit interface*, section
Registers. Release 2.1 has four registers:

=======  ================  ======  ==========================================
Address  Register          Access  Use
=======  ================  ======  ==========================================
0        ``SWITCHOVER``    R/W     T at and above which the asymptotic
                                   branch is used
1        ``LANE_ENABLE``   R/W     One bit for each lane
2        ``UNIT_INFO``     R       0x308 at eight lanes, version 3 in bits
                                   15:8
3        ``RESULT_COUNT``  R/W     Evaluation results since the later of the
                                   reset and the last write to address 3, in
                                   bits 31:0. A write clears it
=======  ================  ======  ==========================================

Release 2.1 reads version 3, as releases 1.3 and 2.0 do, because the three
have the same register map and function. Releases 1.1 and 1.2 read version
2 and ignore a write to address 3, and release 1.0 reads version 1 and
returns 0 from address 3.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The top's grid has M7 straps that
reach the lanes' M6 supply pins, horizontal M8 straps and vertical M9
straps. The M9 straps are the unit's supply pins. They are 1.6 um wide,
alternate between ``VDD`` and ``VSS`` over the whole width, and run from
1.07 um inside the south edge to 1.07 um inside the north edge, every
10.8 um for each net. Feed them from the bump array directly
above the unit. The IR-drop figures assume one bump for each rail every
50 um on the M9 straps.

=========================================  ==================================
Quantity                                   Value
=========================================  ==================================
Supply, typical                            0.7 V
SRAM power taken, each of 128              2 mW at full rate, an estimate
Static IR drop limit, each rail            3% of which 1% in the lanes and
                                           2% in the top
=========================================  ==================================

The IR-drop analysis takes each SRAM at its full-rate estimate. The workload
power and the IR drop of the current build are in the README, and every
power figure rests on the SRAM's estimated power, so it is an estimate. The
3% limit covers the unit from its M9 straps to its cells. The drop in the
chip's bumps and package is not part of it.

Scan
====

Every flop is a scan flop, and the unit has 40 chains, each on its own pair
of ports. Chains 0 to 7 are the hub's. Chain 8 + 4k + c is chain c (0 to 3)
of lane k. Scan shift runs at 200 MHz with ``scan_en`` high, and every chain
passes a flush through unchanged, with no inversion.

==================================  =====================================
Quantity                            Value
==================================  =====================================
Chains                              40, ``scan_in[39:0]`` and
                                    ``scan_out[39:0]``
Hub chain length                    1,296 flops
Lane chain length                   2,339 and 2,340 flops
One load at 200 MHz                 11.7 us
==================================  =====================================

The chain lengths are those of the current build (``build/bfu`` and
``build/bfu_lane``). The flow splits each level's flops evenly over its
chains and keeps the flops of one clock gate together. The lane chains are
those of 2.0, whose order differs from that of releases 1.0 to 1.3. The hub
chains are stitched anew in 2.1, and seven of the eight hold their flops in
another order than in 2.0 (run 124). Generate your test patterns from the
2.1 netlists, and not from those of an earlier release.

Each spare group holds two scan flops, which stand outside every chain with
their clock, data, scan enable and scan input tied low. The current build
has 15 groups in each lane and 18 in the hub, so 30 spare flops in each
lane and 36 in the hub. The project's scan shift check lists the spare flops
outside the chains and fails on any other flop found there. A later fix that
uses a spare flop must add it to a chain and state the chain's new length.

``scan_en`` is also the test enable of all clock gates. The SRAM wrappers
block their chip and write enables while ``scan_en`` is high, so a shift
keeps the tables, but a capture cycle can write them. After a scan test you
must reset the unit and load the tables again.

``scan_en`` is timed in ``shift`` mode like any other input, against the 5 ns
clock with the 1,500 ps input budget, so that its rise reaches every scan
flop and clock gate before the first shift edge and its fall reaches them
before the capture edge. The settling time that a tester must allow around
a change of ``scan_en`` is given in the *Boys function unit interface*,
section Ports of ``bfu``.

Hand-off views
==============

``make views`` (which runs ``make handoff``) builds both levels and writes
the views into ``build/handoff/``, with ``bfu/`` for the top and
``bfu_lane/`` for the lane. ``build/handoff/MANIFEST.rst`` is generated with
them and lists each file with its level, corner, mode, the make target that
made it and its SHA-256. The corners are SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C).

==================  ========================================  ===================
View                Top (``bfu/``)                            Lane
                                                              (``bfu_lane/``)
==================  ========================================  ===================
GDS                 ``bfu.gds``, with all eight lanes placed  ``bfu_lane.gds``
                    and merged
LEF abstract        ``bfu.lef``                               ``bfu_lane.lef``
Liberty             ``bfu_ss.lib``, ``bfu_tt.lib``,           The same for
                    ``bfu_ff.lib``                            ``bfu_lane``
Netlist             ``bfu.v``                                 ``bfu_lane.v``
SPEF                ``bfu_ss.spef``, ``bfu_tt.spef``,         The same for
                    ``bfu_ff.spef``                           ``bfu_lane``
SDC                 ``bfu_func.sdc``, ``bfu_shift.sdc``       The same for
                                                              ``bfu_lane``
==================  ========================================  ===================

Note the following when you use them:

* Every Liberty model rests on the SRAM's typical-only timing model, which the
  lane's constraints derate by 10% at each corner, so its figures are
  estimates. The models cover the ``func`` mode. Each was timed on the
  extracted wires of its corner alone, from the constraints without port
  drivers, so that no driver's delay is counted into its arcs.
* The kit has no layout of the SRAM, so ``fakeram_256x64`` stands in both GDS
  files as an empty cell of that name.
* The kit's extraction rules have one RC model, so the SPEF files of the three
  corners differ only slightly. The top's SPEF holds the top's own nets,
  with the lanes as blocks.
* The SDC files are written by the timer from the constraints, in ps and fF,
  and need no script of the project. Each port budget names the register
  clock pin that it is referenced to.
* The netlists hold the filler, tap and decap cells.

For the chip's own timing, use the top's Liberty model and LEF abstract. For
flat timing across both levels, read ``bfu.v`` and ``bfu_lane.v``, the top's
SPEF, and the lane's SPEF once for each lane instance (``u_lane_0`` to
``u_lane_4`` and ``g_lane_5.u_lane_5`` to ``g_lane_7.u_lane_7``). The bus
plan is in the *Boys function unit specification*, section Bus plan, and
``make check-flat-timing`` writes the flat timing reports of both modes at SS
and FF.

Lane abstract
=============

``bfu_lane`` is one hardened master placed eight times, R0 in the north row
and MX in the south row. Lanes 5 to 7 sit in generate blocks for ``LANES``
below 8, so their instance paths carry the block's name. The outline was
fixed at RTL freeze from the synthesized area at 62% starting utilization,
and the lane is 174.366 x 177.930 um, the size in its LEF. The floorplan
takes the height from that outline, and stops if the width that it derives
from the SRAM rows differs from it. The LEF blocks M1 to M6, so the top
routes only on M7 over a lane, and only in the vertical direction. Its supply
pins are on M6. Its M4 and M6 tracks have the offsets given under
Placement, so that the mirrored south-row lanes have their pins on the top's
tracks too.

=================  ============================================================
Lane edge          Pins
=================  ============================================================
West               Own link and feedthrough slots 0 to 2 (``ftw_``), 1,504
                   pins
East               Feedthrough slots 0 to 2 (``fte_``), 1,128 pins, each slot
                   one band below its west-edge pins
South              ``clk``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
=================  ============================================================

The east-edge pins of slot s line up with the west-edge pins of the next
lane's slot s - 1, so neighbouring lanes connect across a channel with
straight wires. Feedthrough pins take M6 before M4.

The lane's port budgets split each link between the hub, the channels and
the lanes that it crosses. They are referenced to the mean clock arrival at
the lane's registers, with the same driver and load as the top's ports.

=============================================  ===========  ===========
Lane ports, ``func``                           Maximum      Minimum
=============================================  ===========  ===========
Own link inputs (input delay)                  730 ps       60 ps
``ftw_`` argument inputs (input delay)         550 ps       60 ps
``fte_`` argument outputs (output delay)       103 ps       0 ps
Own link outputs (output delay)                670 ps       0 ps
``fte_`` result inputs (input delay)           490 ps       60 ps
``ftw_`` result outputs (output delay)         163 ps       0 ps
``scan_en``, ``scan_in`` (input delay)         465 ps       0 ps
``scan_out`` (output delay)                    555 ps       0 ps
=============================================  ===========  ===========

In ``shift`` mode the scan ports' budgets are 1,650 ps. A feedthrough arc from
each ``ftw_`` input to its ``fte_`` output, or back in the result direction,
gets 220 ps at SS. That is the top's 180 ps for a crossing plus about 40 ps
of clock pessimism that an arc timed at lane level pays.

Open items
==========

The sign-off state of release 2.1 is given in the *Boys function unit
release notes*, section Release 2.1. These limits hold whatever that state,
and those with a note for you change what you see at the unit's boundary:

===============================  =============================================
Item                             What it means for you
===============================  =============================================
SRAM model                       The kit's ``fakeram_256x64`` has a typical
                                 view only, derated by 10% at every corner.
                                 For you: every timing figure and Liberty
                                 model of the unit rests on it, and the
                                 SRAMs' power is an estimate.
SRAM layout                      The kit has no layout of the SRAM, which
                                 stands in the GDS as an empty cell of its
                                 name. For you: merge the SRAM's layout at
                                 chip level; DRC and LVS of the unit leave
                                 its contents out.
Parasitic corners                The kit's extraction rules hold one RC
                                 model, so the three SPEF corners share their
                                 wires.
``func`` Liberty models          They leave out the exceptions to
                                 ``scan_out``. For you: ignore its arcs in
                                 that mode.
Lanes                            Only ``LANES`` = 8 is laid out.
===============================  =============================================
