================================
Boys function unit specification
================================

The Boys function unit (``bfu``) evaluates F_m(T), the integral of
t^(2m) exp(-T t^2) for t from 0 to 1, for each order m from 0 to a requested
highest order M of at most 8, and returns all M + 1 orders in one result. The
chip has 16 of these units, one for each electron-repulsion integral engine.
The primitive-pair stage that sends the arguments is abutted on the west, and
the recurrence stage that takes the results sits across a channel, also on
the west.

The unit is a hub in a west column and eight identical lane partitions in a
4x2 array. The hub accepts arguments and configuration, dispatches evaluations
round-robin and collects the results in dispatch order. Each lane evaluates one
argument every 32 cycles on one FP64 fused multiply-add (FMA), from tables held
in 16 SRAMs. The design is implemented in the ASAP7 PDK at 1.11 GHz (900 ps)
at the SS corner (0.63 V, 100 C), and hold is also checked at the FF corner.

Levels and names
================

=============================  ==============================================
Item                           Name
=============================  ==============================================
Top level                      ``bfu``
Lane partition                 ``bfu_lane``, one master, instances
                               ``u_lane_0`` to ``u_lane_4`` and
                               ``g_lane_5.u_lane_5`` to
                               ``g_lane_7.u_lane_7``
Clock port and SDC clock       ``clk``, ``core_clk``
Modes                          ``func`` (900 ps, ``scan_en`` = 0), ``shift``
                               (5 ns, ``scan_en`` timed)
Reset                          ``rst_n``, synchronous, active low
Sizing parameter               ``LANES`` on ``bfu``, 5 to 8, planned 8
SRAM macro and wrapper         ``fakeram_256x64`` behind ``bfu_sram``
Clock gate wrapper             ``bfu_clock_gate`` around ``ICGx1_ASAP7_75t_R``
Feedthrough buffer wrapper     ``bfu_feed_buffer`` around
                               ``BUFx12f_ASAP7_75t_R``
FMA                            ``bfu_fma``
=============================  ==============================================

Lanes 5 to 7 exist only when ``LANES`` is large enough, so they sit in
generate blocks and their instance paths carry the block name.

Function and performance
========================

The results of the RTL and of the netlists are bit-exact against the
reference model in ``model/``. The model is within 1e-14 absolute of the exact
function for all valid arguments and orders. The exact function is
computed with arbitrary precision.

Each lane accepts one evaluation every 32 cycles, so the unit delivers
``LANES``/32 results per cycle, one every 4 cycles with eight lanes. The
sign-off figure is ``bench_cycles_per_result``, the cycles for each result
from the first to the last result of the ``workload`` run, so that the
pipeline fill is not counted. The testbench prints it as
``FIGURE cycles_per_result``. The goal is at most 32/``LANES`` = 4.0.
Below eight lanes the dispatch slots are uneven (frame cycles 0, 6, 12, 19
and 25 with ``LANES`` = 5), so the unit delivers ``LANES`` results in every
whole frame of 32 cycles, and a span from the first to the last result that
does not cover whole frames can read slightly above 32/``LANES``. At five
lanes the 1,500 results of the ``workload`` run can span 299 frames and four
gaps of 6, 7, 6 and 7 cycles, 9,594 cycles in all, which reads 6.4003.

Results leave in dispatch order. The latency of an evaluation is made up as
follows, with no ``hold`` in between:

=============================================  ==============================
Path                                           Cycles
=============================================  ==============================
Argument port to the lane input register       3, or 4 when the argument
                                               waited in the input stage's
                                               spare entry
Lane input register to lane output register    L = 191
Lane output register to ``res_data``           4, or 5 when the FIFO holds
                                               earlier results
=============================================  ==============================

An argument that finds its lane's slot and an empty FIFO is therefore on
``res_data`` 198 cycles after it is accepted, counted from the cycle in which
``arg_valid`` and ``arg_ready`` are both high to the first cycle with
``res_valid`` high. The result transport limit is 4
cycles from a lane's output register to ``res_data``. A result crosses two
register stages on the way (a capture station register and the FIFO head) and
is on ``res_data`` 4 cycles after the lane's output register first holds it.
Only when ``res_ready`` has left earlier results in the FIFO does it pass a
third stage, a FIFO entry, and wait there. With every lane enabled, an
argument waits at most ceil(32/``LANES``) cycles for the next slot.

The packets, registers and the outcome of each special case are given in the
*Boys function unit interface*. In short, the argument port carries
evaluations (type 0), table writes (type 1), register writes (type 2) and
register reads (type 3). The RTL holds four registers, and ``UNIT_INFO``
reads version 3 (0x308 at eight lanes). Release 1.0 had the first three,
release 1.1 added ``RESULT_COUNT`` at address 3, and release 1.3 let a write
to it clear it:

=======  ================  ======  ========
Address  Register          Access  Added in
=======  ================  ======  ========
0        ``SWITCHOVER``    R/W     1.0
1        ``LANE_ENABLE``   R/W     1.0
2        ``UNIT_INFO``     R       1.0
3        ``RESULT_COUNT``  R/W     1.1, W
                                   in 1.3
=======  ================  ======  ========

Releases 1.1 and 1.2 read version 2 (0x208), and release 1.0 read version 1
(0x108), with address 3 reading 0 like every address above it.

Hub
===

The hub holds the argument input stage (a register and one spare entry), the
dispatcher, the registers, eight dispatch stations, eight capture stations,
the collector and an 8-entry result FIFO whose head register drives
``res_valid`` and ``res_data``.

The registers hold ``SWITCHOVER``, ``LANE_ENABLE`` and the 32-bit
``RESULT_COUNT``. The count goes up by one in every cycle in which an
evaluation result enters the result FIFO. Because a register read waits until
the results of all earlier evaluations are in the FIFO, its response counts
every one of them and none after it. The count wraps at 2^32 and clears with
``rst_n`` or a write to address 3. A register write is taken only with no
evaluation in flight, so a clear never meets a result write in one cycle. Were
both to come together, the clear would win. The count's 32 registers sit
behind their own clock gate (``u_count_gate``), which is enabled by the write
of an evaluation result, by a write to address 3 or by reset, and each bit
takes its carry from all lower bits at once rather than through a ripple
chain.

Evaluations are dispatched by time slot. A 32-cycle frame counter, frozen by
``hold`` like the lanes, gives lane k its slot at frame cycle
floor(32k/``LANES``), which is cycle 4k for eight lanes. An evaluation goes to
the next slot whose lane is enabled. Lanes are thus taken in round-robin order,
and each lane starts its evaluations a multiple of 32 cycles apart, as its
modulo schedule requires. The slot of a disabled lane stays empty. A reset
clears the counter, and frame cycle 0 is cycle h + 2, with h the first cycle
with ``rst_n`` high. An evaluation accepted in cycle h + 3 therefore waits for
lane 1's slot at eight lanes and has a latency of 200 cycles.

A table write, register write or register read waits in the hub until no
evaluation is in flight. An evaluation is in flight from its dispatch until
its result is written into the FIFO.
This drain rule makes a configuration change apply to all later evaluations
and to no earlier one. Consecutive table writes do not wait for each other,
so a table load streams at one word per cycle. A table write and a
``SWITCHOVER`` write are broadcast on all links in the same cycle. The
dispatcher sends at most one packet per cycle, and a broadcast counts as one.

All lanes have the same latency and all links have the same number of
register stages, so results reach the collector in dispatch order and at most
one per cycle. The collector takes the one valid capture station without
arbitration, in two levels. It merges the stations of the north row (lanes 0
to 3) into one word, and those of the south row (lanes 4 to 7) with a
register read's response into another, and then merges the two rows into the
FIFO's write data. The north row's stations stand half the hub column away
from the FIFO, so one merged word crosses the column in place of four.

A lane sends its 588-bit result to its capture station in two beats of 294
bits, over a 295-bit result link (``res_valid`` and ``res_data[293:0]``). The
lane's output register holds the low half (result bits 293:0) for two cycles
and then the high half (bits 587:294) until the lane's next result, at least
32 cycles later. The high half waits in a 294-bit staging register that loads
together with the output register, so the link comes straight from flops.
With the result in the lane's output register from cycle t on, the registers
change at the edge that starts each cycle as follows:

=====  ===========================================  ===========================
Edge   Lane                                         Capture station
=====  ===========================================  ===========================
t      ``res_valid`` 1, output register holds the
       low half, staging register the high half
t + 1  ``res_valid`` 0, second-beat flag 1          ``seen`` 1
t + 2  Output register takes the high half          Low half loaded (enabled by
                                                    ``seen``), ``second`` 1
t + 3                                               High half loaded (enabled
                                                    by ``second``), ``valid`` 1
                                                    with the 588-bit word
=====  ===========================================  ===========================

