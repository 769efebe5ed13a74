Release 2.1
===========

Release 2.1 mends three faults of release 2.0 and lays out the top again. The
lane's layout is unchanged.

* A packet offered in the first cycle with ``rst_n`` low was taken on the
  edge that ends it and never executed. ``arg_ready`` is now the input
  stage's ready register gated by ``open``, so it falls with ``rst_n``.
* Every RTL assertion block armed itself at the first reset and never
  looked at ``scan_en``, so a legal shift with evaluations in flight stopped
  the simulation. The blocks, and the operand selection monitor, now stop
  while ``scan_en`` is high and start again at the next reset.
* Both SDCs held ``scan_en`` by case analysis in both modes, so no run timed
  its network. It is now free in ``shift`` mode at both levels and flat.

Lane
----

Run 118 rebuilt the lane from the mended RTL. Synthesis gave the same
netlist, and the final DEF equals that of runs 111 and 117
(f0636de3a7f22df0...). Its views now leave ``scan_en`` free, so that the top's
``shift`` mode sees its arcs. The lane's view at SS asks for ``scan_en``
2,414 ps before the lane's clock pin (setup) and 122 to 161 ps after it
(hold): the lane's enable network, repaired for slew alone, takes about 2.4 ns
to reach its last flop. The lane's sign-off (run 121) reads +743.3 ps of setup in ``shift`` mode at
SS with the lane's 1,650 ps budget.

Top
---

Run 118's first top flow (commit 8192188) ended at -224.9 ps of setup at SS
on the new path from ``rst_n`` to ``arg_ready``::

    315.0  926.2 v input external delay
     39.0  967.4 v port_buffer7409/Y (BUFx4f_ASAP7_75t_R)
     30.4  997.9 v remap8840/Y (AND2x4_ASAP7_75t_SL)
    ...    six BUFx2 hold buffers, 170 ps
          1201.5   data arrival time
    900.0 + 508.6 - 27.0 - 405.0 = 976.6   data required time

The port budgets count from one reference register, whose late latency
(611.2 ps at SS) starts the path and whose early latency (508.6 ps) ends it.
Between two ports that spread is about 100 ps at SS and 86 ps at FF, so the
path had to be shorter than 50 ps at SS for setup and longer than 94 ps at FF
for hold, and hold repair won. The SDC now bounds the flow-through by
``set_max_delay`` and ``set_min_delay`` at the cycle less both port budgets
and the setup uncertainty (153 ps in ``func``), and at the hold uncertainty.
The timer counts the reference's latency into the input delay even with
``-ignore_clock_latency``, so both bounds add it back.

In ``shift`` mode the same run reached lane 7's ``scan_en`` pin 1,549 ps
after the port, through 24 small buffers that the slew repair had strung
along the south edge, against about 700 ps that the lane's 2.4 ns leave
(-762.6 ps). Three flows followed:

=====  ========  ===============================================  ==============  ==============
Run    Commit    Scan enable network                              Setup at SS     Lane 7 shift
=====  ========  ===============================================  ==============  ==============
118    8192188   slew repair only                                 -224.9 ps       -762.6 ps
118    67da496   shift-mode repair at placement, other nets held  stopped         n/a
119    7fa363a   shift-mode repair on routed wires, cells held    +8.9 ps         -325.8 ps
120    c248b0e   own branch to the eight lane pins                +18.5 ps        +206.2 ps
=====  ========  ===============================================  ==============  ==============

The repair at placement held only the other nets, so it resized 14,825 cells
all over the top and put 1,178 buffers by the south edge. Global routing
then crowded the scan ports, and detailed routing still had 19,906
violations after four passes, so the run was stopped. On routed wires, with
every other cell held, the repair took lane 7 from -701 to -336 ps and
stopped, because the lanes hung at the end of the tree that serves the hub's
10,000 scan enables. Run 120 gives the eight lane pins a BUFx12f of their own
beside the port. Repair then buffers one net of eight loads, and every lane
pin is 460 to 560 ps from the port.

Slacks in the table are the flow's own reports, SS setup in ``func`` and
lane 7's setup in ``shift``.

Sign-off
--------

