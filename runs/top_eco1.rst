Top: the release 1.1 ECO
========================

Release 1.1 adds the read-only register ``RESULT_COUNT`` at address 3 and
raises ``UNIT_INFO`` to version 2. The change is made as an ECO on the routed
1.0 top (run 48's layout, rebuilt at commit 21136f6 with the DEF SHA-256
e84b5aa3a1184acedd646c566f5a5b8ea8f46636e83b524e141addc6a45ad54f): the RTL
patch ``eco/rtl.patch`` is synthesized with the 1.0 script, and
``scripts/eco_patch.py`` finds the registers whose inputs changed and copies
their cones into the 1.0 database. Runs 52 to 56 are layout trials of the ECO,
each read on extracted wires after routing. Run 57 is the ECO's sign-off.

The patch
---------

The script compares every register input, clock gate enable, lane input and
output port of the routed 1.0 netlist with the patched netlist, from the same
random states of ports and registers, and a SAT solver proves each pair that
the simulation finds equal. Of 20,727 points, 20,438 are proved equal and 289
changed: the 32 new registers, their clock gate, and the data inputs of the
256 result FIFO registers of bits 31:0 (the head register and the seven
entries). Walking back from each changed point, a net of the patched netlist
that the solver proves equal to a routed net is taken from the routed design,
and any other net is copied with its driving cell (21,202 solver checks in
all)::

    eco patch: 20727 points compared, 20438 proved equal, 289 changed
    eco patch: 363 cells to add (32 registers), 256 pins to rewire, 341 cells left without a load

The copied cones replace the routed merge of the lanes' result bits 31:0
with the patched synthesis's, whose read term sits deep inside it, so the old
merge gates and their buffers drive nothing afterwards and are removed.

Runs
----

===  =============================================  ==========  =========  ======
Run  Change                                         Setup SS    Hold FF    Added
===  =============================================  ==========  =========  ======
48   1.0 layout (flow figures)                      +27.0 ps    +11.9 ps   n/a
52   counter on ``clk``, no gate                    stopped     stopped    n/a
53   counter behind its own gate, ripple carry,     -103.3 ps   +10.4 ps   n/a
     repair of the patch alone
54   carry from all lower bits at once              -275.5 ps   +8.8 ps    n/a
55   54 with the repair allowed to spend area       +10.1 ps    +8.8 ps    801
     (30% of area per percent of period)
56   55 at 10% of area per percent of period        +9.9 ps     +8.7 ps    786
===  =============================================  ==========  =========  ======

Run 52 clocked the counter from ``clk`` like the synthesized RTL. Only 34 hub
registers are ungated, all in the reset and hold control, and the nearest
leaf of their tree stood 72.9 to 86.8 um from the counter, so 16 leaf nets
would each have carried two long new wires. Every other hub register sits
behind a ``bfu_clock_gate``, so the patch now gives the counter its own gate,
whose clock pin joins the nearest routed gate's clock net (20.8 um away) and
whose output drives the 32 registers alone. The run stopped before routing.

Run 53 missed setup by 97.4 ps from ``result_count[4]`` to
``result_count[31]``, through 25 cells of a ripple carry, and by 103.3 ps on
the FIFO's data inputs, as run 54 below. Synthesis had
relaxed its clock on a path that misses by far at that stage (it does so for
the 1.0 netlist too, which layout then repairs in full), so it mapped the
increment for area. The patch now takes each bit's carry from all lower bits
at once.

Run 54 missed by 275.5 ps on the FIFO's data inputs, for example::

    g_link[5].u_capture_station.low[31]/QN     682.8
    load_slew5139/Y (BUFx2, 19.7 fF)           777.3
    _31007_/Y (OA22x2)                          898.1
    _31008_/Y (OA331x1, 12.1 fF)               1031.6
    eco1_cell_335/Y (AND3x1)                   1139.5
    eco1_cell_331/Y (OA331x1, 12.1 fF)         1285.6
    eco1_cell_330/Y (OA22x2)                   1410.8
    eco1_cell_329/Y (AND3x1)                   1540.6
    eco1_cell_328/Y (INVx1)                    1644.9
    res_data[31]/D                             1653.2, required 1377.6

The copied cells are the weak ones of an area mapping, strung over the FIFO,
and the repair refused to buffer them because each step gained less than it
cost at the default price of area. The repair stage now lets setup repair
rebuild the patch's cones and spend area (``tools/hooks/eco_repair.tcl``).
Runs 55 and 56 differ only in that price, and run 56 gives the same slack for
15 fewer buffers, so it stays.

Run 56
------

=================================  ==================  ==================
Figure                             1.0 (run 48)        ECO (run 56)
=================================  ==================  ==================
Setup at SS, flow                  +27.0 ps            +9.9 ps
Hold at FF, flow                   +11.9 ps            +8.7 ps
Setup at FF, flow                  +240.1 ps           +238.6 ps
Top's own cells, placed            32,267              32,712
Hub chain 3                        1,292 flops         1,324 flops
Router markers                     0                   0 and 0
=================================  ==================  ==================

The patch stage rerouted 1,131 nets (every net that lost or gained a pin)
and the repair stage those that it changed. Before repair the patched top
read -549.2 ps of setup and -11.5 ps of hold.

==================  =====  ======================================================
Cells added         Count  Kind
==================  =====  ======================================================
Patch logic         330    INVx1 54, AND3x1 53, OA22x2 48, OA331x1 32,
                           OA211x2 32, OAI21x1 22, OA332x1 22, NAND2x1 20, others
