Release 2.0
===========

Release 2.0 keeps the function of release 1.3 and is implemented anew from
the RTL, to lower the power and the cell count of both levels.

1.3 baseline
------------

The baseline is the 1.2 lane of run 64 (commit 90665dd) and the 1.3 top of
run 71 (commit ca7cafe). Run 73 rebuilt both databases and their sign-off
reports identically from a clean checkout of b44b408. At that commit,
``make views`` rebuilds the databases (``build/bfu_lane_r12`` and
``build/bfu_r13``), and ``make signoff`` rebuilds the reports
(``build/signoff/bfu_lane_r12`` and ``build/signoff/bfu_r13``). You get the
tables below from those outputs with these commands::

    python3 scripts/cell_kinds.py build/bfu_lane_r12/final/bfu_lane.def --netlist build/bfu_lane/synth.v \
        --report build/signoff/bfu_lane_r12/report.json
    python3 scripts/cell_kinds.py build/bfu_r13/final/bfu.def --netlist build/bfu/synth.v \
        --report build/signoff/bfu_r13/report.json
    python3 scripts/power_groups.py build/signoff/bfu_lane_r12 --limits signoff/bfu_lane.limits.toml \
        --netlist build/bfu_lane/synth.v
    python3 scripts/power_groups.py build/signoff/bfu_r13 --limits signoff/bfu_lane.limits.toml \
        --netlist build/bfu/synth.v --lane build/signoff/bfu_lane_r12

For the 2.0 build, ``make cell-kinds`` and ``make power-groups`` run the same
scripts on ``build/bfu_lane``, ``build/bfu`` and their sign-off reports.

The 1.3 top is the 1.0 top's synthesis with the 1.1 ECO, the 1.2 spares and
the 1.3 wiring, so its cells are matched against the 1.0 top's netlist. The
1.3 synthesis (``build/bfu_r13/synth.v``) serves only the equivalence proof.
It reuses many of the same generated names for other cells, and the count
fails on it with status 1::

    cell kinds: 4,076 of 18,041 cells found in the netlist have another function in the layout
    cell kinds: FAIL the netlist does not match the layout (22.6%), such as _30389_ (OR2x2_ASAP7_75t_R to INVx1_ASAP7_75t_R), ...

Cells by kind
~~~~~~~~~~~~~

The unit column is eight lanes and the top's own cells. Both placed counts
equal the sign-off's ``placed_cells``. The goal figure of 2.0 is the count
without taps, fill, decaps and spares.

===================================================  ======  =========  =======
Kind                                                 Lane    Top's own  Unit
===================================================  ======  =========  =======
Synthesized logic                                    33,184  7,660      273,132
Scan flops                                           9,359   10,368     85,240
Clock gates                                          122     113        1,089
Feedthrough buffers                                  2,256   0          18,048
Clock tree                                           733     827        6,691
Setup repair buffers and logic                       7,047   3,378      59,754
Slew and capacitance repair buffers                  84      3,328      4,000
Hold buffers                                         2,789   6,036      28,348
Port buffers                                         86      89         777
Tie cells                                            244     583        2,535
ECO cells                                            0       330        330
Spares                                               285     342        2,622
Placed cells                                         56,189  33,054     482,566
Placed cells without taps, fill, decaps and spares   55,904  32,712     479,944
SRAMs, not counted                                   16      0          128
Taps, fill and decaps, not counted                   80,907  175,915    823,171
===================================================  ======  =========  =======

Every placed cell has a kind. The lane's port buffers include one
``scan_out_inverter_0``, and the top's ECO cells are the 1.1 ECO's
``eco1_cell_*``. In the lane, 0 of 42,665 cells found in its netlist have
another function in the layout, and in the top 0 of 18,052 (an inverter that
became a clock inverter counts as the same function).

Power by group
~~~~~~~~~~~~~~

The figures are the sign-off's workload power at TT. The top's report counts
each lane with the 55.887 mW of the lane's own run, so its macro group
(447.097 mW) is the eight lanes, and its other groups are the top's own
cells. The unit column adds eight lanes to the top's own cells.

