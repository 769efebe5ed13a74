========================================
Boys function unit integration notes
========================================

The unit is placed with its west edge against the primitive-pair stage,
which drives the argument port, and faces the recurrence stage across a
channel, which takes the result port. Its clock comes from the end of the
cluster's clock spine at the northeast corner. The ports and their behaviour
are given in the *Boys function unit interface*.

West edge
=========

The argument port takes the north half of the west edge and the result port
the south half. Each port is in bit order, most significant bit to the north,
with its handshake pins at the north end. From north to south the pins are:

================  ==========================================================
Group             Pins, north to south
================  ==========================================================
Argument port     ``arg_valid``, ``arg_ready``, ``arg_data[77]`` down to
                  ``arg_data[0]`` (80 pins)
Result port       ``res_valid``, ``res_ready``, ``res_data[587]`` down to
                  ``res_data[0]`` (590 pins)
================  ==========================================================

The neighbours' pins must follow the same order. The exact pin positions and
layers are in the top's LEF.

===========================  ===============================================
Port timing                  Value
===========================  ===============================================
Argument input delay         315 ps
Result output delay          405 ps
Reference                    Mean clock arrival at the unit's port registers
Driver and load assumed      ``BUFx4_ASAP7_75t_R``, 6 fF
Transport, port to lane      3 cycles, 4 through the input stage's
                             spare entry (limit 4)
Transport, lane to port      2 cycles, 3 when the FIFO holds results
                             (limit 4)
Latency, no wait             197 cycles from acceptance to ``res_data``
===========================  ===============================================

The delays are referenced to the clock at the port registers, after the
unit's insertion delay. Because that delay is matched to the neighbours'
(at most 650 ps), their registers see the same clock, and you can budget the
paths between the units as register to register.

Clock and reset
===============

``clk`` enters at the northeast corner. The insertion delay from that pin to
any flop or SRAM clock pin must be at most 650 ps, and the skew across both
levels at most 120 ps. On the top's placement-level wire estimates the
insertion delay is 881 ps, which misses the limit, and the skew 61 ps
(run 3, runs/top_clock_trunk.rst). Until it is met, the unit's port registers
see the clock about 230 ps later than a neighbour's registers at 650 ps. The
unit has no other clock and no asynchronous input.

``rst_n`` is synchronous and active low. You must hold it low for at least
4 clock cycles while ``clk`` runs. ``arg_ready`` and ``res_valid`` fall in the
cycle after the first cycle with ``rst_n`` low and rise 3 cycles after
``rst_n`` returns high, so a transfer on the first edge of the reset is lost.
The SRAM tables survive a reset, so they need loading only after power-up or
a scan test.

Scan
====

The scan ports are on the south edge, from west to east in chain order:
``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` for n = 0 to
4 x ``LANES`` + 7. The chains are numbered as follows:

==================  ========================================
Chains              Scan flops of
==================  ========================================
0 to 7              The hub
8 + 4k + c          Chain c (0 to 3) of lane k
==================  ========================================

Scan shift runs at 200 MHz with ``scan_en`` high. Each lane chain has about
2,120 flops (run 4, runs/lane_signoff_1.rst) and each hub chain 1,290
(run 3), so one load takes about 10.6 us. ``scan_en`` is also the test enable of all clock
gates. The SRAM wrappers block their chip and write enables while ``scan_en``
is high, so shift keeps the tables, but a capture cycle can write them.
Reload the tables after a scan test.

Power
=====

The supply nets are ``VDD`` and ``VSS``. The top's grid is on M7 to M9 and
is fed from bumps taken as one for each rail every 50 um on the M9 straps.
The unit's static IR drop is at most 3% for each rail, 1% in the lanes and 2%
in the top. The SRAMs are taken as 2 mW each at full rate, an estimate,
256 mW for the unit. A lane draws 54.85 mW at the sustained workload, of
which its SRAMs draw 35.5 mW (run 4), so the eight lanes draw about 439 mW.
The hub's power and the unit's total are not yet measured, and the top's
IR-drop run has not yet been run.

Hand-off views
==============

The Makefile's ``views`` target is meant to build the hand-off views from a
clean checkout. It has no steps yet, so the top's views are not yet built.
The lane's views come from ``make lane-views``. Figures that rest on the SRAM's typical-only Liberty model are
estimates.

=======================  ====================================================
View                     Contents
=======================  ====================================================
GDS                      The top with all eight lanes placed, merged with
                         the lanes' and the SRAMs' layouts
LEF                      The top's abstract, with pins and obstructions
Liberty                  The top's timing model at SS and at FF
Netlist                  The top and the lane master
SPEF                     Each level at each corner
SDC                      Each level in ``func`` and ``shift``
Lane abstract            Below
Port budgets             Each lane port's share of the link paths
Bus plan                 Each lane's stations, repeaters, layers and
                         feedthrough ports, with the flat slack of each
                         segment
Flat timing reports      Both levels with extracted parasitics, both modes,
                         SS and FF
=======================  ====================================================

Lane abstract
=============

``bfu_lane`` is one hardened master placed eight times, R0 in the north row
and MX in the south row. The instances are ``u_lane_0`` to ``u_lane_4`` and
``g_lane_5.u_lane_5`` to ``g_lane_7.u_lane_7``, because lanes 5 to 7 sit in
generate blocks for ``LANES`` below 8. The die is 184.356 x 193.860 um
(core 182.196 x 191.700 um) at 55% starting utilization. It is taller than
the 159.030 um of 62% utilization because the feedthrough wires need the M6
tracks, and each feedthrough wire has two buffers. The lane's M6 tracks are at a 20 nm offset in their 64 nm pitch, as
are the top's, so that the south-row lanes, mirrored in MX, have both their
M4 and M6 pins on the top's tracks. Its LEF
blocks M1 to M6, so the top routes only on M7 over a lane, and only in the
vertical direction. Its supply pins are on M6.

=================  ============================================================
Lane edge          Pins
=================  ============================================================
West               Own link and feedthrough slots 0 to 2 (``ftw_``), 2,680
                   pins
East               Feedthrough slots 0 to 2 (``fte_``), 2,010 pins, each slot
                   one band below its west-edge pins
South              ``clk``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
=================  ============================================================

The east-edge pins of slot s line up with the west-edge pins of the next
lane's slot s - 1, so neighbouring lanes connect across a channel with straight
wires. The lane's Liberty model gives each port's budget, and a feedthrough
arc from each ``ftw_`` input to its ``fte_`` output, or back for the result
direction, budgeted at 220 ps at SS. That is the top's 180 ps for a
crossing plus about 40 ps of clock pessimism that an arc timed at lane level
pays. Feedthrough pins take M6 before M4.