The valid reaches the hub at the end of the longest link, too late to enable
a clock gate for 294 loads in the same cycle, so each half is loaded one
cycle after it first arrives. The station asserts that the link still carries
each half when it loads it, and the lane asserts that a result never starts
before both beats of the previous one have left. Every register in the table
freezes with ``hold`` (the lane's ``hold_l``, the station's ``hold_d``), so
lane and station stay in step. The station gives the collector a valid and
the whole 588-bit word, as with a one-beat link.

Lane
====

=====================  =====================================================
Unit                   Function
=====================  =====================================================
Input stage            Lane input register, decode of evaluations, table
                       writes and ``SWITCHOVER`` writes, ``hold`` and
                       ``rst_n`` registers
Range select           Special values, branch, grid index, step, step
                       multipliers and the reciprocal square root seed,
                       5 register stages
Table                  16 SRAMs, read as an eight-order window and one
                       exponential word
FMA                    One FP64 FMA with 5 register stages, one operation
                       per cycle
Scheduler              Static modulo schedule with an initiation interval of
                       32 cycles and six contexts, one for each evaluation
                       in flight
Result register        The assembled 588-bit result in an output register
                       and a staging register, sent to the hub in two beats
=====================  =====================================================

Special values
--------------

Range select first reads a zero or subnormal T of either sign as +0. An
evaluation is then invalid if M is above 8, or T is NaN, or T is negative
(-Inf included). An invalid evaluation returns count 15 and all nine orders
as the quiet NaN 0x7FF8000000000000. T = +Inf returns count M + 1 and all
orders zero. An evaluation, invalid or not, occupies its lane slot and
leaves after the same latency.

Range select
------------

For a finite T that is +0 or a positive normal number, range select computes
the following. Its outputs, the SRAM addresses included, are valid 5 cycles
after the lane input register holds the evaluation.

* Branch. The asymptotic branch is taken if T >= ``SWITCHOVER`` (FP64
  compare), the Taylor branch otherwise.
* Grid index. If T < 39.9375, j = floor(8T + 1/2), which lies in 0 to 319, the
  step is y = j/8 - T (exact), and E is the table word exp(-j/8). At and above
  39.9375, y = +0 and E = +0, so exp(-T) is taken as zero. In the Taylor
  branch the window index is i = j, which is at most 192 because T < 24.
* Step multipliers, y_k = y/k for k = 1 to 8. y1 = y, y2, y4 and y8 are exact
  exponent shifts of y, y3 = mul(y, c3), y6 is y3 shifted by one, y5 = mul(y,
  c5) and y7 = mul(y, c7). These use small multipliers in range select, not
  the FMA.
* Seed s0 of 1/sqrt(T). With the biased exponent b and fraction f of T,
  e = b - 1023, n = floor(e/2), p = e - 2n and a = f[51:46]. A 128-entry
  table indexed by {p, a} gives q = min(255, RNE(256 (2/sqrt(2^p xm) - 1)))
  with xm = 1 + (a + 0.5)/64. The seed has biased exponent 1022 - n and
  fraction q << 44. The model generates the table, and ``bfu_rsqrt_seed``
  holds it as a case statement.

Arithmetic rules
----------------

Each operation is ``fma(a, b, c)`` = a b + c computed exactly and rounded
once to nearest even with an unbounded exponent. Subnormal inputs are read as
zero. A rounded result below 2^-1022 in magnitude becomes +0, and an exactly
zero result is +0. ``mul(a, b)`` is ``fma(a, b, +0)``. Multiplication by a
power of two (2T, s/2 and h = p/2 below) is an exact exponent shift outside
the FMA with the same flush rule. Negated operands (-t, -h, -v, -e) are
negated in the operand path, and a zero stays +0. NaN, infinity and overflow
never reach the FMA in a result that is used.

The constants are the nearest FP64 values of sqrt(pi)/2 (C), 1/3, 1/5 and 1/7
(c3, c5, c7) and 1/(2m - 1) for m = 2 to 8 (r_m). The odd integers 2m + 1 are
exact.

Taylor branch
-------------

The Taylor branch expands about the nearest grid point T_i = i/8 and uses
W_m = F_m(i/8), the window word of SRAM m at word i, for m = M to M + 7:

* F_M(T) = sum for k = 0 to 7 of W_(M+k) y^k/k!, by Horner steps with the
  step multipliers (ops 0 to 6).
* exp(-T) = E sum for k = 0 to 8 of y^k/k!, also by Horner steps (ops 7 to
  14).
* Downward recursion F_(m-1) = (2T F_m + exp(-T)) / (2m - 1) for m = 8 down
  to 1 (ops 15 to 29). Each step is one FMA for w = 2T F_m + e and, for m
  above 1, one multiply by r_m. A step with m above M is issued, but its
  result is discarded and the current value stays F_M.

Asymptotic branch
-----------------

The asymptotic branch computes s = 1/sqrt(T) by three Newton iterations from
the seed, then h = 1/(2T) = s^2/2 and

  F_0 = C s - exp(-T) h (1 - h),

which keeps two terms of the exponential correction because one term misses
the accuracy target (see SWITCHOVER and accuracy). It then recurses upward,
F_(m+1) = ((2m + 1) F_m - exp(-T)) h, which is stable for T above M + 1/2.
All eight steps are always issued, and orders above M are zeroed at the
output. A downward recursion from an asymptotic F_M would need the full
incomplete-gamma correction of F_M, about 44 operations at M = 8. Here exp(-T)
takes a single step, e = E (1 + y).

Operation list and modulo schedule
----------------------------------

Both branches have 30 operations, op 0 to op 29. Op k of an evaluation issues
in lane cycle S + OFFSET(k), counted from the cycle in which the evaluation is
in the lane input register, with S = 8 and

* OFFSET(k) = 6k for k = 0 to 15,
* OFFSET(k) = 6k + 1 for k = 16 to 29.

Lane cycles count only cycles without ``hold``. Op k uses FMA slot
OFFSET(k) mod 32 of the evaluation's 32-cycle frame. Evaluations in one lane
start a multiple of 32 lane cycles apart, so op k of every evaluation uses
the same slot, and the 30 slots are distinct. Slots 21 and 27 stay idle.
Evaluations therefore never meet on the FMA. The schedule is the same at every
order M from 0 to 8 and in both branches. Only the data differ.

Each operand reads its context entry, or the window, into a staging register
in the cycle before issue. Op 0 issues in cycle 8 because the asymptotic op 0
reads the exponential word E, which is written into its context entry at the
end of cycle 7. Three reads fall in the cycle of their write: op 0's read of
E in the asymptotic branch, op 16's read of the spare entry in the Taylor
branch, and op 16's read of F_1 through operand b in the asymptotic branch,
in the cycle in which op 15 writes it. Each takes the value being written. RTL assertions guard both, and
check that no other write (the capture of range select's outputs, the window
save) meets an entry in the cycle in which it is staged.

====  ======  =====  ====  ==================================  ===============================
Op k  Offset  Cycle  Slot  Taylor branch                       Asymptotic branch
====  ======  =====  ====  ==================================  ===============================
0     0       8      0     a = fma(W[M+7], y7, W[M+6])         e = fma(E, y, E)
1     6       14     6     a = fma(a, y6, W[M+5])              t = mul(T, s0)
2     12      20     12    a = fma(a, y5, W[M+4])              r = fma(-t, s0, 1)
3     18      26     18    a = fma(a, y4, W[M+3])              s = fma(s0/2, r, s0)
4     24      32     24    a = fma(a, y3, W[M+2])              t = mul(T, s)
5     30      38     30    a = fma(a, y2, W[M+1])              r = fma(-t, s, 1)
6     36      44     4     F_M = fma(a, y1, W[M])              s = fma(s/2, r, s)
7     42      50     10    g = fma(E, y8, E)                   t = mul(T, s)
8     48      56     16    g = fma(g, y7, E)                   r = fma(-t, s, 1)
9     54      62     22    g = fma(g, y6, E)                   s = fma(s/2, r, s)
10    60      68     28    g = fma(g, y5, E)                   p = mul(s, s), h = p/2
11    66      74     2     g = fma(g, y4, E)                   u = fma(-h, h, h)
12    72      80     8     g = fma(g, y3, E)                   v = mul(e, u)
13    78      86     14    g = fma(g, y2, E)                   F_0 = fma(C, s, -v)
14    84      92     20    e = fma(g, y1, E)                   w = fma(1, F_0, -e)
15    90      98     26    w = fma(2T, F_M, e), m = 8          F_1 = mul(w, h)
16    97      105    1     x = mul(w, r_8)                     w = fma(3, F_1, -e)
17    103     111    7     w = fma(2T, x, e), m = 7            F_2 = mul(w, h)
18    109     117    13    x = mul(w, r_7)                     w = fma(5, F_2, -e)
19    115     123    19    w = fma(2T, x, e), m = 6            F_3 = mul(w, h)
20    121     129    25    x = mul(w, r_6)                     w = fma(7, F_3, -e)
21    127     135    31    w = fma(2T, x, e), m = 5            F_4 = mul(w, h)
22    133     141    5     x = mul(w, r_5)                     w = fma(9, F_4, -e)
23    139     147    11    w = fma(2T, x, e), m = 4            F_5 = mul(w, h)
24    145     153    17    x = mul(w, r_4)                     w = fma(11, F_5, -e)
25    151     159    23    w = fma(2T, x, e), m = 3            F_6 = mul(w, h)
26    157     165    29    x = mul(w, r_3)                     w = fma(13, F_6, -e)
27    163     171    3     w = fma(2T, x, e), m = 2            F_7 = mul(w, h)
28    169     177    9     x = mul(w, r_2)                     w = fma(15, F_7, -e)
29    175     183    15    F_0 = fma(2T, x, e), m = 1          F_8 = mul(w, h)
====  ======  =====  ====  ==================================  ===============================

