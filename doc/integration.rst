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

The figures come from the layout of run 48 and the sign-off of both
levels in runs 37 and 49.

Release 1.1 is a functional ECO on the routed top of release 1.0. It adds
one register, raises the version in ``UNIT_INFO`` and lengthens hub scan
chain 3. It keeps the lanes, the outline, the pins, the port budgets and the
LEF abstract of 1.0. The
*Boys function unit specification*, section Release 1.1 ECO, describes how
the change was made. A figure that these notes do not mark with a release
belongs to release 1.0.

Release 1.2 adds groups of spare cells to both levels and changes no
function, pin or abstract. Release 1.3 uses some of the hub's spares and new
wiring to clear ``RESULT_COUNT`` on a write, with every cell of 1.2 in its
place. The specification's sections Spare cells, Release 1.2 spare cells and
Release 1.3 metal-only fix describe both.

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

==============================================  ======  ====================
Quantity                                        Limit   Measured
==============================================  ======  ====================
Insertion delay, ``clk`` pin to a flop or SRAM  650 ps  624.3 ps
Skew across both levels                         120 ps  65.1 ps
Mean clock arrival at the port registers, SS            531.5 ps
Insertion delay, release 1.1                    650 ps  623.9 ps
Skew across both levels, release 1.1            120 ps  83.0 ps
==============================================  ======  ====================

In release 1.1 the ``RESULT_COUNT`` registers are the hub's earliest, at
540.9 ps, which raises the skew. The mean arrival at the port registers is
the same, so the port budgets do not change.

The insertion limit matches the neighbours' clock, so that you can budget the
paths between the units as register to register. The unit's port budgets
count from the mean clock arrival at its port registers, and its Liberty
models carry its clock tree delay.

``rst_n`` is synchronous and active low. You must hold it low for at least
4 clock cycles while ``clk`` runs. ``arg_ready`` and ``res_valid`` fall in the
cycle after the first cycle with ``rst_n`` low and rise 3 cycles after
``rst_n`` returns high, so a transfer on the first edge of the reset is lost.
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
Registers. It changes from release to release as follows:

=======  ================  =========  =========  =========  =========
Address  Register          1.0        1.1        1.2        1.3
=======  ================  =========  =========  =========  =========
0        ``SWITCHOVER``    R/W        R/W        R/W        R/W
1        ``LANE_ENABLE``   R/W        R/W        R/W        R/W
2        ``UNIT_INFO``     R, 0x108   R, 0x208   R, 0x208   R, 0x308
3        ``RESULT_COUNT``  reads 0    R          R          R, a write
                                                            clears it
=======  ================  =========  =========  =========  =========

``RESULT_COUNT`` counts evaluation results since reset, and from release 1.3
since the later of the reset and the last write to address 3, in bits 31:0.
``UNIT_INFO`` gives the version in bits 15:8, so your software can tell the
releases apart by it, except 1.1 from 1.2, which have the same function.
Before release 1.3 a write to address 3 is ignored.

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
Power at the sustained workload, TT        453.8 mW, an estimate
Current on each rail                       about 650 mA
SRAM power taken, each of 128              2 mW at full rate, an estimate
Static IR drop limit, each rail            3% of which 1% in the lanes and
                                           2% in the top
Static IR drop, top                        1.48%
Static IR drop, lane                       0.66%
=========================================  ==================================

The power figure rests on the SRAM's estimated power, so it is an estimate.
The 3% limit covers the unit from its M9 straps to its cells. The drop in the
chip's bumps and package is not part of it. Sixteen units draw about 7.3 W.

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
Hub chain length, release 1.0       1,292 flops
Hub chain length, release 1.1       1,324 flops in chain 3, 1,292 flops
                                    in the others
Lane chain length                   2,339 and 2,340 flops
One load at 200 MHz                 11.7 us
==================================  =====================================

Release 1.1 splices the 32 ``RESULT_COUNT`` registers into hub chain 3
(``scan_in[3]`` to ``scan_out[3]``), so your test patterns for 1.1 must shift
32 more bits through that chain than those for 1.0. The lane chains of 2,340
flops still set the length of one load, which stays 11.7 us at 200 MHz in
every release.

From release 1.2 each spare group holds two scan flops (30 in each lane and
36 in the hub), which stand outside every chain with their clock, data, scan
enable and scan input tied low. Releases 1.2 and 1.3 therefore have the
chains of 1.1, and your patterns for 1.1 serve them unchanged. The project's
scan shift check lists the spare flops outside the chains and fails on any
other flop found there. A later fix that uses a spare flop must add it to a
chain and state the chain's new length.

``scan_en`` is also the test enable of all clock gates. The SRAM wrappers
block their chip and write enables while ``scan_en`` is high, so a shift
keeps the tables, but a capture cycle can write them. After a scan test you
must reset the unit and load the tables again.

Hand-off views
==============

``make handoff`` (also run by ``make views``) builds both levels and writes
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

``make handoff-eco`` (also run by ``make views``) writes the views of release
1.1 into ``build/handoff_eco1/``, with the same folders and file names, and
lists them in ``build/handoff_eco1/MANIFEST.rst``. It hands off release 1.0
first, because the manifest compares the top's LEF abstract with that of 1.0.
The manifest names release 1.1 and the databases that the views come from
(``build/bfu_eco1/eco_3_final.odb`` for the top and
``build/bfu_lane/6_1_fill.odb`` for the lane), and states that ``bfu/bfu.lef``
is identical to that of 1.0, with the SHA-256
12d99761958f44000d2a8b9615a2970f85456f8fd7373664d5a6618cbbcd7c0c. The lane's
files are identical to those of 1.0. The top's GDS, netlist, Liberty models,
SPEF and SDC files differ. Take all of them from the same folder. The notes
in the list above hold for every release.

``make handoff-r12`` and ``make handoff-r13`` (also run by ``make views``)
write the views of releases 1.2 and 1.3 into ``build/handoff_r12/`` and
``build/handoff_r13/`` in the same way. Both take the 1.2 lane, whose
database is ``build/bfu_lane_r12/spare_2_final.odb``. The top of 1.2 comes
from ``build/bfu_r12/spare_2_final.odb`` and that of 1.3 from
``build/bfu_r13/fix_1_route.odb``. Each manifest states whether both LEF
abstracts equal those of the release before, and the 1.3 manifest states
whether the top's GDS has the base layers of 1.2, below M1.

Lane abstract
=============

``bfu_lane`` is one hardened master placed eight times, R0 in the north row
and MX in the south row. Lanes 5 to 7 sit in generate blocks for ``LANES``
below 8, so their instance paths carry the block's name. The die is
174.366 x 177.930 um, at 61.9% starting utilization. Its LEF blocks M1 to M6, so the top routes only on
M7 over a lane, and only in the vertical direction. Its supply pins are on
M6. Its M4 and M6 tracks have the offsets given under Placement, so that the
mirrored south-row lanes have their pins on the top's tracks too.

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

No item of the unit stands open in its sign-off record. These limits hold
whatever its sign-off state, and those with a note for you change what you
see at the unit's boundary:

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
