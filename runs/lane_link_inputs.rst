Lane: link registers without a valid gate, link inputs with a minimum delay
===========================================================================

Run 8, ``make lane-final lane-gds`` on commit 0c8940d (RTL of 1fb126f, lane
constraints of 0e7560e), four threads, SS and FF in one session.

Cause
-----

Run 5 missed by 133 ps from arg_valid into the input register's clock gate:
with the 180 ps crossing, arg_valid reaches a column-3 lane 730 ps after the
clock, too late for a gate enable. Its link inputs also carried hold buffers
that the minimum input delay of 0 called for, which took the input register's
setup slack (arg_data[66], -75 ps).

Fix
---

The link registers are gated by hold alone (the hub's station changes its
data only with a packet), and the link inputs take a minimum delay of 60 ps,
a station's clock-to-output at FF and its wire.

======================  ==============  ==============
figure at SS            run 5           run 8
======================  ==============  ==============
placed WNS              -44 (run 2)     +27.4 ps
after the clock tree    -124.3 ps       +0.4 ps
routed WNS              -133.2 ps       -24.1 ps
routed TNS              -7.0 ns         -0.67 ns
hold SS / FF            +18.7 / +1.3    +21.0 / +7.3
router markers          0               0
======================  ==============  ==============

The 20 endpoints left are link inputs into the input register::

    730.0 1024.1 ^ input external delay
                  1106.8   data arrival time
    -44.9 1082.7   library setup time
                   -24.1   slack (VIOLATED)

The input delay counts from the reference register's late clock arrival
(294 ps) while the input register captures at its early one (255 ps), so the
lane-level split pays about 40 ps that the flat link does not. Flat timing
across both levels has not run; until it does, the miss stays in
signoff/pending.
