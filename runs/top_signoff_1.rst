Top: release run and first whole sign-off run
=============================================

Runs 24 to 27 try the last changes to the top's flow in folders of their own
with the lane of run 20. Run 28 is ``make top-final top-picture`` in
``build/bfu`` on commit defb22e with eight threads, followed by
``signoff run signoff/bfu.toml --record -j 8`` (58 minutes, 40 of them in
DRC).

Flow runs
---------

=============================  ==========  ==========  ==========  ==========
figure at SS (flow)            run 24      run 25      run 26      run 27, 28
=============================  ==========  ==========  ==========  ==========
change                         net names   corners,    seen moved  setup
                                           shift hold              repair
placed WNS                     +52.5 ps    +52.5 ps    +27.8 ps    +27.8 ps
routed WNS                     -75.4 ps    -75.3 ps    -41.1 ps    -11.7 ps
routed TNS                     -0.23 ns    -0.22 ns    -0.10 ns    -0.01 ns
hold                           +8.4 ps     +17.8 ps    +16.8 ps    +16.8 ps
router markers                 0           0           0           0
=============================  ==========  ==========  ==========  ==========

* Run 24 names each clock net apart from its driving cell. In run 23 the
  net ``clock_trunk_column_2`` and the buffer of that name met in the
  netlist, which stopped the sign-off's gate-level simulation and left the
  trunk out of its SPEF, so sign-off read -333 ps of setup.
* Run 25 repairs at SS and FF, the scan enable's slew with its case
  analysis lifted, and hold in shift mode too.
* Run 26 also moves the capture station's ``seen`` register, whose input
  passes one gate, beside its lane pin.
* Run 27 repairs setup on the routed design before hold. Run 28 aims that
  repair at +20 ps and gives the same figures.

Sign-off verdict
----------------

::

    SIGNOFF FAIL bfu (not signed off): 20 passed; failed: gatesim, crossings, routing, ir, drc, electrical, levels; open: mutants, slack

Passed: lock, design, bench, coverage (100% of lines, 99.7% of branches),
size, equiv, rtl, structure, placement, macros, grid, power (459 mW),
LVS, corners, parasitics, clocks, sdc, constrained, exceptions and goals.
``routing`` failed only on the pending row of run 6, which is gone. The
misses that stand::

    slack | setup/func/SS | -0.019025 ns, g_lane_7.u_lane_7/res_valid to u_hub.g_link[7].u_capture_station.seen$_DFFE_PP_/D; 1 of 21380 endpoints miss
    slack | hold/func/FF | -0.007396 ns, u_hub.g_link[1].u_capture_station.valid$_DFF_P_/QN to u_hub.u_registers.switchover[28]$_DFF_P_/SI; 8 of 21380 endpoints miss
    slack | hold/shift/SS | -0.1303 ns, scan_in[1] to u_hub.u_result_fifo.g_entry[6].entry[95]$_DFF_P_/SI; 5 of 21420 endpoints miss
    electrical | slew/func/SS | 48 pins over; worst u_lane_1/ftw_arg_data[233] 0.5378 ns (at most 0.3189)
    electrical | port_buffers | 20 ports meet logic with no buffer or pad between: arg_data[10], arg_data[18], ...
    ir | drop/VDD | 2.104 % (at most 2), 14.7 mV at u_lane_4 (152.082, 96.768)
    drc | rule/V6.S.1-2-3 | 62612 of 'Min. spacing between V6 : 45nm' at (42.50, 161.46) in bfu ...
    drc | rule/V0.M1.AUX.3 | 2 at (535.21, 59.37) in bfu, (111.07, 63.96) in bfu
    mutants | all | 83.333 % (at least 85), 25 of 30 caught

Diagnosis of each:

* The setup miss is the one path that the flow read at -11.7 ps.
* The shift-mode hold misses run from ``scan_in`` straight into the first
  flop of a hub chain. The flow's hold repair in shift mode reported none,
  and the repair did not add the delay that sign-off asks for.
* The slew misses are lane 1's tied slot-2 inputs, one tie cell for 16
  pins spread over about 1.2 um of edge.
* The V6 markers lie in the core grid's stacked vias from the M2 rails to
  the M7 straps, whose connection has no cut pitch. The lane grid's M6 to M7
  vias have one and are clean.
* The IR drop is at the lanes' supply pins, through M8 and M9 straps 21.6 um
  apart.
* ``gatesim`` stopped on the lanes' assertions in their first cycles, before
  the reset reached them, in the synthesized netlist with seeds 1 and 2 and
  in the final netlist with seed 2. ``crossings`` failed on ``scan_in``,
  which the func-mode false path makes an asynchronous input. Both were
  fixed after this run (commits 281427f and 64cb6f2); the partial reruns
  are below.
* ``levels`` fails because the lane's whole run fails on its mutants and
  one port buffer, and because the lane's RTL changed after that run.

Flat timing and clock latency
-----------------------------

``make check-flat-timing`` on the sign-off's final netlists and SPEFs:
every link segment meets setup and hold in both modes at SS and FF except
lane 7's result, -19.2 ps at SS, the same path as above. The design's worst
hold is -119.4 ps in shift mode at SS. ``make check-latency``: registers of
both levels from 804.0 to 870.6 ps, a spread of 66.6 ps against 120 ps, and
an insertion delay of 870.6 ps against 650 ps.

Not run in this record: the top's IR drop with a denser M8 and M9 grid, and
any hold repair of the scan inputs, which both need another layout.