==============================================  ======  =========  =======
Group (mW)                                      Lane    Top's own  Unit
==============================================  ======  =========  =======
Clock                                           3.441   2.796      30.321
Sequential                                      7.915   1.513      64.831
Combinational                                   9.000   2.479      74.476
Macro (SRAMs)                                   35.532  0.000      284.257
Total                                           55.887  6.789      453.885
Leakage, part of the total                      2.245   0.163      18.127
Fixed SRAM addition                             32.000  0.000      256.000
Workload power without the fixed SRAM addition  23.887  6.789      197.885
==============================================  ======  =========  =======

The lane's locked limits add 2.0 mW to each ``fakeram_256x64``
(``[power]`` ``macro_mw``), the SRAM load that the specification takes for
the IR-drop check (*Boys function unit specification*, section Power). That
addition is 16 x 2.0 = 32.000 mW of the lane's macro group. The other
3.532 mW is the SRAM's Liberty view, as ``instances.tsv`` gives it:

==============================  ======
SRAM power, 16 instances        mW
==============================  ======
Internal, mostly the clock pin  1.454
Switching                       0.016
Leakage (0.1289 each)           2.062
Liberty view                    3.532
Fixed addition (2.0 each)       32.000
Macro group                     35.532
==============================  ======

Each SRAM's clock is already gated, so its internal power is small, and its
leakage is 92% of the lane's leakage group. The workload power without the
fixed addition is ``power_mw`` - 32.0 for the lane and ``power_mw`` - 256.0
for the unit. These are the figures that 2.0 lowers.

Power by cell kind
~~~~~~~~~~~~~~~~~~

=====================================  ======  =========  =======
Kind (mW)                              Lane    Top's own  Unit
=====================================  ======  =========  =======
Synthesized logic                      5.393   0.786      43.929
Scan flops                             7.915   1.513      64.830
Clock gates                            0.069   0.170      0.724
Feedthrough buffers                    0.904   0.000      7.235
Clock tree                             3.371   2.626      29.597
Setup repair buffers and logic         2.532   1.011      21.266
Slew and capacitance repair buffers    0.056   0.399      0.848
Hold buffers                           0.097   0.202      0.974
Port buffers                           0.018   0.053      0.195
Tie cells                              0.000   0.000      0.000
ECO cells                              0.000   0.027      0.027
Spares                                 0.000   0.001      0.003
SRAMs, Liberty view                    3.532   0.000      28.257
Total without the fixed addition       23.887  6.789      197.885
=====================================  ======  =========  =======

The scan flops' power equals the sequential group, and the clock tree and
clock gates make up the clock group (3.440 of 3.441 mW in the lane). The
sums of ``instances.tsv`` and the fixed addition equal ``power_mw`` of both
reports to 0.001 mW, which ``scripts/power_groups.py`` checks.

What the baseline leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The activity comes from a run without cell delays, so glitch power is not
included. The SRAM has a typical view only, so its power is an estimate.
Every lane in the top is counted with the lane's own activity, not with the
activity that it sees in the unit. The classes rest on the names that the
flow gives its cells. ``make cell-kinds-bad`` shows that a name of no known
kind fails the count (``tests/cases/cell_kinds``)::

    cell kinds: unclassified: 1 cells (12.50%), such as net_buffer12 (BUFx4f_ASAP7_75t_R)
    cell kinds: FAIL 12.50% of placed cells are unclassified, more than 0.5%

Lane runs
---------

Runs 74 to 89 take the lane from the 2.0 RTL to routing with eight threads,
each in a build folder of its own. Run 74 is the 2.0 RTL on the flow of 1.3.
Synthesis gives 45,719 cells, 95 fewer than the 1.0 lane, which is the dead
logic of review row AL.

Hold buffers were the first target. In run 74, 2,403 hold buffers remained,
and a session on its routed database traced each scan input back to the flop
that drives it. Of the 5,097 scan hops between two clock gates' branches,
1,811 carried hold buffers, against 147 of the 4,258 hops inside one branch.
The chains were stitched by place alone, so they crossed between branches at
random. Run 76 keeps each gate's flops together on the chain and took the hold
buffers from 2,403 to 315.

Three further attempts on the cell count gained nothing and were dropped:

