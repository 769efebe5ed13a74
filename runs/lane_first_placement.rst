Lane: first synthesis and placement
===================================

Run 1, commit 05d4121, ``make lane-place``. Slow corner (SS, 0.63 V, 100 C),
900 ps, scan flops and clock gates in, 5% derates and 10% on the SRAMs,
27 ps setup uncertainty, ideal clocks.

Result
------

The first synthesis gave 44,244 cells (17,515 um2, of which the 16 SRAMs take
11,236 um2), with 6,896 registers, 109 clock gates and 2,010 feedthrough
buffers. SLVT was 14.9% of the standard cells. The outline came out at
184.356 x 159.030 um at 62% starting utilization, and placement ended at 65.3%.

Synthesis reported the clock missed by 299 ps on the path from the lane input
register into the range select's first stage, and so mapped every other path
against a relaxed clock. After placement::

    worst slack max -142.8 ... -149.1
    tns max -280416.9
    Startpoint: u_range_select.step_q[7]
    Endpoint:   u_range_select.u_third.high_q[69]
    ... 990.4   data arrival time
    ... 847.5   data required time

The next failing groups were the FMA's first stage (operand registers to the
sliced products, about -148 ps) and its add to leading-zero stage.

Diagnosis
---------

Three stages of logic were too long for 900 ps once wires and derates were in:
the range select's first stage, which the input register fed straight without
the 100 ps margin that its unit trial assumed; its constant multipliers, which
did a 53-bit product and the rounding in one stage; and the FMA's first stage.
The relaxed mapping hid how much of the failing slack came from each.

Fix
---

The range select went to four stages (a light first stage, then a carry-save
stage and an add-and-round stage for each constant multiply), and the FMA to
five (six product slices, and a stage of its own for the leading-zero count).
The schedule moved to an op spacing of 6 with 30 distinct slots. Synthesis now
maps the lane against 150 ps of extra setup margin. The feedthrough crossing
was measured at about 105 ps on M6 and 180 ps with average wires against the
plan's 70 ps, so the budget per crossing became 110 ps.

=========================  ==========  =========
figure                     run 1       next run
=========================  ==========  =========
WNS at SS (ps)             -149.1      see run table
TNS at SS (ns)             -283.6
worst hold, ideal (ps)     -5.7
utilization after place    65.3%
=========================  ==========  =========

Not checked in this run: clock tree, routing, hold at the fast corner.
