Lane: M6 tracks for the mirrored row
====================================

Run 5, ``make lane-final lane-gds lane-views lane-picture`` on the lane RTL of
commit 1935269 (45,515 cells from synthesis), with the M6 track change below.
Slow (SS) and fast (FF) Liberty in one session, 5% derates, timing on
placement, global-route and extracted wires. Four threads.

Cause
-----

The top could not route the south row (run 3). A lane in MX turns a pin at
height y into one at origin + height - y, so with the kit's tracks (M4 at
12 nm in every 48, M6 at 16 in every 64) a mirrored lane needs origin +
height = 24 mod 48 for its M4 pins and 32 mod 64 for its M6 pins. The first
is 8 mod 16 and the second 0 mod 16, so no origin serves both.

Fix
---

Both floorplans replace the kit's M6 track grid with one at a y offset of
20 nm (pitch 64 nm, x unchanged). The lane's M6 pins then sit at 20 mod 64 nm,
its M4 pins stay at 12 mod 48 nm, and its M5 clock and scan pins at 12 mod
48 nm in x, as the floorplan DEF shows::

    M4 pins  2,688 at y = 12 mod 48 nm
    M6 pins  2,002 at y = 20 mod 64 nm
    M5 pins     10 at x = 12 mod 48 nm

An R0 lane then needs an origin that is a multiple of 192 nm, and an MX lane
origin + height = 168 mod 192 nm (24 mod 48 and 40 mod 64). The lane is
184.356 x 188.460 um.

Result
------

The route ends with no marker and no antenna violation. Times at SS and FF:

=========================  ==========  ==========  ==========  ==========
stage                      SS setup    SS hold     FF setup    FF hold
=========================  ==========  ==========  ==========  ==========
clock tree                 -124.3      1.2         -5.3        1.1
global route, repaired     -151.9      16.1        -22.3       -1.0
detailed route             -133.2      18.7        -7.4        1.3
route repair               -133.2      18.7        -7.4        1.3
=========================  ==========  ==========  ==========  ==========

All figures are worst slack in ps. TNS at SS is -7.0 ns after routing. The
global route leaves 160 tracks over on 137 gcell edges, which the detailed
router clears. The run took 327 s: synthesis 10 s, floorplan to placement
40 s, clock tree 34 s, global route 43 s, detailed route 150 s, route repair
12 s, fill, stream, views and picture 34 s.

=========================  ===============  ================
figure                     run 2            run 5
=========================  ===============  ================
WNS at SS routed (ps)      -105.3           -133.2
TNS at SS routed (ns)      -158.9           -7.0
hold at FF routed (ps)     5.9              1.3
router markers             0                0
cells after routing        57,580           57,828
area (um2)                 20,526           20,376
=========================  ===============  ================

The worst path now runs from ``arg_valid`` into the enable of the input
register's clock gate (-133.2 ps), ahead of two ``arg_data`` input paths
(-74.7 and -62.6 ps) and an FMA stage (-49.8 ps). Commit 1fb126f, which landed
during this run, loads the link registers without that enable, so the lane is
one RTL commit behind and the next make redoes it from synthesis.

Not checked in this run: the sign-off command, KLayout's DRC and the shift
mode.