In the Taylor branch x is the running order. The multiply of step m gives
F_(m-1) when m <= M, and for m above M the result is discarded and x stays
F_M. In the asymptotic branch the seed s0 is replaced by s after op 3.

FMA depth and spacing
---------------------

``bfu_fma`` has 5 register stages. Its operand registers load at the end of
the issue cycle t, and ``result`` holds the answer during cycle t + 6, where a
dependent op issued in that cycle reads it directly. Dependent ops are
therefore at least 6 cycles apart, and every op of the schedule depends only
on earlier ops.

The FMA and range select have 5 stages each. The lane's first placement
missed 900 ps by about 150 ps in the FMA's first stage and in range select's
constant multipliers (run 1, runs/lane_first_placement.rst). The first routed
lane missed by 98 ps in the multipliers' add and round, by 85 ps in the
operand selection and by 77 ps in the FMA's leading-zero count (run 2,
runs/lane_first_route.rst). Each constant multiplier now reduces its partial
products to three rows in one stage, adds them in the next and rounds in the
third. The staging register takes the entry selection out of the issue cycle,
and the leading-zero count is a tree.

A spacing of 6 alone would repeat the slots after 16 ops, because 6 and 32
share a factor (16 x 6 = 3 x 32). Ops 16 to 29 therefore issue one cycle later,
on the odd slots. Op 16 issues 7 cycles after op 15, when op 15's result has
left the FMA output. In the Taylor branch op 15's result w is written to a
spare context entry and op 16 reads it from there. In the asymptotic branch
op 15 gives F_1, which is kept in its output entry and read from there. The
schedule thus needs no idle slot to keep a result.

Latency and contexts
--------------------

The last op issues in cycle 183 and its result is ready in cycle 189. The
result register holds the assembled result in cycle 191, so the lane latency
is L = 191 lane cycles from the input register to the output register. The
lane keeps ceil(191/32) = 6 contexts. A context retires at cycle 190 and is
allocated again at cycle 192, when the evaluation six frames later starts.

Each context holds ten 64-bit entries, and most of them are reused as the
evaluation goes on. T is later replaced by F_0, the steps (y1, y3, y5, y7)
and the seed by the outputs, and E by e. The asymptotic branch keeps p in the
entry of F_8 until op 29 writes F_8.

The 512-bit window register is shared by all contexts. The SRAMs are read
at the end of cycle 5 and the window register loads at the end of cycle 6, so
it holds an evaluation's words from cycle 7 to cycle 38. The next evaluation
loads its own words at the end of cycle 38. Ops 0 to 5 (cycles 8 to 38) stage
their words from the window directly. Op 6 issues in cycle 44, so the word of
order M, which only op 6 reads, is copied into the context's spare entry in
cycle 7.

Each lane asserts that two evaluation starts are a multiple of 32 lane cycles
apart.

Tables
======

SRAM m (m = 0 to 15) holds RN(F_m(i/8)) at word i for i = 0 to 192. These 193
grid points cover T from 0 to 24 inclusive, so the nearest grid point of any
T below 24 is in the table. The exponential word RN(exp(-j/8)) for j = 0 to
319 is held in SRAM (j mod 16) at word 193 + (j div 16), which uses words 193
to 212. No other word is read, and the model's table image writes zero there.

The Taylor branch reads the window, SRAMs M to M + 7 at word i (512 bits), and
one cycle later the exponential word. The asymptotic branch reads only the
exponential word, when j exists. The read takes 218 ps in the kit's Liberty
model, which is typical-only, so timing figures through an SRAM are
estimate.

Each SRAM's clock passes a separate clock gate, enabled only in a cycle with a
read or a write and no ``hold``. A held or idle lane gives the macro no edge,
so the last read data stay on its pins.

Simulation model of the SRAM
----------------------------

RTL and netlist simulation use the project's own model of ``fakeram_256x64``
(``tb/fakeram_256x64.sv``), which is named in the sign-off configuration. It
has a plain write. The kit's model ORs a write into the old word and starts
every word at X. Loading F_0(0) = 1.0 would then leave 54 bits unknown, and
rewriting 0.5 over 1.0 would read back 1.0, so no table load would ever read
back. The kit's model also drives its read data to X on an edge without a
read, which the SRAM clock gate avoids.

SWITCHOVER and accuracy
=======================

``SWITCHOVER`` resets to 24.0, where the table ends. A write is clamped to
the range from SWITCH_MIN = 23.0 (0x4037000000000000) to 24.0, in which the
model shows that both branches meet the accuracy target. A NaN write is
ignored. Each lane keeps a copy, which the hub writes by broadcast.

Taking exp(-T) as zero at and above T = 39.9375 (j = 320 or more) costs at
most 7e-20 in any order. The model gives 6.2e-20 at order 4 and 6.92e-20 at
order 8.

The model's error sweep (``model/error_sweep.py``, about 57 s) runs 21,923
Taylor arguments at each of the 9 orders and 23,312 asymptotic arguments from
T = 20 up to the largest finite double. It compares the bit-accurate lane
algorithm with the exact function. The worst absolute errors are the
following:

==================================  ========  ==============================
Branch, range of T                  Error     Worst case
==================================  ========  ==============================
Taylor, below 24                    3.75e-16  T = 5.3125 - 2 ulp, M = 4,
                                              order 0
Asymptotic, from 23                 6.84e-15  T = 23.0625 - 1 ulp, order 0
Asymptotic, from 24                 2.37e-15
Asymptotic, from 40                 3.5e-17
Asymptotic, from 22.75              8.96e-15
Asymptotic with one correction      1.55e-14  Misses the target
term, 24 to 30
Bound                               1e-14
==================================  ========  ==============================

The lowest switchover on a grid of quarter steps that meets 1e-14 is 22.75.
SWITCH_MIN is set a quarter step higher, at 23.0, to keep a margin.

Reset
=====

``rst_n`` is synchronous and active low. The unit has one clock and one reset,
so ``rst_n`` resets the whole unit while ``clk`` runs. The hub registers
``rst_n`` and sends the registered copy on each link, and each lane
registers it again. Scan flops have no asynchronous reset, so a flop clears
only on a clock edge. Each clock gate's enable is therefore (own enable or
reset) and not ``hold``, and ``hold`` itself resets to 0.

A reset clears all evaluations in flight (their results are never
delivered), the result beats on the links, the input stage, the result FIFO,
``hold``, the frame counter, ``SWITCHOVER`` (in the hub and all lanes),
``LANE_ENABLE`` and ``RESULT_COUNT``. It does not clear the SRAM tables.

``arg_ready`` is the input stage's ready register gated by ``open``
(``rst_n``, ``rst_q`` and ``rst_d`` all high), so it falls in the first cycle
with ``rst_n`` low, and no packet is taken on the edge that ends it. Its
source keeps the packet and offers it again after the reset. ``res_valid``
comes from a register and falls in the next cycle, so a result on
``res_data`` in the first cycle with ``rst_n`` low can still be taken, and it
is valid. Both rise 3 cycles after ``rst_n`` returns high, when every lane is
out of reset.

The minimum reset length is 4 cycles of ``clk`` with ``rst_n`` low. The hub
needs two of them and the lane two more. The hub registers ``rst_n``
(``rst_q``) and the lane registers it again (``rst_l``). The lane registers
``hold`` as ``hold`` and ``rst_n`` (``hold_l``), so ``hold_l`` is low from
the lane's first reset cycle and every gated register group clears in its
second. The lane's FMA pipeline holds no control state.

Hold and result FIFO
====================

