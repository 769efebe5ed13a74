Top: the clock insertion delay, fourth attempt
==============================================

The run 38 layout (run 40 with its port ECO) missed the 650 ps insertion
limit at 810.5 ps. Runs 43 to 48 laid out the top again from the same
placement flow with the changes below, one group at a time, each judged on
extracted wires after routing. Runs 43 to 47 are trials on the flow of commit
bd2169d with the changes named; run 48 is the flow of commit e3dd6d5. Runs
43, 44, 46, 47 and 48 used eight threads, run 45 seven. Run 49 is the whole
sign-off of run 48's layout.

Where the time went
-------------------

The latest register of the run 41 layout at SS, traced stage by stage on the
sign-off's parasitics (arrival at each cell's output, ps)::

    clock_trunk_column_0 (BUFx24)      372.2   10 trunk stages of 37 to 40 ps
    clock_hub_root (BUFx16f)           409.5
    clkbuf_2_0_0_clock_hub_root_net    509.7   one 68 ps stage over a long wire
    clkbuf_leaf_0_clock_hub_root_net   571.7
    clock_delay_branch_7990_0          625.3   a chain sized on placement estimates
    u_data_gate of link 7 (ICGx1)      658.2   the gate at y 205.5 um
    clkbuf_1_0_0__21757_               738.3   at y 112.3 um
    clkbuf_2_0__f__21757_              787.5   at y 9.2 um
    link_arg_data[57] clock pin        810.5   the registers at y 4 to 15 um

Three causes stood out: a BUFx24 stage spends about 22 ps of its 37 ps inside
the cell, since a buffer is two stages; a gate that the tree stage left whole
stayed where the placer put it, beside its enable logic and 200 um from its
registers; and the branch chains, sized on placement estimates, came out
later than the branches that they were aimed at, so chained branches held the
hub's latest registers.

Runs
----

The insertion is the flow's own figure after the route repair stage
(extracted wires, late arrivals, the lanes by their view), and where named
the clock latency check on the sign-off's netlist and parasitics.

===  ==========================================  ==========  =========  =========
Run  Change                                      Insertion   Setup SS   Hold FF
===  ==========================================  ==========  =========  =========
40   before (run 41 sign-off: 810.5 ps)          792.1 ps    +48.4 ps   +9.2 ps
43   every gate at its registers' centre         746.9 ps    +0.8 ps    +9.7 ps
44   43 and an SLVT INVx13 trunk                 668.5 ps    -0.1 ps    +8.0 ps
45   44 with gates of at most 50 registers       679.8 ps    stopped    stopped
46   44 and branch chains trimmed after route    649.0 ps    +14.1 ps   +11.9 ps
     (check-latency: 663.5 ps)
47   46 rounded up, and gates copied where       642.5 ps    +7.8 ps    +7.8 ps
     their registers stand over 70 um tall
48   47 with ICGx4 gates and the lanes aimed     620.5 ps    +27.0 ps   +11.9 ps
     by their latest register (check-latency:
     624.3 ps, skew 65.1 ps)
===  ==========================================  ==========  =========  =========

Run 45 gave 235 gates in place of 96, and the root's tree that reached them
came out later than run 44's; it was stopped at route repair and the gate size
stays at 150 registers. In run 46 the clock latency check read the lanes
14.5 ps later than the flow had: the view's minimum and maximum are the
earliest early and the latest late register, so their middle is no late mean,
and the flow's extraction put the lane pins 9.4 ps earlier than the sign-off's
parasitics (426.8 against 417.3 ps at lane 5). Run 48 therefore reads each
column's latest lane register from the view's late table at the pin's slew
(about 50 ps) and aims it 10 ps before the hub's latest register.

Run 48
------

Its tree and route repair stages give::

    clock tree: trunk of 10 INVx13_ASAP7_75t_SL stages, 4 lane taps, 90 hub sinks, root BUFx16f_ASAP7_75t_SL
    clock tree: 56 gate copies, 29 whole gates moved to their registers, at most 150 registers behind each gate
    clock tree: 112 clock gates made ICGx4_ASAP7_75t_SL
    route repair: latest hub branch without a chain 597.6 ps, 114 chains shortened by 140 stages
    route repair, balanced: registers 539.4 to 620.5 ps, spread 81.1 ps

