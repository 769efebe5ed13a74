Top: wide clock trunk and regional gate copies
==============================================

Run 7, the flow of run 6 with a changed clock tree stage, run by
``make TOP_DIR=... TOP_FLOW=... top-final top-picture`` in a folder of its own
beside run 6, on the same lane views. Timing at SS only. The change is not in
``flow/top`` yet, because the top could not be routed twice more in the time
the two runs had. It changes ``settings.tcl`` and ``clock_tree.tcl`` only.

Cause
-----

Insertion in run 6 is 912 ps at SS on placement estimates, against 650. The
trunk reaches the hub's root at 505 ps, and the hub's tree adds 380 ps below
it, because the gated trees behind the capture and FIFO gates (up to 588
registers each) are deep, and every other branch is then delayed to match the
latest.

Fix
---

* The trunk nets get a non-default rule three tracks wide (0.096 um on M6 and
  M7, 0.064 um apart) and are priced at a third of M6's resistance and 1.6
  times its capacitance. BUFx24 repeaters stay at a 200 um spacing, which
  the estimates below found better than 250.
* Each clock gate with more than 150 registers is copied, so that each copy
  drives one block of its registers (bands by height, then by x), and stands
  at their centre. 48 copies are made.
* Gates are pulled a quarter of the way toward the hub's root, not halfway.
* The lane taps' delay chains follow from the new hub arrival, as before.

Estimates
---------

Clock-tree stage at SS on placement estimates, from one placed database. The
hub tree below the root is nearly the same in E and C, so the cheaper trunk
pricing does not flatter the hub tree.

=====  ======================  ===========  ===============  ==============
case   change                  root ps      hub tree ps      last flop ps
=====  ======================  ===========  ===============  ==============
run 6  none                    505          380              912
F      wide trunk              350          389              761
E      regions of 150          505          290              832
C      both                    350          289              696
D      both, regions of 100,   350          322              707
       250 um spacing
=====  ======================  ===========  ===============  ==============

Run 7 itself, at SS:

=========================  ===============  ================
figure                     run 6            run 7
=========================  ===============  ================
trunk at the root (ps)     505 / 444        350 / 366
insertion (ps)             912 / 957        677 / 765
early-to-late spread (ps)  n/a / 225        n/a / 187
WNS after the tree (ps)    -362.3           -218.7
TNS after the tree (ns)    -11.5            -6.6
WNS at global route (ps)   -309.6           -154.5
hold at global route (ps)  -4.2             4.7
global route overflow      34 edges         39 edges
=========================  ===============  ================

Each pair gives placement estimates after the tree, then global-route wires.
The spread is from the earliest register at the early derate to the latest at
the late one, across the hub's registers and every lane's registers (lane pin
arrival plus the view's 213.4 to 259.2 ps), measured by a short script on the
global-route database, not by ``make check-latency``, which needs final
netlists and SPEFs. The lane taps come down from 644 to 653 ps to 399 to
407 ps at the pins.

Insertion falls by about 190 ps but still misses 650. On global-route wires
the hub's registers spread from 603 to 765 ps, since the delay chains were
sized on placement estimates, so the next step is to size them again after
global route. The route of run 7 did not close either (11,506 markers after 32
rounds, spread over the channels, the hub column and the lane edges as in
run 6), so nothing was extracted after routing.

Not checked: the wide trunk's real resistance and capacitance after routing,
equivalence of the netlist with copied clock gates (the copies share each
gate's enable, so the function is unchanged, but the check was not run), FF
timing and the sign-off command.