The lanes cannot stall locally. When the FIFO nears full, the hub raises
``hold`` from a register (``hold_q``) and sends it on each link. Each lane
registers it again (``hold_l``) and fans it out to its clock gates from that
register, because one cycle is too short to cross three lanes and reach some
200 clock gates. The hub's dispatcher, frame counter and
stations use a copy delayed by one register (``hold_d``), so the lanes, the
stations and the dispatcher freeze in the same cycle and keep their state
through clock gating. A result whose beats are on a link when ``hold``
rises is therefore captured whole after it falls. The input stage is not
frozen. It goes on accepting packets into its register and spare entry, and
only the dispatcher's taking from it stops.

The FIFO has 8 entries, and its level counts the result on ``res_data``.
``hold_q`` is high in the cycle after one in which the FIFO holds 5 or more
results, with 3 free, and ``hold_d`` one cycle after ``hold_q``. At most two
results can arrive after that level is reached, one while ``hold_q`` loads and
one while ``hold_d`` follows, so one entry is spare. A credit scheme was not
used because its FIFO would have to cover the round trip of 3 + 191 + 4 = 198
cycles, about 50 entries of 588 bits at one result every 4 cycles (eight lanes
of six contexts keep 48 evaluations in flight). The hub asserts that the FIFO
never overflows and that at most one capture station is valid in any cycle.

Clocking
========

``clk`` enters the top at the northeast corner, where the cluster's clock
spine ends. The top's trunk runs down the east strip and west along the
middle channel on ten SLVT INVx13 stages at most 150 um apart, one of them at
each lane column, and ends at the hub's root (a BUFx16f) on the east edge of
the hub column. Inverters take half a buffer's delay a stage: a BUFx24 stage
spent about 22 ps of its 37 ps inside the cell at SS. Each tap and the root
take the polarity of their node, so that every sink sees the rising edge of
``clk``. The trunk is routed three tracks wide on M6 and M7. Each column taps
the clock pins of its two lanes, which face the channel in both rows, through
a BUFx12f behind a chain of BUFx4 cells that makes the lanes as late as the
hub's tree.

Below the root the tree builder makes the hub's tree from SLVT buffers. Every
clock gate stands at the centre of its registers: a gate with more than 150
registers, or with registers more than 70 um apart in height, is copied, one
copy at the centre of each block of its registers, and a gate that stays whole
moves to its registers too. Every gate is the kit's SLVT ICGx4, which has the
clock pin load of ICGx1 and half its delay into a tree. Each gated branch of
the hub's tree gets a delay chain up to the latest branch, because the tree
builder leaves gated branches unbalanced. The chains of the capture
stations of column 0 (links 0 and 4) aim 30 ps earlier at SS
(``capture_advance`` in ``flow/top/settings.tcl``), because their lanes'
results reach them over a short wire and missed hold at the common arrival.
The trunk, taps, root and lane chains are held in place once the tree is
built.

The tree stage sizes the chains on placement estimates. After detailed
routing, the route repair stage measures the arrivals on extracted wires. It
shortens each hub branch chain whose branch routing made later than the
latest branch without a chain, by the stages that it is late by, rounded up.
It then lengthens or shortens each column's chain until the column's latest
lane register, read from the lane view's late table at the pin's slew, comes
10 ps before the hub's latest register. The 10 ps cover the difference
between the flow's extraction and the sign-off's parasitics at the lane pins
(9.4 ps in run 46).

The 650 ps insertion limit is split into segments as below, with the skew
held under 120 ps. The placed figures are the tree stage's estimates, and the
routed figures come from the project's clock latency check on the sign-off's
netlists and parasitics of both levels (run 48 layout, SS, func mode, late
arrivals), with the trunk and lane pin arrivals from a flat session on the
same files (``runs/top_clock_insertion.rst``).

=================================================  ======  =============  ===============
Segment                                            Budget  Placed         Routed
=================================================  ======  =============  ===============
Trunk, corner port to hub root                     340 ps  272.8 ps       336.7 ps
Hub tree, root to hub registers                    300 ps  204 to 281 ps  222.5 to 287.6 ps
Hub registers, corner port                         640 ps  477 to 553 ps  559.2 to 624.3 ps
Trunk and chain, corner port to lane clock pin     400 ps  290 to 292 ps  364.1 to 382.4 ps
Lane tree, lane clock pin to flop or SRAM pin      240 ps  182 to 232 ps  197.3 to 236.7 ps
Lane registers, corner port                        640 ps  472 to 524 ps  561.4 to 619.1 ps
Insertion delay, corner port to any flop or SRAM   650 ps  553 ps         624.3 ps
Skew across both levels                            120 ps  81 ps          65.1 ps
=================================================  ======  =============  ===============

The budgets keep 10 ps in reserve below the limit. The placed lane tree is the
view's early earliest to late latest register, and the routed one is the late
arrival of every lane register. Extraction adds about 60 ps to the trunk's
placed estimate and about 70 ps to the hub's registers. The earlier attempts
ended at 870.6 ps (run 28) and 810.5 ps (run 38 layout, a BUFx24 trunk); on
that layout the hub's tree took 335 to 431 ps below its root, because gates
stood up to 200 um from their registers and the chains that placement sized
came out later than the branches they were aimed at.

Clock gates must be closed in every cycle in which their unit is frozen. A
lane is frozen in every cycle that follows one with ``hold`` and ``rst_n``
both high at its pins (``hold_l`` high). The hub's dispatcher, dispatch
stations, capture stations and registers are frozen in every cycle with the
delayed ``hold`` copy high. The hub's input stage and result FIFO are never
frozen. The gates below must also be closed as the table gives.

===============================================  ===============================================
Gate                                             Closed, outside reset, in every cycle
===============================================  ===============================================
Range select (``u_select_gate``)                 with ``hold_l`` high only, since it is open in
                                                 every other lane cycle
Context status (``u_status_gate`` of context n)  other than the context's capture cycle (cycle 5
                                                 of its evaluation)
SRAM m (``u_table.g_sram[m].u_gate``)            without a window read of SRAM m (cycle 5,
                                                 M <= m <= M + 7), an exponential read of it
                                                 (cycle 6) or a table write to it
Dispatch station valid (``u_valid_gate``)        in which the station neither loads a packet nor
                                                 clears the valid bit of the packet it loaded
===============================================  ===============================================

The SRAM rule is functional. An edge in a frozen or idle cycle makes the macro
read again and replaces the data on its pins, which the window register or
context entry 9 then loads after the hold. The other rules save power, and a
gate that opens against them reloads what its registers already hold. The
testbench's gate checker holds every gate to these rules in functional
operation, where ``scan_en`` is low.

The insertion limit matches the neighbours' clock. Each SRAM's clock pin hangs
on the register tree behind its clock gate, with no separate macro tree.
Clock gates are ``bfu_clock_gate`` around the kit's ICG cell, with its test
enable on ``scan_en``. Each register group of a lane is gated by its own
enable and by ``hold``.

The sign-off command counts only the top's own registers in its insertion
delay and skew, so a script of the project measures both across the levels.

Scan
====

Every flop is a scan flop. The hub has eight chains and each lane four, each
on a separate pair of top ports, ``4*LANES + 8`` = 40 chains in all. Chains 0 to
7 are the hub's, and chain 8 + 4k + c is chain c of lane k. Scan shifts at
200 MHz in mode ``shift``.

The chains are stitched by the flow after global placement. It cuts each
level into one strip for each chain with an equal share of the level's flops,
walks each strip, and keeps the flops of one clock gate together (see Release
2.0). In the RTL the hub's ``scan_out[7:0]`` and the lanes' ``scan_out`` are
tied to 0. The spare flops stand outside every chain. In the current build
(``build/bfu/scan_chains.txt`` and ``build/bfu_lane/scan_chains.txt``) each
hub chain has 1,296 flops and the lane chains 2,339 and 2,340. The lane
chains are the longest, so one load takes 11.7 us.

Scan shift opens every clock gate through its test enable, the SRAMs' gates
included, while the SRAM controls come from shifting flops. To keep the tables
through a shift, each SRAM wrapper blocks the chip enable and the write enable
while ``scan_en`` is high. A capture cycle runs with ``scan_en`` low from the
shifted state, so it can write the tables. After a scan test with capture
cycles you must reset the unit and load the tables again.

Floorplan
=========

The outline is 813.132 x 369.090 um, 2.20:1, wide east-west (runs 36 to 43). The
hub column is on the west. The lanes
stand in two rows of four. The north row is placed R0 and the south row MX,
so that each lane's south edge faces the middle channel. Plain channels
between lanes, and between the hub and the first column, are 9.234 um wide
(see Sizes). An
east strip of 10.8 um holds the tie cells of the column-3 lanes' unused
east-edge inputs.

Lane k is in row k div 4 (row 0 north) and column k mod 4 (column 0 next to
the hub).

=====================  ====================================================
Edge or layer          Use
=====================  ====================================================
Top west edge          Argument port in the north half, result port in the
                       south half, in the bit order of the
                       *Boys function unit integration notes*