Run 121 is the lane's sign-off (``signoff run signoff/bfu_lane.toml -j 7
--record``) on the build of commit 8192188, whose lane inputs are unchanged
up to c248b0e. Run 122 is the top's (``-j 12 --record``) on the build of
c248b0e. Neither was a clean checkout, and the release bars were not run.

::

    SIGNOFF OPEN bfu_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bfu (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  exceptions   3 of 3 items passed, 430 s
    PASS  constrained  19 of 19 items passed, 430 s
    PASS  sdc          20 of 20 items passed, 433 s

=====================================  ==================  ==================
Figure                                 2.0 (run 117)       2.1 (runs 121, 122)
=====================================  ==================  ==================
Lane setup at SS, ``func``             +21.7 ps            +21.7 ps
Lane setup at SS, ``shift``            not timed           +743.3 ps
Lane timed endpoints                   42,386              51,899
Top setup at SS, ``func``              +21.5 ps            +28.1 ps
Top hold at FF                         +7.9 ps             +7.6 ps
Top setup at SS, ``shift``             not timed           +210.0 ps
Top port skew                          37.6 ps             24.5 ps
Top own placed cells (goal 29,400)     28,551              28,935
Top hold buffers                       2,084               2,314
Unit workload power (goal 215 mW)      194.0 mW            194.1 mW
Top IR drop                            1.47%               1.47%
Top mutants caught, all and control    27/30 and 19/20     27/30 and 19/20
=====================================  ==================  ==================

The lane's ``timed_endpoints`` figure moved from 42,386 to 51,899, because
``shift`` mode now times every scan enable, and ``--record`` wrote it. The
mutant draws equal those of 2.0, with the same survivors, so the design's
own bench still catches 25 of 30 at the top.

``make -k checks`` on the outputs of runs 121 and 122 passes every check::

    SLVT PASS: unit 19.49%, limit 35%
    TRANSPORT PASS: argument 4, result 3 stages (limit 4)
    CLOCK LATENCY PASS: insertion 635.4 ps (limit 650), skew 64.7 ps (limit 120)
    FLAT TIMING PASS: worst setup 28.1 ps, worst hold 7.6 ps
    IR SHARE PASS: the levels drop 2.045% together, limit 3%
    RESET XCHECK PASS: no control output unknown in 64 cycles after a 4-cycle reset
    SCAN SHIFT PASS: 40 chains, 64 bits each (23 s)

Flat timing lists the scan enable network as its own row. In ``func`` mode
it is held, and in ``shift`` mode it has +272.9 ps of setup at SS and
+20.8 ps of hold at FF.

The first flat run of ``make check-flat-timing`` failed on that row in
``func`` mode, where no path exists. A ``func`` session now writes it as held
only when it finds no path from ``scan_en``.

The same flat timing in ``shift`` mode on the layouts of runs 121 and 122,
but with the 2.0 top constraints (``git show c45c7b4:constraints/bfu.sdc``,
passed by ``--sdc``), fails as it must::

    scan enable                                  none          none           none          none
    flat timing: miss: shift_FF all: hold -22.3 ps
    flat timing: miss: shift_SS scan enable: no setup path
    FLAT TIMING FAIL: 5 miss(es), worst setup 1711.5 ps, hold -22.3 ps

There ``scan_en`` is held at 1, so no path from it is timed, and the
flow-through from ``rst_n`` to ``arg_ready`` meets the plain clock check, in
which the reference register's spread leaves it 22.3 ps short of hold at FF.

Clean-checkout sign-off
-----------------------

Run 123 is ``make signoff`` from a clean checkout of commit 4baba56, cloned
beside the project so that the lock group compared the locked files. It
ran from 14:04 to 15:32 (5,273 s) and ended with exit status 0::

    SIGNOFF OPEN bfu_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bfu (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
    make signoff exit 0 after 5273 s

The final DEFs equal those of runs 118 (lane, f0636de3a7f22df0...) and 120
(top, 6c66cfb937441caa...), the record group found every figure equal to
``runs/signoff.csv`` at both levels, and ``make -k checks`` printed the
same seven passes as above. Commit 4baba56 differs from c248b0e in a
comment of ``rtl/bfu_hub_input.sv``, the flat timing script's ``func``-mode
row and the cell count's kinds, besides records and documents.


Hub scan chain order
--------------------

Run 124 builds the top of commit b9f8a63 (release 2.0) up to detailed
placement in a checkout of its own, with that commit's lane and routed lane
views (``make lane-gds lane-views``, then ``make TOP_LANE_VIEWS=routed
top-place``), and compares its ``build/bfu/scan_chains.txt`` with that of
the 2.1 build (run 120). The lane's final DEF is again f0636de3a7f22df0...,
so the lane chains are those of 2.0. Of the hub's eight chains, only chain
4 holds its flops in the same order. 8,937 of the 10,368 hub flops stand in
another chain or at another position, 2,931 of them in another chain, and
the input stage's ready flop has a new name (``arg_ready`` in 2.0,
``ready_q`` in 2.1). Test patterns from the 2.0 netlists therefore do not
fit the 2.1 hub chains.

Constant registers
------------------

``scripts/constant_registers.py`` lists the registers of a flat netlist whose
data input is a constant: a tie cell or a literal, spare cells left out. It
fails on a netlist with no instances (``/tmp/empty.v``, an empty file)::

    constant registers: FAIL no instances read from /tmp/empty.v

On the final netlists of the 2.1 build (the layouts that runs 121 and 122
signed off), 242 of the lane's 9,359 registers and 12 of the hub's 10,368
have a constant data input. Each sits on a tie cell of its own, so they take
484 of the lane's 53,041 placed cells (242 of its 243 tie cells are theirs)::

    constant registers: build/bfu_lane/final/bfu_lane.v: 131,361 instances, 9,359 registers without spares
    constant registers: 242 registers with a constant data input, 242 tie cells that drive only them

==========================================  =========  =====================================
Register group                              Registers  What holds them constant
==========================================  =========  =====================================
``u_range_select.u_seventh.row_q[*][*]``    67         Product row columns that the
``u_range_select.u_fifth.row_q[*][*]``      60         constant's set bits leave at 0; each
``u_range_select.u_third.row_q[*][*]``      58         multiplier registers its three rows
                                                       whole, 108 bits each
``u_range_select.seed[*]``                  45         The seed's sign and its 44 low bits,
                                                       which ``bfu_rsqrt_seed`` sets to 0
``u_scheduler.issue_*`` (five groups)       9          Field bits that every plan sets alike
``u_range_select.exp_word_1[*]``            3          Top bits of ``193 + j[8:4]``, which
                                                       the range of ``j`` fixes
``u_hub.u_registers.switchover[*]`` (top)   12         Bits that the clamp of each written
                                                       value to its range fixes
==========================================  =========  =====================================

The synthesis keeps every register of the source, so that the proofs pair
registers by name, and a constant register therefore stays as a scan flop.
Taking them out is a change of the RTL: register only the bits that can
change. It is not made in 2.1.

Run 125 measures what that could gain for the lane's cell goal. It builds
the lane of commit 1e4ce42 in a checkout of its own, with one change: the
synthesis script no longer asks to keep constant and equal registers, so
synthesis drops every constant register and joins equal ones (such as the
four copies of the step, which the RTL keeps so that each multiplier has its
own). That netlist is not one that the proofs accept, so the run is an upper
bound for the RTL change and is not signed off. Figures are the flow's own,
after repair on routed wires (stage 5_3), against the 2.1 lane at the same
stage:

=====================================  ==============  ==============
Figure                                 2.1 (run 118)   Run 125
=====================================  ==============  ==============
Synthesized cells                      45,719          44,697
Registers                              9,359           8,892
Starting utilization                   61.8%           61.2%
Setup repair buffers and logic         7,708           6,622
Hold buffers                           321             412
Tie cells                              243             4
Placed cells without spares            53,041          51,757
Setup at SS, ``func`` (flow)           +18.8 ps        +20.1 ps
Hold at FF (flow)                      +10.0 ps        +7.4 ps
Router markers                         0               0
=====================================  ==============  ==============

Dropping all 467 registers that synthesis would drop takes 1,284 cells off
the lane, and leaves it 1,457 cells above the goal of 50,300. The RTL
change, which drops only the constant registers, would gain less. The cell
goal therefore stays open with the causes in ``signoff/pending``, and the
constant registers are listed as a weakness of the 2.1 RTL.
