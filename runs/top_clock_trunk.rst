Top: wider hub column, clock trunk and global route
===================================================

Run 3, ``make top-global-route top-early top-check`` on the top with the routed
lane views (``build/bfu_lane/views``, lane 184.356 x 187.920 um, its own tree
220.7 to 270.0 ps from the clock pin at SS). Timing at SS on placement and
global-route estimates, 5% derates, port budgets from the mean arrival.

Floorplan
---------

The hub column is sized at 20% fence utilization, up from 45%, which makes it
49.734 um wide. The outline then comes from the lane, the column and the
10.8 um channels and east strip:

=========================  ===========================================
height                     2 x 187.920 + 10.8 + 2 x 1.08 = 388.800 um
width                      49.734 + 4 x (10.8 + 184.356) + 10.8 + 2 x 1.08 = 843.318 um
ratio                      2.17 : 1
=========================  ===========================================

Each lane is moved by up to 0.12 um so that its pins lie on the top's tracks,
and the rows under the lanes are cut. The global route has no overflow, before
and after the repair that follows it.

Clock
-----

The trunk runs from the clock port down the east strip and west along the
middle channel: six BUFx24 cells, one at each lane column's clock pins, and the
hub's root (BUFx16f) at the column's east edge. Each column has a BUFx12f tap
for its two lane pins, behind a chain of BUFx4 cells that makes it as late as
the hub. The hub's tree is built below the root with ``-clk_nets``, and every
gated branch gets a delay chain up to the latest branch (267 cells), because
the tree builder leaves gated branches unbalanced. Arrivals at SS after repair::

    tap         cells     pin ps   registers ps
    u_lane_3       15      599.5  820.2 - 869.4
    u_lane_2       12      610.9  831.6 - 880.9
    u_lane_1        8      608.4  829.2 - 878.4
    u_lane_0        5      611.0  831.7 - 880.9
    hub_root        0      503.0  837.5 - 870.3

The south row's taps are the same cells as the north row's. Skew across both
levels is 61 ps, within 120. Insertion is 881 ps, against 650. The trunk costs
503 ps to the hub's root (about 80 ps for each 195 um stage) and the hub's tree
349 ps below it, of which 177 ps is the tree behind the 588-register gates.
Even with ideal repeater spacing on M6 (about 0.38 ps/um over the 980 um from
the port to the hub) and a 250 ps hub tree, the hub's registers would arrive
near 660 ps, so the limit needs wider trunk wires or another clock entry.

Timing
------

==========================  =========  ============  ============
stage                       WNS ps     TNS ns        hold ps
==========================  =========  ============  ============
placement                   -161.6     -3.7          -4.5
clock tree, repaired        -294.6     -37.1         3.8
global route, repaired      -266.2     -33.0         -16.6
==========================  =========  ============  ============

The worst paths at global route run from the dispatch stations through three
lanes' feedthroughs to lane 7 (160 to 190 ps a crossing by the lane view,
against 110), from lane 7 into the capture station's clock gate enable (the
gate's clock comes 180 ps before its registers'), and from the capture
stations into the result FIFO across the column.

Failed
------

Detailed routing stops at once with DRT-0073 on 3,122 pins of the four south
lanes. Mirrored in MX, their M6 pins can't lie on the kit's M6 tracks while
their M4 pins lie on M4's: a mirrored origin would need to be 24 mod 48 nm and
32 mod 64 nm at once, which no origin is. The floorplan aligns M4, the layer
with more pins. M6 tracks at a y offset of 20 nm, in the lane and in the top,
make both orientations alignable. No fill, GDS or picture was made, and hold at
FF was not run.
