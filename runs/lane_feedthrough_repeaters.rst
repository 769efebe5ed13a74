Lane: feedthrough repeaters, fenced link registers and port buffers
====================================================================

Runs 10, 16, 19 and 20 take the lane from synthesis to GDS and views with
eight threads. Run 10 is ``make lane-gds lane-views`` in a folder of its own
on the working tree that became commits a702b95 and 0f8fc3f. Run 16 repeats
its route repair with the scan enable's slew repair, and runs 19 and 20 are
``make lane-gds lane-views`` in ``build/bfu_lane``, run 20 on commit c5bcded.

Cause
-----

One ``BUFx12f`` for each feedthrough wire drove about 230 um of wire. Inside
the lane the crossing took 174 ps, but the lane's output pin saw 427 ps of
slew (run 8, feedthrough report), against 320 ps. At the top the slew grew
from crossing to crossing, and a column-3 result reached the hub with
0.61 ns (run 11). The sign-off of run 9 also missed setup by 14.3 ps on link
inputs, whose registers sat toward their loads (``arg_data[53]`` carried
32.6 fF in the timing view), and four ports met logic without a buffer.

Fix
---

* Each feedthrough wire has a second ``BUFx12f`` (``bfu_feed_buffer``), which
  the floorplan puts in the free site nearest the middle of its wire. The
  die grows from 184.356 x 188.460 um to 184.356 x 193.860 um.
* The 81 registers of the own link's inputs are fenced in a 7 um strip
  beside the west-edge pins (x 1.08 to 8.08 um, y 34.452 to 56.212 um).
* Every input port that meets anything but a buffer gets a ``BUFx4f``
  beside its pin, kept through timing repair (run 19 lost three of them to
  repair).
* Repairs keep a 20% slew and 10% capacitance margin. After the route
  repair, the scan enable's tree is repaired with its case analysis lifted,
  because the timer propagates no slew on a net that the mode holds
  constant. In run 16 that repair found 18 slew violations.
* The route repair aims at +10 ps (run 19 aimed at 0 and signed off at
  -0.3 ps).

Crossing in run 10, from the flow's feedthrough report at SS::

      3.4   21.9    6.7  806.7 v fte_res_data[381] (in)
     32.7   36.9   34.2  840.9 v u_feedthrough.g_res_data[381].u_buffer.u_cell/Y
     33.6   42.0  103.3  944.1 v u_feedthrough.g_res_data[381].u_buffer.u_repeat/Y
           121.0   38.2  982.4 v ftw_res_data[381] (out)

Results
-------

=============================  ==========  ==========  ==========  ==========
figure (SS unless named)       run 8/9     run 10      run 19      run 20
=============================  ==========  ==========  ==========  ==========
crossing                       174 ps      176 ps      n/a         n/a
slew at the lane's edge        427 ps      121 ps      n/a         n/a
placed WNS                     +27.4 ps    +25.9 ps    +21.5 ps    n/a
route repair WNS (flow)        -24.1 ps    -4.4 ps     -9.6 ps     +0.4 ps
sign-off setup, func SS        -14.3 ps    +4.6 ps     -0.3 ps     +7.5 ps
sign-off hold, func FF         met         +9.1 ps     +6.3 ps     +7.4 ps
scan enable slew at sign-off   n/a         0.371 ns    met         met
ports without a buffer         4           15          3           0 inputs
router markers                 0           0           0           0
=============================  ==========  ==========  ==========  ==========

Run 19's figures come from a sign-off run that was stopped after its timing
and electrical groups and from its final DEF, run 10's from a whole run. In
run 10, 59 pins on the scan enable's tree were over the slew limit, and 15
ports fed a register with no buffer, which sign-off counts as well. Run 10's
whole run also caught 25 of 30 mutants (83.3% against 85%).
Synthesis gives 48,132 cells (18,962.6 um2) with the repeaters; the routed
lane of run 20 holds 58,973 cells without fillers and taps, 19.3% of them
SLVT.

Not checked here: the lane's own mutant bar, which these runs do not change.
