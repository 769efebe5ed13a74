Lane: clock tree and first route
================================

Run 2, ``make lane-gds lane-views lane-picture`` on the lane with the five-stage
FMA, the four-stage range select and six contexts (46,706 cells from
synthesis). Slow (SS) and fast (FF) Liberty in one session, 5% derates, port
budgets for a 110 ps crossing, timing on extracted wires.

Result
------

The tree is built on M5 wire values with BUFx12f and BUFx8 cells and a 30 ps
skew bound. Each SRAM gate is sized to ICGx4 and moved to its macro's clock
pin, and the macros stay on their gates, so that the tree balances them with
the registers. The mean register clock arrival after routing is 259 ps at SS.
The route ends with no marker and no antenna violation::

    5_3 slow setup: worst -105.3 ps, total -158881.3 ps
    5_3 slow hold: worst 19.5 ps, total 0.0 ps
    5_3 fast setup: worst -59.8 ps, total -55471.4 ps
    5_3 fast hold: worst 5.9 ps, total 0.0 ps

All 2,010 feedthrough crossings miss at SS, and 497 register endpoints do.

Diagnosis
---------

At the planned 62% the global route overflowed on 21,302 gcell edges and
detailed routing was not tried. The feedthrough wires take 74% of M6 and 69%
of M4 through the band, which leaves the FMA too few tracks. At 55% the lane
is 184.356 x 187.920 um and the global route leaves 261 edges over.

A crossing takes 174 ps against its 110 ps (buffer 34 ps, wire 134 ps). The
wires average 229 um, of which 134 um on M6, 47 um on M4 and 48 um on M5,
because each slot also moves one band. The lane's own check also loses about
42 ps on every port path, since input and output delays count from one
register's clock arrival, late at launch and early at capture, with no
pessimism removal.

The worst register paths come from the RTL: the range select's fifth and
third constant multipliers (-98 ps), the operand select into ``b_q`` from the
issuing context (-85 ps), and the FMA's leading-zero count, a chain of about
30 gates (-77 ps).

=========================  ===============  ================
figure                     62%              55%, this run
=========================  ===============  ================
WNS at SS after CTS (ps)   -54.0            -72.1
global route overflow      21,302           261
WNS at SS routed (ps)      not routed       -105.3
TNS at SS routed (ns)      not routed       -158.9
hold at FF routed (ps)     not routed       5.9
router markers             not routed       0
=========================  ===============  ================

Not checked in this run: the sign-off command's timing and layout groups,
DRC with KLayout's deck, and the shift mode.
