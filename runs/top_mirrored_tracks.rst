Top: mirrored lanes on track and the first detailed route
=========================================================

Run 6, ``make top-final top-picture`` on the top with the routed views of
run 5 (lane 184.356 x 188.460 um, its own tree 213.4 to 259.2 ps from the
clock pin at SS). Timing at SS only, since the top's flow loads the SS views
alone, with 5% derates and port budgets from the mean arrival. Four threads.

Cause
-----

In run 3 the router stopped with DRT-0073 on 3,122 pins of the four south
lanes, whose M6 pins could not meet the top's M6 tracks in MX (see the lane's
record, run 5). The floorplan searched for a small shift of each lane and
aligned only M4.

Fix
---

The top's floorplan moves its M6 tracks to 20 nm in every 64, as the lane's
does, and sets each lane's origin by arithmetic instead of a search. The
south row stands at the lowest y from the core edge with y + 188.460 um =
168 mod 192 nm, and the north row at the lowest multiple of 192 nm at least a
channel width (10.8 um) above the south row. The core height is rounded up to
whole rows. Columns step to the 48 nm pitch of M5. The floorplan then counts
every lane's M4 and M6 signal pins that miss a track and stops on any. With
the stock M6 offset it stops, as it should::

    floorplan: g_lane_5.u_lane_5 has 2002 M6 pins off the top's tracks

Placement in this run::

    floorplan: lane 4 at (61.488, 1.212) MX
    floorplan: lane 0 at (61.488, 200.640) R0
    floorplan: middle channel 10.968 um

The outline is 843.156 x 390.420 um (2.16:1). Channels between lanes are
10.764 to 10.812 um, and ``check_floorplan_top.py`` passes on the placed DEF.

Result
------

The router now finds access to every lane pin (no DRT-0073 or DRT-0074).

The router now finds access to every lane pin (no DRT-0073 or DRT-0074), but
the route does not close. After 19 rounds and 23 minutes it stops with 12,175
markers, and the extraction that follows refuses the shorts::

    [WARNING DRT-9910] 12175 violations are left after 19 rounds; this call does not close the route.
    [ERROR RCX-0577] 906 faults of the layout; no parasitics are kept.

So no routed database, fill, GDS or picture was made. The best wiring the
router held had 3,799 markers. In its sixth round, 4,197 of 4,430 markers lay
in the hub column, and the global route had already left 34 edges over there
(run 3: none). The final count lies in the channels between lanes and the east
strip (5,732), the hub column (3,593), the lane edges (2,806) and the middle
channel (27), mostly shorts and spacing on M2 to M5.

=========================  ==========  ==========  ==========
stage (SS)                 WNS ps      TNS ns      hold ps
=========================  ==========  ==========  ==========
placement                  -119.9      -1.2        13.6
clock tree, repaired       -362.3      -11.5       1.2
global route, repaired     -309.6      -11.9       -4.2
detailed route             n/a         n/a         n/a
=========================  ==========  ==========  ==========

=========================  ===============  ================
figure                     run 3            run 6
=========================  ===============  ================
pins without access        3,122            0
global route overflow      0                34 edges
router markers             not routed       12,175
insertion at SS (ps)       881              912 / 957
=========================  ===============  ================

Insertion is 912 ps on placement estimates after the tree and 957 ps on
global-route wires, with the trunk reaching the hub's root at 505 and 444 ps. Runtimes: synthesis 9 s, floorplan to placement 29 s, clock
tree 18 s, global route 55 s, detailed route 23 min 13 s.

Next steps
----------

The hub column (49.572 um at 20% fence utilization) and the vertical channels
carry the converging buses, and need either more width or global-route
adjustments that keep the router out of them. The detailed-route stage should
also write its database before extraction, so that a route with markers can be
looked at.

Not checked in this run: timing at FF (the top loads SS views only), antenna
repair, fill, the GDS, the sign-off command and the shift mode.