Top south edge         Scan ports
Top northeast corner   ``clk``
Lane west edge         Own link and feedthrough slots 0 to 2 (``ftw_``)
Lane east edge         Feedthrough slots 0 to 2 (``fte_``)
Lane south edge        ``clk`` and scan pins
Lane routing           M1 to M6, supply pins on M6
Top routing            Signals up to M7, power grid on M7 to M9
=====================  ====================================================

Inside a lane, the 16 SRAMs stand in two rows of eight along the north and
south edges. Each row is four pairs placed MY then R0, so that the pin edges
of each pair face a shared vertical channel that opens onto the central logic
band. The FMA and the contexts are placed in the band.

The M6 tracks of the lane and of the top are at a 20 nm offset in their
64 nm pitch, not at the kit's 16 nm, with M4 at 12 nm in 48 nm. Only then can
the mirrored south-row lanes' M4 and M6 pins both fall on the top's tracks.
The north-row lane origins are multiples of 192 nm, and a south-row lane's
origin plus the lane height is 168 nm past a multiple of 192 nm.

The top's rows keep 0.216 um from a lane's east and west edges and 0.6 um
from its north and south edges, so that no rail or rail via meets a lane's
obstructions or the access to its pins. The M7 straps of the top's grid take
the offset that keeps them farthest from every lane edge (0.916 um from a
strap's edge in run 23). The hub is placed at a density of 0.30 over its
whole column. After global placement every dispatch and capture register is
moved beside the lane pin at its end of the link, on the column's east edge.

Spare cells
-----------

Both levels hold groups of spare cells, so that a late fix can be made in the
metal layers alone. Every group holds the same 19 cells, all LVT so that a fix
built from them alone can meet the clock. The base flow places the groups
(``flow/spare/place.tcl``) at detailed placement, after the scan chains are
stitched and before the clock tree.

==================  =====  ==============================================
Cell                Count  Use
==================  =====  ==============================================
``INVx2``           2      Inversion, small repeater
``BUFx4``           2      Repeater for a net with many loads
``NAND2x1``         2      Two-input logic
``NOR2x1``          2      Two-input logic
``AOI21x1``         1      AND-OR in one stage
``OAI21x1``         1      OR-AND in one stage
``AND2x2``          1      Two-input logic with drive
``OR2x2``           1      Two-input logic with drive
``SDFHx1``          2      Scan flop for a new state bit
``TIELOx1``         4      Ties every spare input low, 8 loads each
``TIEHIx1``         1      Constant 1 for a fix, output open
==================  =====  ==============================================

Every spare input is tied low, the flops' clock, data, scan enable and scan
input included, every output is left open, and the cells are marked
don't-touch. The spare flops therefore stay off the clock tree and outside
the scan chains until a fix uses them. Spare cells are named
``spare_gNN_CELL_I`` (group NN, cell I of its kind), so that you can find
them by query.

The groups are placed by rule, not by hand. The extent of a level's
registers is cut into equal tiles of at most 45 um a side, and each tile
that holds registers gets one group. A register counts as control when its
RTL vector is at most 16 bits wide. A group sits at the mean place of its
tile's control registers when the tile holds at least four of them, and at
the mean of all its registers otherwise. Groups therefore gather at the
scheduler, the input and result control and the table control in the lane,
and at the register block, the dispatch and the result FIFO's control in the
hub, rather than over the wide data words. Detailed placement then puts
each cell on the nearest free sites beside the placed cells. The detailed
placement step gives the figures of the current build (groups, spare cells,
their distance from the anchor and the farthest register from a group) in
its log, ``logs/3_3_detail_place.log`` of the level's build folder, and
lists the groups in ``reports/spare_groups.txt`` there.

Bus plan
--------

M7 is vertical, so the far lanes' east-west buses cannot pass over the near
lanes. They cross through the lanes. Each lane has three feedthrough slots,
each carrying one other lane's 376-bit link. Slot s of the lane in column c
carries the link of the lane in column c + 1 + s of the same row. A slot
enters on the west edge one band above where it leaves on the east edge, so
the east-edge pins of slot s line up with the west-edge pins of the next
lane's slot s - 1 (slot -1 is the own link). The floorplan spreads the pins
of each band evenly over its M4 and M6 tracks, and the router keeps the
feedthrough wires on M4 to M6.

A feedthrough is a buffered wire with no register and two ``BUFx12f`` cells
for each wire and lane, one beside the input pin and one halfway along the
wire. One crossing is budgeted at 180 ps at the top. With a single buffer it
measured 174 ps after routing, but left 0.43 ns of slew at the lane's edge
(run 2). With the second buffer it measures 176 ps with 121 ps of slew
(run 10). Half of the 24 slots are unused in this array. An unused slot is
still joined to its neighbours, and only the inputs at the ends of each row
are tied to 0 at the top: the west edge's last band in columns 1 to 3 and the
east edge of column 3.

==============================================  =============================
Bus                                             Bits
==============================================  =============================
Argument direction of one link                  81 (``rst_n``, ``hold``,
                                                ``arg_valid``, 78 data)
Result direction of one link                    295 (``res_valid``, 294 data
                                                in two beats)
One link                                        376
Feedthrough wires in one lane (3 slots)         1,128
Pins on a lane's west edge (4 links)            1,504
Link bits entering the hub (8 links)            3,008, 1,504 for each row
==============================================  =============================

The result link was first 589 bits wide (``res_valid`` and the whole result),
which made a link 670 bits, 2,010 feedthrough wires and 2,680 west-edge pins
in each lane, and 5,360 link bits at the hub. That did not fit the lane at
62% (below).

East-west tracks
----------------

All four links cross a north-south cut near the lane's west edge: 1,504
wires with the two-beat link, 2,680 with the one-beat link. Over the two
SRAM rows only M6 can carry them, since the macros block M1 to M4 and M5 is
vertical. In the band they can use M4 (48 nm pitch) and M6 (64 nm). M2
(36 nm) is not counted for them. Its tracks (7.5 in each 0.27 um row, one of
them under the rail) serve the cells' pin access and local nets, the router
keeps the feedthroughs off it, and per micron it has about four times the
resistance of M6.

The lane's grid has an M6 strap 0.288 um wide every 2.7 um, VDD and VSS in
turn (5.4 um pitch for each net), over the band and the SRAM rows alike.
Each strap takes 0.464 um of M6 (the strap, the 0.072 um wide-metal spacing
on both sides and one wire width), 7.25 tracks, so the straps take 17% of
M6. The M1 and M2 rails take none of M4 and M6.

The floorplan spreads the pins evenly over the lane's height, so each region
carries the wires in proportion to its height, and the wires that do not fit
over the SRAM rows move into the band. The figures below are for a core
height H of 172.3 um, which the floorplan then set to 175.770 um (run 30),
so every region has slightly more tracks than counted here. The SRAM rows
take 84.0 um and the band H - 84.0 = 88.3 um. The
tracks of a region are its height over the pitch. The power column takes
7.25 M6 tracks for each strap, one every 2.7 um, and one M2 track for each
rail. Only the band's rows change with H. The 1.08 um die margins and the
side margins beside the SRAM rows, where M4 is free, are left out.

=========================  ======  =====  =========  ============  ============
Region and layer           Tracks  Power  Available  One-beat,     Two-beat,
                                                     2,680 wires   1,504 wires
=========================  ======  =====  =========  ============  ============
SRAM rows (84.0 um), M6    1,312   226    1,086      1,307 (120%)  733 (67%)
Band (88.3 um), M6         1,379   237    1,142
Band, M4                   1,839          1,839
Band, M4 and M6                           2,981      1,594 (53%)   771 (26%)
Band, M2                   2,452   327    0
Lane                                      4,067      2,680 (66%)   1,504 (37%)
=========================  ======  =====  =========  ============  ============

With the one-beat link the SRAM rows' share is 1,307 wires for 1,086 tracks,
so 221 wires move into the band, which then carries 2,680 - 1,086 = 1,594.
The same count explains both routes of run 2, whose lane had a core height of
156.870 um at 62% and 185.760 um at 55%:

===========================  ==========  ===================================
Core height                  Band share  Global route
===========================  ==========  ===================================
156.870 um, 62%, one-beat    65%         21,302 edges over (run 2)
185.760 um, 55%, one-beat    46%         261 edges over, no marker after
                                         detailed routing (run 2)
172.3 um, 62%, one-beat      53%
172.3 um, 62%, two-beat      26%
===========================  ==========  ===================================

The router keeps 10% of each layer in reserve, so the derived 65% is 72% of
its capacity, between the 69% of M4 and the 74% of M6 that run 2 measured for
the feedthroughs in the band. The band's logic therefore needs about half of
its M4 and M6 at 55%, and more at 62%, where its cells stand closer. The
one-beat link cannot start at 62%. Three ways out were weighed.

* Two-beat result link. A link shrinks from 670 to 376 bits, the cut from
  2,680 to 1,504 wires, and the feedthrough buffers from 4,020 to 2,256 in
  each lane. The band gives the links 26% of its M4 and M6, and the M6 over
  the SRAM rows, where no logic competes, is 67% used. The cost is one cycle
  of result latency (198 instead of 197), a 294-bit staging register and a
  beat flag in each lane and one more flag in each capture station, and a
  hold race on the near lanes' result wires (see Timing budget).
* Narrower SRAM pair channels. At the same area, each micron taken from the
  four channels makes the core 4 um narrower and about 4.1 um taller, and the
  band gains about 85 M4 and 53 M6 tracks. To bring the one-beat link down to
  the 46% at which the 55% lane routed, the band needs about 485 more
  tracks, so each channel would narrow from 7 um to about 3.7 um, while it
  carries the 278 signal pins of its SRAM pair. The lane would be about 161 x 189 um and the
  top about 750 x 390 um, 1.9:1.
* Far lanes' traffic in the middle channel. Without slot 2 in the master,
  each row's column-3 link runs west in the middle channel with its
  repeaters there, and the lane's cut falls to 2,010 wires (35% of the band).
  Even at the 12 um limit the channel has about 437 east-west tracks on M4
  and M6 (250 and 187), shared by both rows and by the clock trunk. The two
  column-3 links need 1,340 tracks, a channel about 37 um wide, and about
  21 um even with two-beat links.

The two-beat result link is chosen, because it alone fits with margin at
62%, keeps the outline near 2.2:1 and keeps every channel within 12 um.

Sizes
-----

The lane's core width is set by a row of eight SRAMs, the four pair channels
and the margins at each side, and its height by the utilization. The lane of
run 20 had 8 um channels and margins. The 62% lane has 7 um channels and
5 um margins, so its core is 8 x (16.72 + 0.054) + 4 x 7 + 2 x 5 = 172.206 um
wide, where each SRAM is given one 0.054 um site of slack. The
16 SRAMs take 16 x 16.72 um x 42.00 um = 11,236 um^2, and the two SRAM rows
take 84 um of the core height.

The lane starts at the required 62% utilization: 7,504.8 um^2 of cells and
11,235.8 um^2 of SRAMs in a core of 172.206 x 175.770 um, 61.9% (run 30). With the one-beat link the lane
started at 55%, because at 62% global routing overflowed on 21,302 edges
(run 2). At 55% the global route left 261 edges over, and detailed routing
ended with no marker.

==================  ======================  ======================
Lane outline        Core                    Die
==================  ======================  ======================
62%, run 2          182.196 x 156.870 um    184.356 x 159.030 um
55%, run 8          182.196 x 185.760 um    184.356 x 187.920 um
55%, run 20         182.196 x 191.700 um    184.356 x 193.860 um
62%, run 30         172.206 x 175.770 um    174.366 x 177.930 um
==================  ======================  ======================

The lane of run 20 holds the second feedthrough buffer of each wire, 2,010
more ``BUFx12f`` cells, which made it 5.94 um taller at the same utilization.

The top's width is 1.08 + 48.006 + 4 x (10.8 + W) + 10.8 + 1.08 um for a lane
die width W, and its height twice the lane's die height, the 10.968 um middle
channel, row rounding and 1.08 um die margins. With the lane of run 20 it was
841.590 x 401.220 um, 2.10:1 (run 23). With the 62% lane it was 799.740 x
369.090 um, 2.17:1 and 295,180 um^2 (run 31), and with the hub column at 16%
fence utilization it is 813.132 x 369.090 um, 2.20:1 and 300,119 um^2 (runs
36 to 43). The lane columns stand 183.6 um
apart, 34 half-pitches of the top's M7 straps, so every lane edge has the
same phase against the straps and the grid keeps 1.626 um from all of them.
The channels between columns are then 9.234 um wide. The hub column is
65.772 um wide at 16% fence utilization. At 45% it was narrower, and the top's global route
overflowed; at 20% (52.380 um) the two-beat links overflowed 1,208 edges along its east edge (run 31).

The plan estimated about 38,000 cells for each lane and 30,000 at the top,
about 334,000 for the unit. The design is larger. No function was added or
left out to meet the estimate, and ``LANES`` stays 8. The estimate left out
the feedthrough buffers, and the lane has six contexts and a five-stage FMA
where the plan expected four of each. The unit's cells are counted three
ways, with the 128 SRAMs apart:

=================  =======  =========  =======  ==========================
Count              Lane     Top's own  Unit     Source
=================  =======  =========  =======  ==========================
Synthesized cells  45,798   18,373     384,757  Synthesized netlists of
                                                runs 37 and 49
Logic cells        43,479   18,363     366,195  The same, without buffers
                                                and tie cells
Placed cells       55,904   32,267     479,499  Layouts of runs 37 and 49,
                                                taps, fill and decaps left
                                                out
=================  =======  =========  =======  ==========================

The synthesized counts are the sign-off's ``synth_cells`` of runs 37 and 49.
A synthesized lane holds 2,317 buffers (2,256 of them feedthrough buffers)
and 2 tie cells, and the top 8 buffers and 2 tie cells, which the logic
cells leave out. The placed counts are those of ``check-slvt`` on the same
layouts.

The tables below count the synthesized netlists by the first level of each
cell's instance path (the level below ``u_hub`` at the top), with SRAMs
apart. ``u_scheduler`` is counted without its FMA. A cell with a generated
name carries no path, so it is counted with the unit of the cells that it
feeds. The collector, which has no register of its own, is therefore counted
with the result FIFO. ``scripts/cell_breakdown.py`` generates the tables from
the synthesized netlists of both levels (``build/bfu_lane/synth.v`` and
``build/bfu/synth.v``), here of release 1.0 as ``make views`` builds it at
commit 21136f6, with the counts of runs 37 and 49::

    python3 scripts/cell_breakdown.py --lane build/bfu_lane/synth.v --top build/bfu/synth.v

=====================  =========  ==================
Lane unit              Registers  Cells
=====================  =========  ==================
``u_scheduler``        4,454      17,423
``u_scheduler.u_fma``  1,155      10,855
``u_range_select``     2,452      10,270
``u_result``           590        3,235
``u_feedthrough``      0          2,256
``u_table``            563        1,537 and 16 SRAMs
``u_input``            145        221
``u_select_gate``      0          1
Total                  9,359      45,798
=====================  =========  ==================

=============================  =========  ======
Hub unit                       Registers  Cells
=============================  =========  ======
``u_result_fifo``              4,714      11,426
``g_link.u_capture_station``   4,728      4,842
``g_link.u_dispatch_station``  632        1,443
``u_input``                    159        331
``u_registers``                72         206
``u_dispatch``                 13         88
``u_control``                  18         37
Total                          10,336     18,373
=============================  =========  ======

============  ======  =========  =================
Level         Cells   Instances  Cells in the unit
============  ======  =========  =================
``bfu_lane``  45,798  8          366,384
``bfu`` own   18,373  1          18,373
Unit                             384,757
============  ======  =========  =================

Each lane holds 2,256 feedthrough buffers, two for each of its 1,128
feedthrough wires, 18,048 in the unit. The two-beat link took 1,764 of them
out of each lane (4,020 with the one-beat link of commit 281427f), and gave
``u_result`` a 294-bit staging register beside an output register of 294
bits instead of 588. The synthesized netlists have buffers at ports only on
``scan_out`` (4 in each lane, 8 at the top), which the RTL ties to 0 until
the flow stitches the chains. The port buffers proper are added in
placement, 82 ``BUFx4f`` cells on a lane's ports and 81 on the top's input
ports. Placement and repair add 10,106 cells to each lane (run 37) and
13,894 to the top's own (run 49), mostly buffers of timing, slew and hold
repair and of the clock trees.

Timing budget
=============

The longest link runs from a dispatch station to a column-3 lane's input
register, through three lanes: C + 3 x W + 3 x C um for a lane die width W
and channels C, about 560 um for the 174.366 um lane and 9.234 um channels.
When the hub launches late and the column-3 lane captures early, this path
also takes the adverse skew. At SS the budget is as follows:

======================================  =======
Item                                    ps
======================================  =======
Period                                  900
Clock to output of the station flop     90
Hub and channel wire                    100
Three feedthrough crossings of 180 ps   540
Into the lane, to its input register    40
Setup of the scan flop, about           25
Setup uncertainty                       27
Left for skew and OCV                   78
======================================  =======

The lane's SDC gives each feedthrough arc 220 ps, because an arc timed at
lane level pays about 40 ps of clock pessimism that the flat link does not.
The measured skew across both levels is 61 ps (run 3), and 5% OCV on the
770 ps data path is about 38 ps, so the worst pairing of the two would exceed
the 78 ps. Flat timing with extracted parasitics decides these links, and
``make check-flat-timing`` runs it on both levels in both modes. It has run
for every release since 1.0, and the figures of the current build are in the
README and ``runs/``.

Each link signal, ``hold`` included, ends in a register beside the lane's
west edge. The link registers (valid and data) load in every cycle without
``hold`` and are gated by ``hold`` alone, because ``arg_valid`` reaches a
column-3 lane 730 ps after the clock, too late to enable a clock gate. The
hub's station changes its data only with a packet, so the registers hold the
same values as with an enable.

The near lanes are the hold risk when the hub's clock arrives after theirs. A
column-0 lane's output register launches early and the hub's capture station
captures late. At FF the scan flop's clock to output is about 35 ps and its
hold about 10 ps. With 8 ps of hold uncertainty, up to 120 ps of skew and 5%
OCV on about 400 ps of unshared clock path (20 ps), the result wires of a
column-0 lane need up to about 125 ps of delay beyond the flop. With the
two-beat link a hold miss on these wires corrupts a result. The lane's output
register changes from the low half to the high half at the edge at which the
station loads the low half, and ``res_valid`` falls at the edge at which
``seen`` samples it. Each picosecond of skew kept off the hub and the
column-0 lanes saves that much delay on 2 x 295 wires (294 data bits and
``res_valid`` of each column-0 link). The argument direction launches late
and captures early, so its hold is not at risk.

The top's port budgets are referenced to the mean clock arrival at the port
registers. The argument input delay is 315 ps and the result output delay
405 ps. The per-lane port budgets split the link paths between the levels.
Flat timing with extracted parasitics across both levels in both modes checks
them.

Power
=====

The lane's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top's grid is M7 to M9, with M7 straps that reach the lanes'
M6 pins. The top is fed from a bump array, taken as one bump for each rail
every 50 um on the M9 straps, about 100 bumps for each rail over the planned
outline.

The static IR-drop limit of 3% for each rail is shared out as 1% in the lane
and 2% in the top, since the drops add. At the typical 0.7 V these are 7 mV and
14 mV. Each SRAM is taken as 2 mW at full rate, an estimate. A lane's SRAMs
then draw 32 mW, and the eight lanes' SRAMs 256 mW, about 366 mA at 0.7 V.
The lane's sign-off run gives 54.85 mW at the workload, of which the SRAMs
draw 35.5 mW, and a lane IR drop of 0.76% against its 1% share (run 4,
runs/lane_signoff_1.rst). The top's IR-drop run counts that power at each
lane's supply pins. It has run for every release since 1.0, and the figures
of the current build are in the README and ``runs/``.

Verification plan
=================

The testbench ``tb/bfu_tb.sv`` is self-checking. It compares each result
bit for bit with the vectors that the model writes to ``tests/cases/``, and
also compares them with the exact function within 1e-14. Each run is chosen by
``+test=NAME``, prints its progress and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog stops a run that hangs. The testbench also takes
``+cases=DIR``, the folder that it reads the vectors from, which is
``tests/cases/`` when the plusarg is not given.

=========================  =======  ==========================================
Run                        Release  What it covers
=========================  =======  ==========================================
``workload``               1.0      Sustained evaluations at full rate.
                                    Measures ``bench_cycles_per_result`` and
                                    gives the activity for power
``random_gaps``            1.0      Random gaps of 1 to 40 cycles in the
                                    argument stream at full load, both
                                    branches, all orders
``backpressure``           1.0      ``res_ready`` toggled at random, single
                                    cycles and long stretches, in sustained
                                    traffic
``hold_phases``            1.0      ``res_ready`` low for the time of four
                                    results and 8 cycles more, after random
                                    waits drawn from a whole frame, so that
                                    ``hold`` starts in every cycle of the
                                    lanes' table reads
``config``                 1.0      Register writes and reads and
                                    ``LANE_ENABLE`` changes in mid-traffic,
                                    ``SWITCHOVER`` clamping
``table2``                 1.0      A second table load and evaluations with
                                    it
``directed``               1.0      Special values, T = 39.9375, 39.95, 39.999
                                    and 40.0, T at and just below 24 and
                                    ``SWITCHOVER``
``reset``                  1.0      Reset in mid-traffic, then an argument in
                                    the first cycle after reset
``min_reset``              1.0      Reset at its minimum length from a random
                                    start state, tables kept
``result_count``           1.1      Reads of ``RESULT_COUNT`` and
                                    ``UNIT_INFO`` in the first cycle after
                                    reset, ahead of the table load. Then reads
                                    of ``RESULT_COUNT`` between bursts of up
                                    to 23 evaluations and back to back, after
                                    invalid evaluations and T = +Inf, and
                                    after writes to address 3, ``SWITCHOVER``
                                    and a table word, and reads of addresses
                                    above 3
``result_count_pressure``  1.1      ``result_count`` with ``res_ready``
                                    toggled at random as in ``backpressure``
``result_count_reset``     1.1      ``reset`` on the ``result_count`` stream,
                                    after the same reads in the first cycle
                                    after reset. The result port stalls until
                                    results wait in the FIFO and the lanes
                                    are held. After the reset, reads of every
                                    register at its reset value, 40
                                    evaluations and a ``RESULT_COUNT`` read
``count_clear_load``       1.3      Writes to address 3 inside bursts of
                                    evaluations, twice in one burst and at
                                    random points of a long run, with
                                    ``res_ready`` toggled as in
                                    ``backpressure``
``count_clear_result``     1.3      Writes to address 3 right behind bursts
                                    of 24 to 63 evaluations, whose results
                                    still leave after the write, with
                                    ``res_ready`` dropped for single cycles.
                                    Fails unless a write meets a result
                                    transfer
``count_clear_read``       1.3      ``RESULT_COUNT`` reads right behind
                                    writes to address 3, writes of any value,
                                    and writes to the other registers and to
                                    addresses that share bits with 3, which
                                    leave the count alone
``count_clear_reset``      1.3      ``reset`` on the ``count_clear_load``
                                    stream, after a write to address 3 and
                                    reads in the first cycle after reset.
                                    After the reset, a write to address 3 in
                                    the first cycle, reads of every register
                                    and evaluations with clears
=========================  =======  ==========================================

The design's own bench holds the twelve runs of releases 1.0 and 1.1, and
the sign-off command runs it on the RTL and on the netlists. The four
``count_clear`` runs are in the top's extra bench, with the clock gate
checker, where they count for coverage and mutants. ``make bench-extra`` runs
them on the RTL together with the hub's own bench (``tests/unit/hub``, with
lane stand-ins), which alone can test a clear and a result write in the same
cycle, since the two never meet at the ports. ``make bench-extra-bad`` runs
both on the register file of release 1.1, which counts results but has no
clear. There every ``count_clear`` run and the hub bench must fail on
``RESULT_COUNT``, while ``workload`` must still pass. The model counts the
evaluations of each stream from its start, so the testbench adds the
evaluations that it sent in earlier streams since the last reset or write to
address 3 to every expected ``RESULT_COUNT``.

