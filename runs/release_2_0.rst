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
