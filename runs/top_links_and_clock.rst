Top: link registers, clock trim and timing on extracted wires
=============================================================

Runs 13 to 23 are ``make top-final`` on the top, six threads, SS only (the
top's flow loads the SS views). Runs 13 to 21 ran in folders of their own on
working trees that became commits a702b95 to 24f29c0; run 23 is the release
run in ``build/bfu`` on commit 24f29c0 with the lane of run 20. Runs 14 to
17 stopped early, as noted.

Capture stations
----------------

A capture station's clock gate took the link's ``res_valid`` as its enable.
The valid arrives at the end of the longest link, while the gate's clock
runs ahead of its registers. At placement in run 11 the gating check of
lane 7's station missed by 247 ps::

    762.1 v u_lane_4/ftw_res_valid[2] (bfu_lane)
    1058.0 v u_hub.g_link[7].u_capture_station.u_valid_gate.u_cell/ENA
    -247.1   slack (VIOLATED)

Run 14 held the word by a mux instead of a gate: the valid then fanned out
to 588 mux selects through ten buffers, and the placed WNS was -84.6 ps.
Run 15 fenced each link's stations beside its band of lane pins, which gave
+52.0 ps at placement but 33,223 tracks of overflow at global route, so it
was dropped. The station now notes the valid in a register and loads the
word one cycle later behind a gate enabled from that register (run 18,
placed WNS -0.5 ps). Run 17, the same without the gates, put 4,770 registers
on the hub's root and was stopped in the clock tree stage.

Timing without wires
--------------------

The routed reports of runs 13 to 17 and the first clock trim read
``extract_parasitics`` without ``-for_timing``, which leaves the timer
without wires::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.
    [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.

Hold repair then worked on placement estimates and found nothing to mend
(``RSZ-0033``), while the report read -42.2 ps. Every later report and repair
feeds the extraction to the timer.

Clock trim after route
----------------------

On extracted wires in run 18 the trunk took 65 to 82 ps a stage and the
hub's registers came at 823 to 916 ps, against 715 to 871 ps for the lanes'
registers. The route repair stage now lengthens or shortens each column's
delay chain of BUFx4 cells until the lanes meet the hub's mean::

    route repair: column 3 pin 488.5 ps, chain of 12 at 26.2 ps a stage, 17 wanted
    route repair, balanced: registers 823.2 to 916.0 ps, spread 92.8 ps

Balanced, the result links of the column-3 lanes missed by 141 ps, because
their capture registers sat about 230 ps of wire from their pins.

Link registers beside their pins
--------------------------------

After global placement, every dispatch and capture register is moved beside
the lane pin at its end of the link, on the hub column's east edge, and the
legalizer spreads them. Run 21 found the pin only on direct nets and moved
4,734 registers, missing most of lane 7's, which timing-driven placement had
already buffered. Run 22 looks through up to four buffers and moves 5,335.

Results
-------

============================  ==========  ==========  ==========  ==========
figure at SS                  run 18      run 21      run 22      run 23
============================  ==========  ==========  ==========  ==========
placed WNS                    -0.5 ps     -1.6 ps     +7.5 ps     +52.5 ps
routed WNS                    -141.2 ps   -136.8 ps   -75.5 ps    -75.4 ps
routed TNS                    -37.0 ns    -27.8 ns    -0.95 ns    -0.23 ns
hold                          +6.5 ps     +6.2 ps     +5.3 ps     +8.4 ps
router markers                0           0           0           0
registers, both levels (ps)   823 - 916   850 - 919   937 - 1072  896 - 1009
============================  ==========  ==========  ==========  ==========

Runs 18 to 22 used the lane views of run 10 or 16, run 23 those of run 20.
The worst paths of run 23 are the column-3 result links into the capture
station's ``seen`` register, whose input passes the hold mux (-75.4 and
-32.2 ps), some of lane 3's data bits (-23.5 ps) and ``rst_n`` into the hub's
reset registers (-17.9 ps). Run 22's worst path, for comparison::

    1603.5 ^ u_lane_4/ftw_res_valid[2] (bfu_lane)
    1833.9 ^ u_hub.g_link[7].u_capture_station.seen$_DFFE_PP_/D
    -75.5   slack (VIOLATED)

Insertion delay is about 1,009 ps against 650 ps: the trunk
reaches the hub's root at about 440 ps, and the hub's tree, with its branch
delay chains, adds about 450 ps. Commit 24f29c0 calls run 22 run 19.

Not checked in these runs: FF timing at the top, which the sign-off run
covers.