=====  ===============================================  ======  ============  ====================
Run    Change                                           Cells   Setup (flow)  Outcome
=====  ===============================================  ======  ============  ====================
74     2.0 RTL, flow of 1.3                             54,408  +10.8 ps      base
75     Timing-driven placement leaves the netlist       54,741  +10.7 ps      dropped: slew repair
       alone                                                                  put back 2,009
76     Scan chains ordered by clock gate                52,571  +10.3 ps      kept
77     Synthesis with 100 ps of added uncertainty       53,746  -14.2 ps      dropped
78     Synthesis with 60 ps of added uncertainty        53,727  -13.6 ps      dropped
88     Repairs aim at +20 ps, delay cells for hold      52,281  +17.4 ps      kept
89     Setup repair without rebuilt logic               52,889  -22.6 ps      dropped
=====  ===============================================  ======  ============  ====================

The setup repair's buffers and rebuilt logic (7,708 cells in the signed-off
lane) are the lane's largest added class. Run 75 shows that about 4,300 of
them mend slew and capacitance on the netlist's wide fan-outs (880 slew and
251 capacitance misses after placement), whichever step inserts them.

A session on the lane of run 111 traced each of the setup repair's 5,409
buffers and inverters (the ``rebuffer`` cells; the other 2,299 are rebuilt
gates) back to the first driver that the repair did not add. 485 of them
stand on the tree of ``scan_en``'s port buffer, which the repair builds with
small cells (``INVx1`` to ``BUFx5``) to the scan flops' enable pins. The
other 4,924 spread over 1,995 drivers, at most 43 on any one (an ``OR5x1``
of the synthesized logic). No single net holds the 2,741 cells that the goal
asks for, so the goal stays open with its best figure. A scan enable tree of
larger cells would save some of the 485 and was not tried.

The synthesized netlist holds another class that layout does not add.
``scripts/register_inverters.py`` counts the inverters of the lane's
synthesized netlist (``build/bfu_lane/synth.v`` of run 111, 45,719 cells) by
what they join. The kit's scan flops have only an inverted output, and
synthesis keeps every register's polarity, which the equivalence proofs
need, so 3,351 of its 6,064 inverters have a register at one end: 1,366 from
a register to logic, 743 from logic to a register, 712 between two
registers, 294 from a register to an output port (``res_data`` and
``res_valid``) and 236 to both. The 712 stand mostly in the range select's
64-bit delay registers (``t_2`` to ``t_4``, ``step_q`` to ``step_4``, 64 each
stage). Storing alternate stages inverted in the RTL would take out up to
about 1,000 of them, short of the 2,741 that the goal asks for, and is not
done in this release.

Run 79 placed the spare groups at detailed placement and signed off as run
80 at +8.9 ps of setup, on the link input ports, which repair had aimed at
+10 ps. Run 88 aims at +20 ps. The floorplan had meanwhile derived the lane's
height from the smaller 2.0 netlist, one row short of the frozen outline, so
run 96 holds the outline from the settings. It placed 53,041 cells without
spares, 760 more than run 88 on the shorter die.

Top runs
--------

The first 2.0 top (run 81) placed 33,106 of its own cells, more than 1.3's
32,712, with 5,122 hold buffers. Most of them stood on the results of the
column-0 lanes (links 0 and 4), whose short wires missed hold by up to 19.9 ps
at FF on placement estimates, and by about 67 ps on extracted wires once the
hub's tree and the lane's view took their 5% early derate. Another 3,407 slew
buffers stood on the capture stations' outputs, where four north-row words
crossed the hub column to the result FIFO.

=====  ================================================  ======  ===========  ============  ==========
Run    Change                                            Cells   Hold cells   Setup (flow)  Hold (flow)
=====  ================================================  ======  ===========  ============  ==========
81     First 2.0 top                                     33,106  5,122        +17.1 ps      +10.3 ps
82     Delay cells allowed in hold repair                31,406  3,430        -5.0 ps       +2.4 ps
85     ``HB4xp67`` alone, column 0 stations 30 ps early  30,717  3,037        n/a           n/a
87     Collector by rows                                 28,984  n/a          -119.7 ps     -17.6 ps
92     Hold repaired on extracted wires alone            29,767  2,819        -106.6 ps     +1.4 ps
93     Setup repair without rebuilt logic                29,680  2,620        -125.5 ps     +1.8 ps
94     Run 92 with the collector of 1.3                  30,332  2,725        +7.0 ps       +11.0 ps
96     Hold mux moved with its register, ports' buffers  29,138  2,271        +4.1 ps       +11.5 ps
       kept first, frozen outline
