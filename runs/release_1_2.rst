Both levels: the release 1.2 spare cells
========================================

Release 1.2 adds spare groups to the routed 1.0 lane and the routed 1.1 top
(``flow/spare/insert.tcl``), as the specification's section Spare cells
plans them. Run 63 is the stage on both levels at commit 90665dd, with the
dead-logic synthesis of review row AL. Run 64 is the 1.2 lane's sign-off and
run 65 the 1.2 top's, both on that layout.

Insertion
---------

The first top run put the spares outside the hub: the hub's region is
inclusive, and the legalizer keeps every cell without its group out of it,
so one spare flop landed 56.7 um from its anchor. The stage now gives each
spare the group of an inclusive region around its anchor, and the farthest
spare then sits 3.3 um from its anchor. The first sign-off try failed
``structure`` on 30 undriven clock pins, because the stage tied only the
inputs of type signal. It now ties the flops' clock pins too, and the
configurations list the spare flops under ``[frozen]`` ``except``, because the
clock tree check counts every new flop even with its clock tied low.

::

    spare: 9359 registers in 297 vectors
    spare: registers span 168.6 x 147.4 um, 4 x 4 tiles
    spare: 285 cells placed, at most 9.68 um from their anchor
    spare: farthest register u_scheduler.g_context\[4\].u_context.g_entry\[4\].word\[52\]$_DFF_P_, 46.1 um from its nearest group (Manhattan)
    spare: 60 tie nets to route
    spare: 0 markers

    spare: 10368 registers in 82 vectors
    spare: 342 cells placed, at most 3.25 um from their anchor
    spare: farthest register u_hub.u_result_fifo.g_entry\[4\].entry\[300\]$_DFF_P_, 41.5 um from its nearest group (Manhattan)
    spare: 72 tie nets to route
    spare: 0 markers

Cells added by kind
-------------------

==============  =====  ====  ======================================
Cell            Lane   Top   Note
==============  =====  ====  ======================================
``INVx2``       30     36
``BUFx4``       30     36
``NAND2x1``     30     36
``NOR2x1``      30     36
``AOI21x1``     15     18
``OAI21x1``     15     18
``AND2x2``      15     18
``OR2x2``       15     18
``SDFHx1``      30     36    Clock, data and scan pins tied low
``TIELOx1``     60     72    8 spare inputs each
``TIEHIx1``     15     18    Output open
Total           285    342
==============  =====  ====  ======================================

All are LVT. The sign-off command counts 270 and 324 cells added: it leaves
out the tie-high cells, which have no connection.

Sign-off, before and after
--------------------------

The lane's figures before come from the 1.0 lane's run 58 and the top's from
the 1.1 top's run 61, after from runs 64 and 65. Both runs give SIGNOFF PASS,
the lane with 29 checks and the top with 30. Leakage and power are at TT with
the sign-off bench's workload.

=============================  ============  ============  ============  ============
Figure                         Lane before   Lane after    Top before    Top after
=============================  ============  ============  ============  ============
Setup at SS                    +20.8 ps      +20.7 ps      +19.9 ps      +19.9 ps
Setup at TT / FF               +60.9 /       +61.1 /       +177.3 /      +176.7 /
                               +77.8 ps      +76.9 ps      +235.4 ps     +235.5 ps
Hold at FF, both modes         +9.8 ps       +9.8 ps       +9.1 ps       +9.1 ps
Leakage                        2.2452 mW     2.2455 mW     0.1630 mW     0.1634 mW
Power at the workload          55.886 mW     55.887 mW     453.876 mW    453.884 mW
Static IR drop                 0.657%        0.657%        1.480%        1.480%
Placed cells                   55,904        56,189        32,712        33,054
Cell area                      9,152.1 um2   9,182.5 um2   6,733.8 um2   6,770.3 um2
Cells added, moved, removed                  270, 0, 0                   324, 0, 0
Nets routed again                            217                         130
Router and DRC markers         0, 0          0, 0          0, 0          0, 0
=============================  ============  ============  ============  ============

The spares draw no switching power, since every input is tied, and their
leakage at TT is 0.3 uW in the lane and 0.35 uW in the top. The top's power
includes each lane at its own run's 55.89 mW. The routed tie nets cost the
lane 0.1 ps of setup at SS and the top none.

``make spare-lane-equiv`` proved the routed 1.2 lane equal to the lane RTL in
49 s, and ``make spare-chain-equiv`` the routed 1.2 top equal to the 1.1
patched RTL through its synthesized netlist (112 s for the second link).

Rebuild
-------

Run 73, ``make signoff`` from a clean checkout of b44b408, built the 1.0 and
1.1 layouts to the DEF hashes of their tags (lane 246244f5…, 1.0 top
e84b5aa3…, 1.1 top 4cfe2de3…) and the 1.2 layouts to those of runs 64 and 65:
lane b813ce5ec90d75bf0f31342e9ec347f63cce15d4bc26d384c989242bc587bca7 and top
1f656f256765abf3050c48c807f2e2dac8170d3dccf44e01b83197f4190fb29e. Its 1.2
manifest has the SHA-256
2f56941a1ed198155972cc7984a0acac1d5b53666fb5a60fb19c7b7f03cf91b6.
