Top: the release 1.3 metal-only fix
===================================

Release 1.3 clears ``RESULT_COUNT`` on a write to address 3 and gives
``UNIT_INFO`` version 3, on the routed 1.2 top, with spare cells and wiring
alone. ``scripts/spare_fix.py`` compares the routed 1.2 netlist with the
synthesized 1.3 RTL and finds 41 changed points: the 32 count registers'
data inputs, their clock gate's enable, and bit 8 of the seven FIFO entries
and the head register. It finds the hub nets that the change reads by SAT
(the taken slot ``_22466_``, the drained dispatcher ``eco1_net_10``, a
register write ``_22501_``, address 3 ``eco1_net_27``, a register read
``_22468_``, address 2 ``_22700_`` and the reset register's output
``_10300_``), builds the change from spares, and proves every point of the
rewired netlist equal to the 1.3 netlist before any layout step::

    spare fix: 41 changed points
    spare fix: count cone of 178 nets, reset pins: 5 true, 27 inverted
    spare fix: after the fix, 0 points differ from the 1.3 netlist
    spare fix: 11 spares used, 34 pins moved, 54816 solver checks

Runs 66 to 69 are trials of the fix, each routed and read on extracted
wires. They ran from the working tree on commit 20d071c, with earlier
versions of ``scripts/spare_fix.py`` that were not committed and an RTL copy
equal to the one that ``eco/r13/rtl.patch`` gives. Run 70 is the fix as
committed (``make fix-route``, commit ca7cafe).

Trials
------

===  =================================================  =========  =========
Run  Change                                             Setup SS   Hold FF
===  =================================================  =========  =========
63   1.2 top, start of the fix (flow figures)           +9.7 ps    +8.7 ps
66   every reset pin of the count's cone and gate on    -108.0 ps  +8.7 ps
     ``reset | clear``, the reset taken where the
     count's cone reads it
67   the reset taken from its register's output         -44.2 ps   +8.7 ps
68   the gate's enable on an OR2 of its own, and only   -10.5 ps   +8.8 ps
     the count registers' cone rewired
69   the version bit ahead of the head's refill mux     +2.6 ps    +8.7 ps
70   the entries' own OR2 dropped                       +5.3 ps    +8.7 ps
===  =================================================  =========  =========

Run 66 took the reset from the net that the count's cone reads, after six
buffers and inverters of the reset's tree (845.9 ps at SS), and added a NOR2
and an inverter to it. The path from ``rst_d`` to ``res_data[22]`` missed by
108.0 ps, because the cone's OR4 ``eco1_cell_4`` also feeds the FIFO's write
data. Run 67 took the reset from ``rst_d``'s own output (623.4 ps) and the
term ``reset | clear`` from an OR2. The miss moved to the clear itself, from
``in_flight[1]`` through the drained decode, the clear's NAND2 and NOR2 and
the OR2 into the same OR4, -44.2 ps.

``eco1_cell_4`` reads the reset only for the clock gate's enable, whose cone
it shares with the FIFO's write data. Run 68 therefore rewired only the reset
pins that reach the count registers (5 true, 27 inverted) and gave the enable
an OR2 of its own, which leaves the write data's paths alone. The worst path
was then the head register's refill: the FIFO count's ``storage_empty`` tree
into ``res_data[8]``, with the version bit's OR2 after the mux, -10.5 ps.

Run 69 put the version bit ahead of the mux, on the inverted copy of the
write data's bit 8 that the head's cone holds (``eco1_net_209``), through a
NAND2 of the read and address 2 and an AND2. The entries' copy
(``eco1_net_677``) follows that net through two buffers and an inverter, so
the entries' OR2 added its delay a second time, and run 70 drops it. The
worst path of run 70 is the one of the 1.2 top, ``in_flight[0]`` to
``res_data[22]``, and the paths through the fix's cells keep 53.9 ps::

    fix: 11 spares to use, 34 pins to move
    fix: every cell kept its master and place
    fix: 29 nets to route
    fix: 0 markers
    fix_1_route slow setup: worst 5.3 ps, total 0.0 ps
    fix_1_route fast hold: worst 8.7 ps, total 0.0 ps

Spares used
-----------

The distances are Manhattan, from the spare to each cell that its output
reaches (``build/bfu_r13/fix.json``).

==================  =======================  =======  =====  ========
Gate                Spare                    Cell     Loads  Farthest
==================  =======================  =======  =====  ========
``slot_drained_n``  ``spare_g07_nand2x1_0``  NAND2x1  1      19.4 um
``write_3_n``       ``spare_g07_nand2x1_1``  NAND2x1  1      19.9 um
``clear``           ``spare_g06_nor2x1_1``   NOR2x1   3      53.9 um
``run``             ``spare_g06_nor2x1_0``   NOR2x1   3      54.2 um
``enable``          ``spare_g05_or2x2_0``    OR2x2    1      27.9 um
``info_read_n``     ``spare_g06_nand2x1_0``  NAND2x1  1      52.8 um
``head_8``          ``spare_g05_and2x2_0``   AND2x2   1      25.8 um
``reset_or_clear``  ``spare_g06_or2x2_0``    OR2x2    5      21.5 um
``run_buffer_0``    ``spare_g06_bufx4_1``    BUFx4    12     24.0 um
``run_buffer_1``    ``spare_g06_bufx4_0``    BUFx4    12     25.5 um
``run_buffer_2``    ``spare_g05_bufx4_1``    BUFx4    3      36.5 um
==================  =======================  =======  =====  ========

Sign-off
--------