A second extra bench of the top (``tb/bfu_edge_tb.sv``) tests the edges of a
reset and of a scan shift. Its ``reset_evaluate`` and ``reset_read`` runs
offer an evaluation or a ``RESULT_COUNT`` read in the first cycle with
``rst_n`` low, with no result waiting and with a result on ``res_data`` and
``res_ready`` high or low. They check that ``arg_ready`` is low in every
cycle with ``rst_n`` low, that the packet is taken in cycle h + 3 and
executed with the tables from before the reset, and that a result taken on
the first edge of the reset is the next one in order. Its ``scan`` run
raises ``scan_en`` while evaluations are in flight, resets the unit and then
evaluates on the kept tables, with the RTL assertions on. ``make bench-edge``
runs all of them with a ``plain`` run at eight and five lanes, and ``make
bench-edge-bad`` shows the reset runs failing on the input stage that took a
packet on the first edge of the reset and the ``scan`` run failing on
assertions that kept checking through a shift.

The unit has one clock, so there are no transfers between clocks to test a
reset against.

The model's error sweep checks the accuracy of both branches at all orders
against the exact function, and fixes SWITCH_MIN. Unit benches in
``tests/unit/`` test ``bfu_fma`` and range select against the model's FP64
arithmetic, and the lane alone from random register states (``make unit``).
The RTL assertions are the lane's start spacing, the two checks
on staged context entries, the spacing of a lane's result beats, the capture
station's check of each half, the FIFO's overflow and the single valid
capture station. Each checks from the first reset on, stops while
``scan_en`` is high and starts again at the next reset. A monitor outside
the RTL (``make select-check``) runs
every run of the design's own bench and fails an edge at which more than one
of a lane's contexts matches the plan slot, since the operand stage reads
the OR of the selected contexts' entries; ``make select-check-bad`` shows it
failing on a plan that ignores the contexts' frames.

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, timing in both modes at the
slow and fast corners, the layout, the power grid and the IR drop of each
level. The project's own scripts cover the rest:

* a scan shift simulation through all chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* flat timing with extracted parasitics across both levels in both modes,
* clock insertion delay and skew across both levels,
* argument and result transport in cycles,
* SLVT share of the cells (at most 35%),
* utilization, channel widths, pin sides, macro orientation, scan chains and
  routing layers against the floorplan.

Release 2.0
===========

Release 2.0 has the function of release 1.3 and is implemented anew from its
RTL. The RTL in ``rtl/`` holds ``RESULT_COUNT``, its clear by a write to
address 3 and ``UNIT_INFO`` version 3, which releases 1.1 and 1.3 made as
changes on routed layouts. The outline, the pins and their order, the locked
limits and every target of this specification stay as they were at 1.3. The
release aims at fewer placed cells and less workload power. Releases 1.0 to
1.3 are rebuilt and signed off from commit b44b408 with ``make views`` and
``make signoff``. Tags do not travel with every copy of the repository, so
use the commit.

Where the cells and the power go
--------------------------------

The 1.3 databases give the baseline (``runs/release_2_0.rst``, with
``scripts/cell_kinds.py`` and ``scripts/power_groups.py``). Layout added about
10,100 cells to the lane's synthesized netlist and about 14,300 to the hub's.
Hold buffers were the largest share that no function needs, 2,789 in the lane
and 6,036 in the hub.