Patch registers     32     SDFHx1, scan flops in hub chain 3
Patch clock gate    1      ICGx4_ASAP7_75t_SL
Slew repair         107    buffers
Setup repair        310    buffers
Hold repair         6      delay buffers
All                 786
==================  =====  ======================================================

The 341 removed cells are the old cones' gates (NAND2x1 44, INVx1 41, OA332x1
22, AO21x2 21 and others) and their buffers (BUFx12f 36, BUFx6f 20, BUFx3 19,
BUFx2 18 and others).

The ceiling on cells added in ``signoff/bfu_eco1.toml`` comes from the
patched netlist's cones: their 363 cells, plus one repair buffer for each of
the 701 nets that they touch, 1,064 in all. Run 56 adds 786.

What failed or went unchecked
-----------------------------

The first sign-off try of run 56's layout found 88 nets with partial
parasitics, and power and IR drop could not read the parasitics, because the
new registers' names had plain brackets while the netlist reader had escaped
those of every routed register. The patch stage now gives them the routed
registers' form, which changes names only.

The patch's random simulation only proposes matches, and the solver decides
each one. The whole ECO is proved by ``make eco-chain-equiv``: the patched
RTL against its synthesized netlist, then that netlist against the ECO's
routed netlist with registers paired by name, ``scan_en`` at 0 and the lanes
as boxes. With the 1.0 routed netlist in place of the ECO's, the second link
ends NOT-EQUIVALENT (exit 1), as it must.

Run 57: the ECO's sign-off
--------------------------

``signoff run signoff/bfu_eco1.toml`` on run 56's layout, with the names
mended, passed 29 checks and failed two::

    PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 341 changes
          note: clock_tree: frozen.except allows 33 changes
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 607 of the die's 3034 windows; --seed draws others
    PASS  goals        4 of 4 items passed
    FAIL  levels       0 of 1 items passed
          fail bfu_lane: build/signoff/release_bfu_lane/report.json says FAIL
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for bfu_eco1: run once with --record, and commit it

The levels check took the lane's release run (run 51), which fails on the
mutant bar, although the lane's whole run 58 had passed in
``build/signoff/bfu_lane``. The release runs now stand in ``build/release``.
Run 60 wrote the ECO's rows of ``runs/signoff.csv`` with ``--record`` on the
checks that give them (bench, size, placement, routing, power, slack,
exceptions, then constrained), on the same layout.

=================================  ==================  ==================
Figure                             1.0 (run 49)        ECO (run 57)
=================================  ==================  ==================
Setup at SS / TT / FF              +27.8 / +178.9 /    +19.9 / +177.3 /
                                   +236.3 ps           +235.4 ps
Hold at FF, both modes             +9.8 ps             +9.1 ps
Cells moved, added, removed        n/a                 0, 786, 341
Nets rerouted                      n/a                 4,020
Mutants, with the gate checker     27 of 30            27 of 30
Coverage, lines and branches       100%                100%
Static IR drop, VDD                1.48%               1.48%
Power at the workload, TT          453.8 mW            453.9 mW
DRC, judged markers                0                   0
=================================  ==================  ==================

``make eco-checks`` on run 57's files passes every project check::

    SLVT PASS: unit 17.53%, limit 35%
    TRANSPORT PASS: argument 4, result 3 stages (limit 4)
    CLOCK LATENCY PASS: insertion 623.9 ps (limit 650), skew 83.0 ps (limit 120)
    FLAT TIMING PASS: worst setup 19.6 ps, worst hold 9.0 ps
    IR SHARE PASS: the levels drop 2.137% together, limit 3%
    RESET XCHECK PASS: no control output unknown in 64 cycles after a 4-cycle reset
    SCAN SHIFT PASS: 40 chains, 64 bits each (19 s)

The skew rose from 65.1 ps to 83.0 ps. The new gate's clock pin sits on the
leaf of the nearest routed gate, which is early, so the ``RESULT_COUNT``
registers are the hub's earliest at 540.9 ps, against 623.9 ps for its
latest. Timing passes with it, and it is left as it is.

Run 61: make signoff from a clean checkout
------------------------------------------

A clean clone of commit 02d3c55, with build/ empty and an empty HOME, ran
``make signoff`` to its end in 103 minutes with exit status 0: both levels of
1.0 from synthesis to GDS, the ECO, both hand-offs, the whole sign-off of the
lane, the top and the ECO, and the project checks of 1.0 and of the ECO::

    SIGNOFF PASS bfu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bfu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS bfu_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    CLOCK LATENCY PASS: insertion 623.9 ps (limit 650), skew 83.0 ps (limit 120)
    FLAT TIMING PASS: worst setup 19.6 ps, worst hold 9.0 ps
    SCAN SHIFT PASS: 40 chains, 64 bits each (16 s)

Every other ECO check of ``make eco-checks`` passed as in run 57, and every
1.0 check as in run 50. The figures equal runs 57 and 60, and the record
check passed. The ECO's DEF has the same SHA-256 as the working build's
(4cfe2de353c9b32d569fbb955f368f0f3901d2db669b30a47c6537fc8a2dc99f), and
the 1.0 DEFs equal those of runs 51 and 59. The lock check is not applicable
in a clone outside the project's folder; run 57 passed it. The 1.1 hand-off
manifest states that the top's LEF abstract equals 1.0's (SHA-256
12d99761958f44000d2a8b9615a2970f85456f8fd7373664d5a6618cbbcd7c0c). The
commit is tagged ``v1.1``.