=====  ================================================  ======  ===========  ============  ==========

Run 82 lets hold repair use the kit's delay cells. In run 85 each column-0
result wire still took two to five of them, because hold was repaired on
placement and global-route estimates that the route repair's clock balancing
then moved. Run 87 merged the collector by rows and fell to 28,984 cells, but
its shift-mode hold repair, which times setup against the 5 ns shift period,
put two ``HB4xp67`` cells (220 ps at SS) on the path from ``res_ready`` to
the FIFO count. Shift mode now keeps the small buffers. In run 92 a capture
register's hold mux stood 240 um from its register, and the farthest link's
valid missed setup through it (run 93, -125.5 ps). Run 96 moves the mux with
the register and keeps each port buffer first on its port's net, where hold
repair had put its cells ahead of it and the port buffer ECO then cost 28 ps.
Run 91 repaired hold with delay cells before routing and left 12,847 slew
buffers. It was dropped.

The hub's clock
---------------

Every 2.0 top routed the hub's clock later than 1.3 did. The route repair
stage read the hub's latest register at 624.8 ps in 1.3 and at 652.9 to
697.2 ps in runs 83 to 96 (660.8 ps in run 96). On the sign-off's netlists
run 96 reaches 677.2 ps at ``u_hub.u_result_fifo.count[1]``, with a skew of
133.2 ps across both levels::

    hub                    10368      0    558.0    677.2   119.3
    clock latency: latest 677.2 ps at u_hub.u_result_fifo.count[1]$_DFF_P_/CLK
    CLOCK LATENCY FAIL: insertion delay 677.2 ps over 650; skew 133.2 ps over 120

The path to that register shows the cause. A branch's delay chain cell
stands 106 um from the gate that it drives, and its stage takes 80.5 ps where
the chain was sized for about 20::

    1   24.3   80.5 1370.9 ^ clock_delay_branch_7938_0/Y (BUFx4_ASAP7_75t_SL)
    1    3.9   55.1 1426.0 ^ u_hub.u_result_fifo.u_control_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)

66 of the 295 branch chain cells stand more than 30 um from their loads, most
at the hub column's east edge, where the legalizer put them. Runs 99 to 107
tried the remedies:

=====  =================================================  ==================================
Run    Change                                             Outcome
=====  =================================================  ==================================
99     Scan chains grouped by gate in bands of 64 flops   latest 664.9 ps, no gain
100    Gate copies every 100 registers and 50 um          latest 680.2 ps
101    Gate copies every 75 registers and 40 um           latest 660.2 ps
102    No spare groups (a trial)                          latest 648.0 ps
103    Top flow of commit f7f8966                         latest 691.1 ps
104    Chain cells joined to their loads' groups          40,191 global-route overflows
105    Chain cells joined to the hub's group              15,785 global-route overflows
106    Chain cells moved beside their loads before the    latest 645.3 ps, but branches
       final legalization                                 sized for far chains came early:
                                                          -16.8 ps on ``arg_valid`` and
                                                          -11.4 ps of hold at the result port
107    Run 106 with a second hold pass on small buffers   unchanged
=====  =================================================  ==================================

Run 108 rebuilt run 96 from the committed flow, to the same final DEF
(a08050730cc27ffc...).

The spare-free trial read 648.0 ps, so the spare
groups at the control registers' centres, where the gates and chains also
stand, take part of the space that pushed the chains out.

Chains trimmed where they stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 111 rebuilt both levels from commit 4dfe911 on a new machine with eight
threads, to the same final DEFs as run 96 (top a08050730cc27ffc...).
``make top-branches`` (``flow/top/branch_report.tcl``) lists the hub's
branches by their latest register, with each chain cell's distance from its
load and its stage. On the route repair database of run 111, on extracted
wires, the latest three were one-cell chains whose cell stood far from its
gate::

    BR  678.7 mean  678.4 start  513.0 sinks    4 chain 1 u_hub.u_result_fifo.u_control_gate.u_cell 106um/57ps
    BR  674.3 mean  673.1 start  513.0 sinks   98 chain 1 u_hub.u_result_fifo.g_entry\[3\].u_entry_gate.u_cell_region_3 78um/56ps
    BR  667.1 mean  665.5 start  505.8 sinks   98 chain 1 u_hub.u_result_fifo.g_entry\[1\].u_entry_gate.u_cell_region_4 84um/51ps