=========================================  ========  ==========
1.3 figure                                 Lane      Top's own
=========================================  ========  ==========
Placed cells without taps, fill, decaps    55,904    32,712
and spares
Hold buffers                               2,789     6,036
Of these, on a scan input (``SI``)         2,268     2,370
Setup repair buffers and rebuilt logic     7,047     3,378
Slew and capacitance repair buffers        84        3,328
Clock tree cells                           733       827
=========================================  ========  ==========

The lane's 55.89 mW at the workload (TT) holds 32.0 mW that the sign-off
configuration adds as a fixed 2 mW for each SRAM. That figure is the
specification's full-rate load for the IR-drop analysis, not a workload
figure. The SRAMs' own Liberty power is 3.53 mW (1.45 mW on their clock pins,
2.06 mW of leakage). Each SRAM's clock has had its own gate since release
1.0, so the clock pin toggles in about 2.7% of the cycles of the workload. The
power goals of 2.0 are therefore written without the fixed addition, as
``power_mw - 16 * 2.0`` for the lane and ``power_mw - 128 * 2.0`` for the unit,
while the IR-drop check keeps the full load. The 1.3 design reads 23.89 mW and
197.9 mW on these terms.

========================================  ========  ========
Goal                                      1.3       2.0
========================================  ========  ========
Workload power at TT, lane                23.89 mW  26.0 mW
Workload power at TT, unit                197.9 mW  215 mW
Placed cells without spares, lane         55,904    50,300
Placed cells without spares, top's own    32,712    29,400
Setup at SS, each level and flat          +5.2 ps   +15 ps
Hold at FF, each level and flat           +9.0 ps   0 ps
========================================  ========  ========

Changes
-------

The changes below, with the collector and clock changes of the next two
sections, are the whole of 2.0. None of them loosens a slew,
capacitance or fanout limit, lowers an uncertainty or a derate, takes out scan
or clock gating, or trades hold margin below the limit.

Dead forwards removed
  The lane scheduler's forwards of a result into operand c and of the
  exponential into operand b were 0 under every legal input (design review,
  row AL). Both are gone, and two assertions stop a run in which the schedule
  would need them. Synthesis gives 95 cells fewer.

Scan chains ordered by clock gate
  Each chain still takes the flops of one strip of its level, but keeps the
  flops of one clock gate together, each gate's flops in the order of the
  strip walk and the gates in the order of their flops' mean place on it. A
  scan hop inside one gate's branch has its common clock path down to the
  gate, while a hop between two branches sees their skew and the derate of
  both. In the 2.0 lane before this change, 1,811 of the 5,097 scan hops
  between two branches needed hold buffers, against 147 of the 4,258 inside
  one branch. The four lane chains now cross 13 to 87 gate boundaries and the
  eight hub chains 7 to 29.
  Shift timing does not change, since the hops stay short wires.

Delay cells for hold
  Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which
  the bar on sub-x1 cells otherwise keeps out. ``HB4xp67`` gives about 35 ps
  at FF against 14 ps for ``BUFx2``. The top's routed hold repair aims 12 ps
  past the limit, and the cells take the 5% early derate, so an end that
  misses hold by 30 ps needs 42 ps, two ``HB4xp67`` at about 33 ps each. Each
  separate hold repair call lifts the bar for its own run and puts it back
  afterwards, so setup repair and sizing never choose these cells. The lane's
  routed repair rounds repair setup and hold in one command and keep the bar,
  so only the hold repair calls outside them use the delay cells. Hold repair
  in ``shift`` mode keeps the small buffers, because its setup check sees the
  5 ns shift period and would let a delay cell onto a path that is tight in
  ``func`` mode.

Spare groups in the base flow
  The spare groups of section Spare cells are placed at detailed placement,
  after the scan chains are stitched and before the clock tree. Their inputs
  are tied low, the flops' clock pins too, so they stay off the tree and out
  of the chains, and a late fix can still be made in the metal layers alone.

Lane setup margin
  The lane's repairs aim at +20 ps of setup in place of +10 ps. The first 2.0
  lane signed off at +8.9 ps on its link input ports (run 80), against the
  release's goal of +15 ps.

Outline held by the floorplan
  Both floorplans now take the outline frozen at RTL freeze from their
  settings, where they derived it from the synthesized area before. With the
  2.0 netlist that derivation gave a lane one row shorter (177.660 um) and a
  top 813.294 x 368.820 um. The lane then starts at 61.8% utilization and the
  hub column at 16.0%.

Hold at the hub's links
-----------------------

The hub's capture stations are clocked at the end of the trunk, with the
lanes' output registers. In the first 2.0 top (run 81) the links of column 0
(lanes 0 and 4), whose results reach the hub over a short wire, missed hold by
up to 19.9 ps at FF on placement estimates, with 588 and 559 of the 589
capture endpoints of each link (``seen``, ``low[293:0]`` and ``high[293:0]``)
under the 12 ps margin. On extracted wires, and with 5% OCV on the hub's tree
and inside the lane's timing view, the miss grew to about 67 ps. The links of
columns 1 to 3 cross one to three lanes and met hold by 33 ps or more.

Three changes close these links with fewer cells:

* The clock tree stage gives the branches of column 0's capture stations
  30 ps less delay chain at SS (``capture_advance``), so those stations are
  clocked earlier than the rest of the hub. A larger advance would cost skew,
  which the check across both levels holds to 120 ps.
* Hold is repaired only on extracted wires, after the route repair has
  balanced the lanes against the hub. In run 85, cells added on placement and
  global-route estimates came out two to five to an end once the balancing
  moved the clocks.
* The repair uses the delay cells, as above.

Collector by rows
-----------------

The north row's four capture stations stand over the north half of the hub
column, and the result FIFO's write data spreads over the whole column. With
the eight stations merged in one chain, their 4 x 588 bits crossed the column
on about 3,400 slew repair buffers (run 81). The collector now merges the
north row's stations, then the south row's stations and a register read, and
then the two rows, so one word crosses. The function is unchanged, and the
placement moves each capture register's own hold mux with the register beside
its lane pin, because a mux left behind stood 240 um away and the farthest
link's valid missed setup through it by 125.5 ps (run 93).

Insertion delay and skew
------------------------

Release 2.0 adds no clock gate and keeps every gate at its registers. Each
SRAM's clock pin stays behind its own ``ICGx4`` at the pin, on the register
tree, so the SRAM pins count in the insertion delay and skew exactly as the
registers do, and ``make check-latency`` measures them across both levels.
The earlier column 0 stations lower the insertion delay and widen the skew.

The hub's latest registers sat behind branch delay chains that the legalizer
placed up to 106 um from their gates, where a chain stage took 40 to 80 ps in
place of the 20 ps that it was sized for, and the first 2.0 top read 677.2 ps
of insertion delay and 133.2 ps of skew (run 109). The clock tree stage now
measures each chain where the legalizer put it and removes the slowest cells
of every chained branch that ends later than the latest branch without a
chain. The check then reads 621.4 ps of insertion delay, at a hub register,
and 81.0 ps of skew across both levels, with every lane register and SRAM pin at 543.9 to
604.6 ps (runs 113 and 114).