The clock latency check on the sign-off's netlists and parasitics of both
levels (SS, func mode)::

    clock latency: latest 624.3 ps at u_hub.g_link[7].u_capture_station.valid$_DFF_P_/CLK
    clock latency: earliest 559.2 ps at u_hub.g_link[0].u_dispatch_station.link_arg_data[65]$_DFF_P_/CLK
    CLOCK LATENCY PASS: insertion 624.3 ps (limit 650), skew 65.1 ps (limit 120)

The hub root is at 336.7 ps and the lane pins at 364.1 to 382.4 ps. The
specification's Clocking section gives every segment against its budget.

Run 49: the whole sign-off of run 48
------------------------------------

``signoff run signoff/bfu.toml --record`` on run 48's layout, with the lane of
run 33 judged in run 37::

    PASS  drc          3 of 3 items passed, 1893 s
            note: the deck ran on 607 of the die's 3034 windows; --seed draws others
    SIGNOFF PASS bfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +27.8 ps at SS (TT +178.9, FF +236.3) and hold +9.8 ps at FF in both
modes, IR drop 1.48%, power 453.8 mW, and the mean clock arrival at the port
registers 531.5 ps at SS. The top has 32,267 placed cells of its own, 4,261
fewer than run 40, of which 6,035 are hold buffers against 9,922 in run 36's
layout. Then
``make -k checks`` on the same files::

    SLVT PASS: unit 17.51%, limit 35%
    TRANSPORT PASS: argument 4, result 3 stages (limit 4)
    CLOCK LATENCY PASS: insertion 624.3 ps (limit 650), skew 65.1 ps (limit 120)
    FLAT TIMING PASS: worst setup 20.9 ps, worst hold 9.8 ps
    IR SHARE PASS: the levels drop 2.137% together, limit 3%
    RESET XCHECK PASS: no control output unknown in 64 cycles after a 4-cycle reset
    SCAN SHIFT PASS: 40 chains, 64 bits each (15 s)

Every link segment meets in both modes at SS and FF, the worst by +89.8 ps of
setup and +26.4 ps of hold. Built again at commit 952093e, whose changes to
the flow are comments, the top's DEF and database have the same SHA-256 as
run 48's, so the stream step, which follows the DEF's content, did not run
again.

Run 50: make signoff from a clean checkout
------------------------------------------

A clean clone of commit 34520bf, with build/ empty, ran ``make signoff`` to
its end (exit 0) in 80 minutes: both levels from synthesis to GDS, the
hand-off views, the whole sign-off of each level, then ``make -k checks``::

    SIGNOFF PASS bfu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bfu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SLVT PASS: unit 17.51%, limit 35%
    TRANSPORT PASS: argument 4, result 3 stages (limit 4)
    CLOCK LATENCY PASS: insertion 624.3 ps (limit 650), skew 65.1 ps (limit 120)
    FLAT TIMING PASS: worst setup 20.9 ps, worst hold 9.8 ps
    IR SHARE PASS: the levels drop 2.137% together, limit 3%
    RESET XCHECK PASS: no control output unknown in 64 cycles after a 4-cycle reset
    SCAN SHIFT PASS: 40 chains, 64 bits each (16 s)

The lock check had no locked copy to compare from the clone's folder and was
not applicable there; runs 37 and 49 passed it in the project's folder. The
record check compared 16 figures at each level with ``runs/signoff.csv`` and
passed. Both levels' DEFs are identical to runs 33 and 48. The GDS files
differ from run 48's only in the BGNLIB and BGNSTR records, which carry the
time of writing. The hand-off manifest had the SHA-256
96ada78ef1a605d13710e9d0a0b7b7976f1b1dadd23fb0c196dcc9a2e6f285b5.