The same listing on the clock tree database shows the cause before any
routing: after the final legalization, chained branches reached 677.3 ps
where the latest branch without a chain stood some 40 ps earlier. The route
repair stage trims chains only after routing, and rerouting the trimmed nets
put the latest register back from 660.8 to 678.7 ps.

Commit 5592eb0 measures the chains in the clock tree stage once they are
legalized. Each chained branch later than the latest branch without a chain
loses its slowest cells, each while the branch stays later by more than half
that cell's stage. Three rounds removed 95, 20 and 1 cells (run 113):

=======================================  ==============  ==============
Figure                                   Run 111 (= 96)  Run 113
=======================================  ==============  ==============
Hub registers at route repair, balanced  558.2-678.7 ps  535.9-616.8 ps
Spread of all registers, route repair    160.7 ps        99.4 ps
Flow setup / hold at SS / FF             +4.1 / +11.5    +16.3 / +11.2
Top's own cells without spares           29,138          28,551
Clock tree cells                         933             837
Hold buffers                             2,271           2,084
Setup repair buffers and logic           3,438           3,210
Insertion delay, both levels             677.2 ps        621.4 ps
Skew, both levels                        133.2 ps        81.0 ps
Sign-off setup at SS                     -7.1 ps         +21.5 ps
Port skew                                64.6 ps         passed
Flat setup / hold                        -7.1 / +8.4     +22.4 / +7.9
=======================================  ==============  ==============

The insertion delay, skew and flat figures are ``make check-latency`` and
``make check-flat-timing`` on the sign-off's netlists and SPEF of run 114
(run 109 for the left column). The latest register is now a hub register,
``u_hub.u_registers.switchover[57]``, and the earliest is
``u_hub.u_result_fifo.res_valid``::

    hub                    10368      0    540.4    621.4    81.0
    clock latency: latest 621.4 ps at u_hub.u_registers.switchover[57]$_DFF_P_/CLK
    clock latency: earliest 540.4 ps at u_hub.u_result_fifo.res_valid$_SDFF_PP0_/CLK
    CLOCK LATENCY PASS: insertion 621.4 ps (limit 650), skew 81.0 ps (limit 120)
    FLAT TIMING PASS: worst setup 22.4 ps, worst hold 7.9 ps

On run 113 the same listing puts a branch without a chain first, and the
far cells that remain stand on branches that are no longer the latest::

    branches: extracted wires of 5_3_route_repair.odb
    BR  616.8 mean  614.1 start  483.6 sinks   13 chain 0 u_hub.u_registers.u_switch_gate.u_cell
    BR  613.8 mean  613.8 start  498.9 sinks    1 chain 4 u_hub.u_control.hold_q\[4\]$_DFF_P_ 16um/29ps 17um/27ps 32um/25ps 33um/31ps
    BR  609.6 mean  609.6 start  501.1 sinks    1 chain 1 u_hub.g_link\[0\].u_dispatch_station.u_valid_gate.u_cell 67um/52ps

Trimming only removes cells, so a branch whose far chain is cut comes
early rather than late. The earliest hub register (540.4 ps) is 3.5 ps
earlier than the earliest lane register, and every hold miss that this
opens is repaired in the routed stages as before.

2.0 against 1.3
---------------

The 2.0 column is the lane of run 111 (signed off as run 112) and the top of
run 113 (signed off as run 115), both from commit 5592eb0, counted by
``make cell-kinds`` and ``make power-groups``.

Cells by kind
~~~~~~~~~~~~~

===================================================  ======  ======  =========  =========
Kind                                                 Lane    Lane    Top's own  Top's own
                                                     1.3     2.0     1.3        2.0