Run 71 is the sign-off of ``signoff/bfu_r13.toml`` on run 70's layout, with
the 1.2 lane's views and its run 64. It gave SIGNOFF PASS with 30 checks,
among them ``frozen`` (base layers, ports, pins, pin order, outline,
placement and clock tree of the 1.2 top, with no exception) and the goals of
no cell added, removed, resized or moved. ``make fix-checks`` then passed
every project check on its database. ``make fix-chain-equiv`` proved the 1.3
RTL against its synthesized netlist and that netlist against the routed fix
(113 s for the second link).

=============================  ============  ============
Figure                         1.2 (run 65)  1.3 (run 71)
=============================  ============  ============
Setup at SS                    +19.9 ps      +5.4 ps
Setup at TT / FF               +176.7 /      +176.6 /
                               +235.5 ps     +235.4 ps
Hold at FF, both modes         +9.1 ps       +9.0 ps
Flat timing, setup / hold      +19.6 /       +5.2 /
                               +9.2 ps       +9.0 ps
Clock insertion, skew          623.9,        623.9,
                               83.0 ps       83.0 ps
Leakage                        0.1634 mW     0.1634 mW
Power at the workload          453.884 mW    453.885 mW
Static IR drop                 1.480%        1.480%
Cells added, removed,                        0, 0, 0, 0
resized, moved
Nets routed again                            39
Router and DRC markers         0, 0          0, 0
Mutants caught, all / control  27 / 19       27 / 19
=============================  ============  ============

The sign-off command counts 39 nets routed again, against the 29 that the
stage destroyed, because the router also moved neighbours' wires. The worst
setup path is the 1.1 top's own, from ``in_flight[0]`` through the drained
decode ``eco1_cell_6`` to ``res_data[22]``. The clear's first NAND2 now loads
that decode's output too, 20 um away: its load rose from 1.66 to 2.99 fF and
its delay from 42.2 to 50.5 ps, and with the slower slew after it the path
lost 14.5 ps. The paths through the fix's own cells keep at least 53.9 ps in
the flow.

Release bars
------------

Run 72 is ``signoff run signoff/bfu_r13.toml --release`` on the same layout
(the DEF of run 70, c4b99da8...), run alone with ``-j 12`` on 15 cores from
the tree of b8a2a89, whose design, constraint and configuration files are
those of b44b408. It took 33 minutes (drc ended at 1980 s) and ended::

    FAIL  mutants      1 of 2 items passed, 773 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL bfu_r13 (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Every other check passed as in run 71, with the same figures (setup +5.4 ps,
hold +9.0 ps, 453.89 mW; drc passed on the same 607 windows). The mutant bar
is the one release bar that fails, as at 1.0 (runs 51 and 59): at a release
only the design's own bench counts, which catches 25 of 30 over all modules
and 17 of 20 in control logic (the control bar of 70% passes). The survivors
are those of 1.1 (mutants 1, 4, 11, 15 and 27 over all modules; 96, 99 and
108 in control logic), which change no output or do so only through a clock
gate's extra edge (``runs/mutants.rst``). No mutant falls in the 1.3 logic.
Earlier attempts of run 72 ran beside the clean-checkout run 73: three were
stopped by the machine's 48 GB memory limit after ``gatesim`` (they had the
highest OOM score, so that run 73 was safe), and a fourth was stopped at the
end of a session while in ``drc``.

Bench and mutants
-----------------

``make eco13-bench`` passes all 17 runs on the 1.3 copy: the 12 runs of
1.1, four directed runs of the clear and the hub bench. The RESULT_COUNT reads
checked are 45 in ``count_clear_load``, 40 in ``count_clear_result``, 62 in
``count_clear_read``, 6 in ``count_clear_reset``, 80 in ``result_count`` and
26 in the hub bench. ``make eco13-bench-bad`` runs the same benches on the
1.1 RTL, which 1.2 keeps, and 11 of 17 fail as they must: ``UNIT_INFO`` reads
0x208 in ``config``, every clear run reads a count that was not cleared, and
the hub bench's register block gives count 4 where the clear must leave 0.

Edits of the new logic by hand, each run against the benches and then
undone, were all caught. Address 7 in place of 3, the write without its
address, and the clear left out of the clock gate's enable fail
``count_clear_read`` and the hub bench. Bit 7 of the address left out is
caught only by ``count_clear_read`` (its write to address 0x83), and the count
given priority over the clear only by the hub bench. The sign-off command's
mutant draw on the 1.3 RTL is the draw of 1.1 and lands no mutant in the new
logic: 27 of 30 and 19 of 20 caught with the gate checker's bench, 25 of 30
and 17 of 20 by the design's own bench, with the survivors of 1.1
(``runs/mutants.rst``).

Rebuild
-------

Run 73, ``make signoff`` from a clean checkout of b44b408, built the 1.3 top
to the DEF of run 70 (c4b99da84977db3ef10e386be65071a54036dd683fb9f1f231b11f2aa14145d3).
Its 1.3 manifest has the SHA-256
aa54e7ca7e677cef3b2abb4adab0b43740843a3ce84c3f96d1879f5cf779ae91, and states
both abstracts and the GDS's layers below M1 equal to those of 1.2. Its
verdicts, in the order that they ended (the record check compared every
figure with ``runs/signoff.csv`` and passed, hence one check more than in
runs 64, 65 and 71)::

    SIGNOFF PASS bfu_lane_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bfu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bfu_r12: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bfu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bfu_r13: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS bfu_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    real	172m27.800s

Not checked
-----------

The clear and a result entering the FIFO in one cycle cannot occur at the
ports (the *Boys function unit interface*, section Requests that meet), so
the clear's priority is exercised only by the hub bench, which drives the
register block alone. The spare flops were not needed and stay unused.