===================================================  ======  ======  =========  =========
Synthesized logic                                    33,184  32,137  7,660      7,819
Scan flops                                           9,359   9,359   10,368     10,368
Clock gates                                          122     122     113        119
Feedthrough buffers                                  2,256   2,256   0          0
Clock tree                                           733     713     827        837
Setup repair buffers and logic                       7,047   7,708   3,378      3,210
Slew and capacitance repair buffers                  84      96      3,328      3,446
Hold buffers                                         2,789   321     6,036      2,084
Port buffers                                         86      86      89         84
Tie cells                                            244     243     583        583
ECO cells                                            0       0       330        1
Spares                                               285     285     342        342
Placed cells                                         56,189  53,326  33,054     28,893
Placed cells without taps, fill, decaps and spares   55,904  53,041  32,712     28,551
===================================================  ======  ======  =========  =========

The unit places 455,501 cells (452,879 without taps, fill, decaps and
spares), against 482,566 (479,944) at 1.3. Hold buffers fell from 28,348 to
4,652. The lane's setup repair grew by 661 cells, and is the class that
holds its count above the goal.

Power by group
~~~~~~~~~~~~~~

Workload power at TT. The top's figures are its own cells; the unit adds
eight lanes.

==============================================  ======  ======  =========  =========  =======  =======
Group (mW)                                      Lane    Lane    Top's own  Top's own  Unit     Unit
                                                1.3     2.0     1.3        2.0        1.3      2.0
==============================================  ======  ======  =========  =========  =======  =======
Clock                                           3.441   3.436   2.796      2.691      30.321   30.179
Sequential                                      7.915   7.849   1.513      1.442      64.831   64.234
Combinational                                   9.000   8.650   2.479      2.137      74.476   71.337
Macro (SRAMs with the fixed addition)           35.532  35.533  0.000      0.000      284.257  284.264
Total                                           55.887  55.469  6.789      6.270      453.885  450.020
Workload power without the fixed SRAM addition  23.887  23.469  6.789      6.270      197.885  194.020
==============================================  ======  ======  =========  =========  =======  =======

Both power goals are met (lane 23.47 mW against 26.0, unit 194.0 mW against
215). The gain is small because each SRAM's clock was already gated at 1.3:
the 1.3 record above shows that the SRAMs' own Liberty power is 3.53 mW of
the lane's 55.89, and the rest of the macro group is the fixed addition that
the limits make for the IR-drop load. The goals take that addition out.

Sign-off
--------

=====  ============  ===================================================================
Run    Level         Verdict
=====  ============  ===================================================================
112    Lane          SIGNOFF OPEN, 27 passed, open: goals (the cell goal, 53,041)
114    Top           SIGNOFF FAIL: every check passed, but four rows of
                     ``signoff/pending`` had nothing left to fail; removed
115    Top           SIGNOFF OPEN, 28 passed, open: levels (the lane's run is OPEN)
117    Lane and top  clean checkout of b9f8a63: SIGNOFF OPEN at both levels, 28 and 29
                     passed, open on the same items (below)
=====  ============  ===================================================================

::

    SIGNOFF OPEN bfu_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bfu (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths of the signed-off layouts:

==========  =========  ========  =============================================================
Level       Check      Slack     Path
==========  =========  ========  =============================================================
Lane        setup, SS  +21.7 ps  ``rst_n`` to ``u_input.hold_l``
Lane        hold, FF   +9.7 ps   ``u_result.g_group[4].output_word[30]`` to ``output_word[36]``
Top         setup, SS  +21.5 ps  ``rst_n`` to ``u_hub.u_input.u_control_gate``
Top         hold, FF   +7.9 ps   ``u_hub.u_result_fifo.g_entry[3].entry[32]`` to ``entry[7]``
==========  =========  ========  =============================================================

The top's port skew is 37.6 ps against 45, its IR drop 1.47% and the lane's
0.58%, and the two levels drop 2.045% together (``make check-ir-share``).
``make -k checks`` passed every project check on run 115's outputs: SLVT
19.60%, transport 4 and 3 stages, insertion 621.4 ps and skew 81.0 ps, flat
setup +22.4 ps and hold +7.9 ps, reset X, and scan shift over 40 chains.
``make lane-equiv`` and ``make top-chain-equiv`` proved the routed lane of
run 111 and the routed top of run 113 equal to the RTL, with ``scan_en`` held
at 0 and the spare groups left out of both netlists of the top.

Release runs: the lane's (run 110) reported FAIL on its cell goal alone,
before that goal was listed in ``signoff/pending``, on the layout that run 111
rebuilt. The top's (run 116, ``signoff run signoff/bfu.toml --release`` on
run 113's layout) failed the release's mutant bar, 25 of 30 mutants caught
by the design's own bench (83.3% against 85%), as at 1.0 and 1.3, and
failed ``levels`` through the lane's open run; every other check passed.
Its survivors are a rounding flag of the third range step stuck at 1, a
constant bit of operand c's scaling for exponents of 1 or less, a capture
station's reset term of a dispatch station's valid enable, a lane clock
gate's enable stuck at 1, a context entry bit of operand c stuck at 0, and a
status gate's hold term. None of them changes an output that the design's
own bench can see: the first, second and fifth change no output under any
legal input sequence, and the third, fourth and sixth (a control mutant;
that bar passes at 17 of 20) only open a clock gate, which the gate checker
of an extra bench catches (``runs/mutants.rst``, "Top draw of release 2.0",
with ``make select-check`` for the fifth).
At a release a pending row does not hold, so the lane's open run fails the
top's ``levels``::

    FAIL  mutants      1 of 2 items passed, 1017 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL bfu (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

A CI dry run of commit 65571ca on a clean clone with an empty ``HOME``
passed 24 of 24 steps in 23 minutes, and its flow rebuilt both final DEFs to
the SHA-256 of runs 111 and 113 (lane f0636de3a7f22df0..., top
432457f7ad6183e1...).

A CI dry run of commit b9f8a63, which adds ``select-check`` and
``select-check-bad`` to the lane's stream, passed 26 of 26 steps in 27
minutes (1,670 s), beside the end of run 117.

Clean-checkout sign-off
~~~~~~~~~~~~~~~~~~~~~~~

Run 117 is ``make signoff`` from a clean checkout of commit b9f8a63, with
``build/`` empty, in a folder beside the project's, so that the lock group
compared the locked files (runs 112 and 115 ran in the working folder, whose
lock also compared). It started at 01:40 UTC and ended at 04:10 UTC with exit
status 0. At eight threads the lane's flow and views took 6 minutes and the
top's flow 8, and the hand-off views were written 16 minutes in. At ``-j 12``
the lane's sign-off took 57 minutes and the top's 71, nearly all of it in
``drc`` (4,239 s, beside the other groups). ``make -k checks`` took the last
6 minutes. Its final DEFs have the SHA-256 of runs 111 and 113 (lane
f0636de3a7f22df0..., top 432457f7ad6183e1...), so the release runs 110 and
116 judged the same layouts. The verdicts are::

    SIGNOFF OPEN bfu_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bfu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Each level passed one check more than runs 112 and 115: ``record``, which
compared every figure with ``runs/signoff.csv`` and found them equal. The lane
stays open on its cell goal alone (53,041 against 50,300) and the top on
``levels`` alone, through the lane. Every project check of ``make -k
checks`` passed with the figures of run 115: SLVT 19.60%, transport 4 and 3
stages, insertion 621.4 ps and skew 81.0 ps, flat setup +22.4 ps and hold
+7.9 ps, IR drop 2.045% over both levels, reset X, and scan shift over 40
chains (85,240 flops, 276 spare flops outside them). The hand-off manifest
has the SHA-256 861e4ad646c01f3bf74d1deb7f369dee2ee1fa0f885007b71b9cc5e9b2505147,
and the top's LEF abstract the SHA-256
12d99761958f44000d2a8b9615a2970f85456f8fd7373664d5a6618cbbcd7c0c. That is
the abstract of 1.0 and 1.1 (``runs/top_eco1.rst``), which the 1.2 and 1.3
manifests found unchanged, so the top's pins and pin order equal 1.3's. The
manifest of this run makes no comparison of its own, because 1.3's files are
built only at b44b408. Release 2.0 is commit b9f8a63.

What was not run or stays unchecked: the release runs were not repeated on
run 117's outputs, since its layouts equal those of runs 110 and 116. The
SRAM has a typical view only, so its timing at SS and FF, its power and its
contents' DRC and LVS rest on estimates, as at 1.3.

The routed top is pictured in ``doc/images/bfu_routed.png`` (run 113).
