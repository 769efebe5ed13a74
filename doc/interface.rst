============================
Boys function unit interface
============================

The unit takes packets on a valid/ready argument port and returns results on
a valid/ready result port. A packet is an evaluation, a table write, a
register write or a register read. Each evaluation and each register read
gives one result, and results leave in the order their packets were
accepted. A transfer takes place on a rising edge of ``clk`` at which valid
and ready are both high. Before the transfer, ``arg_valid`` may fall and
``arg_data`` may change in any cycle, and only a transferred packet has an
effect.

Ports of ``bfu``
================

================  =====  =============  ==========================================
Port              Dir    Width          Use
================  =====  =============  ==========================================
``clk``           in     1              Clock, 900 ps in ``func``, 5 ns in
                                        ``shift``
``rst_n``         in     1              Synchronous reset, active low
``arg_valid``     in     1              A packet is offered
``arg_ready``     out    1              The unit accepts a packet, from a
                                        register and ``rst_n``
``arg_data``      in     78             Argument packet
``res_valid``     out    1              A result is offered, from a register
``res_ready``     in     1              The receiver accepts a result
``res_data``      out    588            Result, from a register
``scan_en``       in     1              Scan shift, also the clock gates' test
                                        enable
``scan_in``       in     4*LANES+8      Scan chain inputs
``scan_out``      out    4*LANES+8      Scan chain outputs
================  =====  =============  ==========================================

The input delay of ``arg_valid``, ``arg_data`` and ``res_ready`` is 315 ps and
the output delay of ``arg_ready``, ``res_valid`` and ``res_data`` is 405 ps,
both against the mean clock arrival at the port registers. ``rst_n`` has the
same input delay, and it also closes ``arg_ready`` in the same cycle, so the
path from ``rst_n`` to ``arg_ready`` gets the rest of the cycle (180 ps in
``func``). ``res_valid`` stays high and ``res_data`` stays unchanged until the
result is taken.

In ``shift`` mode every input and output has a budget of 1.5 ns against the
5 ns clock, ``scan_en`` included. ``scan_en`` is the scan enable of every
scan flop and the test enable of every clock gate, and it blocks the SRAMs'
enables, so a change of it must settle before the rising edge that is to
see the new value. Change it at least 3.3 ns before that edge, and at most
1.5 ns after the edge before it, with the clock at the 5 ns shift period.
This holds for the rise before the first shift edge and for the fall before
a capture edge. ``scan_en`` may change right after a rising edge. At SS the
slowest path, from the port to the scan flops of a lane, leaves 0.21 ns of
the cycle when ``scan_en`` changes 1.5 ns after the edge (the top's
sign-off, run 122).

Packets
=======

The argument packet is ``{type, tag, order, value}``.

========  =======  ==================================================
Bits      Field    Use
========  =======  ==================================================
77:76     type     0 evaluate, 1 table write, 2 register write,
                   3 register read
75:68     tag      Evaluation tag, word address or register address
67:64     order    Highest order M, or SRAM index
63:0      value    Argument T, table word or register value (FP64 or
                   raw bits)
========  =======  ==================================================

=====  ================  ===============================================
Type   Packet            Effect
=====  ================  ===============================================
0      Evaluate          One result with F_0(T) to F_M(T), M = order
1      Table write       ``value`` is written to word ``tag`` of SRAM
                         ``order`` in all lanes, enabled or not
2      Register write    ``value`` is written to the register at address
                         ``tag``
3      Register read     One result that carries the register at address
                         ``tag``
=====  ================  ===============================================

All orders (0 to 15) and word addresses (0 to 255) of a table write are
valid. The layout of the tables is given in the *Boys function unit
specification*, section Tables. A register read ignores its order and value,
and a register write its order. ``arg_data`` is ignored while ``arg_valid`` is
low.

Results
=======

===========  =======  ===================================================
Bits         Field    Use
===========  =======  ===================================================
587:584      count    M + 1 for an evaluation, 15 for an invalid one, 0
                      for a register read
583:576      tag      The packet's tag, unchanged
64m+63:64m   F_m      F_m(T) for m = 0 to 8, so F0 is in bits 63:0 and F8
                      in bits 575:512
===========  =======  ===================================================

An evaluation returns F_0 to F_M, and the orders above M are +0. Each value
is bit-exact against the reference model and within 1e-14 of the exact
function. A register read returns the register in F0 and +0 in F1 to F8. Tags
are not checked, so several packets in flight can carry the same tag.

Registers
=========

=======  ================  ======  =====================  ==========================
Address  Register          Access  Reset                  Use
=======  ================  ======  =====================  ==========================
0        ``SWITCHOVER``    R/W     24.0                   T at and above which the
                                   (0x4038000000000000)   asymptotic branch is used
1        ``LANE_ENABLE``   R/W     Bits 0 to LANES-1 set  Bit k enables lane k
                                   (0xFF)
2        ``UNIT_INFO``     R       {48'b0, 8'd3, LANES}   Version 3 in bits 15:8,
                                   (0x308)                ``LANES`` in bits 7:0
3        ``RESULT_COUNT``  R/W     0                      Evaluation results since
                                                          reset or the last write
                                                          to address 3, in bits
                                                          31:0. A write of any
                                                          value clears it to 0
=======  ================  ======  =====================  ==========================

A write to ``SWITCHOVER`` is clamped to the range from SWITCH_MIN to 24.0, with
SWITCH_MIN = 23.0 (0x4037000000000000):

* A NaN is ignored, and the register keeps its value.
* A value below SWITCH_MIN (any negative value, -0 and -Inf included) stores
  SWITCH_MIN.
* A value above 24.0 (+Inf included) stores 24.0.
* Any other value is stored as written.

A read returns the stored value. A write to ``LANE_ENABLE`` ignores the bits
above ``LANES`` - 1, which read as 0. A write whose low ``LANES`` bits are all
0 is ignored. A write to address 3 clears ``RESULT_COUNT`` and stores
nothing else. Writes to address 2 and to any address above 3 are ignored,
and reads of an address above 3 return 0.

``RESULT_COUNT`` is a 32-bit count in bits 31:0 of the read response, and bits
63:32 are 0. A read returns the number of evaluation results that were
transferred on the result port after the last reset ended and before the
read's own response. Invalid evaluations (count 15) and T = +Inf are counted
like any other evaluation, and register read responses are not counted. The
count wraps from 2^32 - 1 to 0. Because results leave in order and a read
waits for the results of all earlier evaluations, the value depends only on
the order of the packets since reset, and not on timing or ``res_ready``. It
equals the number of evaluations that the unit accepted after the reset ahead
of the read.

A write to address 3 clears the count. Like every register write, it waits
in the hub until the results of all earlier evaluations are in the result
FIFO, and the packets behind it wait too. A read of ``RESULT_COUNT`` therefore
returns the number of evaluations that the unit accepted after the later of
the last reset and the last write to address 3, and ahead of the read. The
value still depends only on the order of the packets, and not on timing,
``res_ready`` or hold.

Release 1.3 added the clear and version 3, and release 1.2 changed no
function. Release 1.1 added ``RESULT_COUNT`` and version 2 (0x208). In
releases 1.1 and 1.2 a write to address 3 is ignored. In release 1.0,
address 3 reads 0 like the addresses above it, and ``UNIT_INFO`` reads
version 1 (0x108).

Special values
==============

A zero or subnormal T of either sign is read as +0 before any other test. The
rows below are taken in order, and the first that matches applies. An
evaluation, whatever its value, takes its lane's slot and leaves after the
same latency.

====================================  ==========================================
Evaluation                            Result
====================================  ==========================================
M from 9 to 15, any T                 count 15, F0 to F8 = 0x7FF8000000000000
T is NaN (any sign or payload)        count 15, F0 to F8 = 0x7FF8000000000000
T negative, -Inf included             count 15, F0 to F8 = 0x7FF8000000000000
T = +Inf                              count M + 1, F0 to F8 = +0
T = +0 (after the zero rule)          F_m = RN(1/(2m + 1)) from table word 0
T at or above 39.9375, finite         exp(-T) is taken as 0, within 7e-20
T at or above ``SWITCHOVER``          Asymptotic branch
Any other T                           Taylor branch
====================================  ==========================================

A value that falls below 2^-1022 in magnitude is returned as +0.

Throughput and order
====================

The unit accepts one evaluation every 32/``LANES`` cycles on average, 4
cycles with eight lanes, and can accept table writes in every cycle.
The hub's input stage holds a register and one spare entry. ``arg_ready``
falls when both are taken, which happens when packets wait for their lane's
slot, for the drain below or while the unit is held. It is also low in every
cycle with ``rst_n`` low and until every lane is out of reset. Because
``arg_ready`` comes from a register, which only ``rst_n`` gates on its way to
the port, the spare entry takes the packet that arrives in the cycle in which
the register fills.
Which lane takes an evaluation is not visible at the ports except through
timing.

A packet accepted into an empty input stage is in the input register in the
next cycle, and a packet in the spare entry moves there in the cycle after the
one ahead of it is taken. The dispatcher takes the packet from the input
register in the first cycle with ``hold_d`` low (see ``res_ready`` low under
Requests that meet) in which, for an evaluation, the dispatcher's 32-cycle
frame is at an enabled lane's slot, and, for any other packet, no evaluation
is in flight. The slots are given in the *Boys function unit specification*,
section Hub. An
evaluation is in flight from the cycle after its take to the end of the cycle
in which its result enters the result FIFO.

A register read's response enters the result FIFO at the end of the cycle in
which the dispatcher takes the read, so the response itself never waits under
hold. In an idle unit it is on ``res_data`` 2 cycles after the read is
accepted.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A table write, register write or register read arrives while
       evaluations are in flight
     - It waits in the hub until the results of all earlier evaluations
       are in the result FIFO, and the packets behind it wait too. The earlier evaluations
       use the old state, and the later ones the new state.
   * - Table writes back to back
     - One is taken in every cycle after the first has drained. Each is
       written to all lanes. Two writes to the same word leave the later
       value.
   * - A table write, then an evaluation that reads that word
     - The evaluation uses the new word.
   * - A register write, then a read of that register
     - The read returns the new value, clamped for ``SWITCHOVER``.
   * - A register read among evaluations
     - The response leaves after the results of all earlier evaluations
       and before that of any later one.
   * - A ``RESULT_COUNT`` read while earlier evaluations are in flight
     - It waits like any register read, and its value includes every
       earlier evaluation, also those whose results are still in the FIFO
       when the read is served, because they leave ahead of the response.
       No later evaluation is included. Two reads with no evaluation between
       them return the same value.
   * - A ``RESULT_COUNT`` read while ``res_ready`` is low
     - The value is the same as without the stall. The response waits in the
       FIFO behind the results that it counts.
   * - A read of ``RESULT_COUNT`` right behind a write to address 3
     - It returns 0. With k evaluations accepted between the write and the
       read, it returns k.
   * - Results of evaluations accepted before a write to address 3
     - They are never counted after the write, also when they are still in
       the FIFO, on ``res_data`` or not yet taken when the write is accepted.
       All of them enter the FIFO before the hub takes the write, so no
       result of an earlier evaluation enters it afterwards.
   * - A write to address 3 and a result transfer in the same cycle
     - On the ports, a write can be accepted in the same cycle in which a
       result leaves on the result port. That result belongs to an earlier
       evaluation and is not counted. Inside the hub, a clear and a result
       entering the FIFO never fall in one cycle, because no evaluation is in
       flight when the hub takes the write. A write that waits in the input
       register is taken in the cycle after the last earlier result has
       entered the FIFO, or later under hold. The register gives the clear
       priority, so the count would be 0 after such a cycle and that result
       would not be counted.
   * - Two writes to address 3 with no evaluation between them
     - The count is 0 after either.
   * - A write to address 3 while ``res_ready`` is low or the unit is held
     - It waits until the hold ends and the earlier results are in the FIFO.
       The count after it is the same as without the stall.
   * - A ``LANE_ENABLE`` write that disables lanes
     - Later evaluations go only to enabled lanes, and the slots of the
       disabled lanes stay empty, so the rate falls to one evaluation every
       32 cycles for each enabled lane. Disabled lanes still take table
       writes and ``SWITCHOVER``.
   * - A ``LANE_ENABLE`` write that enables no lane
     - Ignored. The register keeps its value.
   * - A ``SWITCHOVER`` write out of range or NaN
     - Clamped or ignored as given under Registers. All lanes then use the
       stored value.
   * - ``res_ready`` low for any number of cycles
     - Results wait in the 8-entry FIFO, whose level counts the result on
       ``res_data``. The hub's hold (``hold_q``) is high in the cycle after
       one in which the FIFO holds 5 or more results, and the dispatcher's
       hold (``hold_d``) one cycle after ``hold_q``. The lanes, the hub's
       stations and its dispatcher are held, so no result is lost or
       reordered. The input stage is not held. If ``hold_d`` rises in cycle
       c while ``arg_valid`` is high and the
       input stage is empty, packets are still accepted at the end of cycle
       c (into the input register) and of cycle c + 1 (into the spare
       entry), and ``arg_ready`` is low from cycle c + 2. No further packet
       is accepted until the hold ends.
   * - ``rst_n`` low in mid-traffic
     - The evaluations in flight, the results in the FIFO and the packets
       waiting in the hub's input stage are lost, and so is the result on
       ``res_data`` unless it is taken on the edge at the end of the first
       cycle with ``rst_n`` low.
       ``SWITCHOVER``, ``LANE_ENABLE`` and ``RESULT_COUNT`` return to their
       reset values. The table words written before the reset are kept.
   * - A packet offered in the first cycle with ``rst_n`` low
     - It is not accepted, because ``arg_ready`` is low in every cycle with
       ``rst_n`` low. If you keep offering it, it is accepted 3 cycles after
       ``rst_n`` rises and processed with the tables from before the reset.
   * - A result on ``res_data`` in the first cycle with ``rst_n`` low
     - ``res_valid`` falls only in the next cycle, so with ``res_ready`` high
       the result is taken on the edge at the end of that cycle. It is whole
       and the next result in order.
   * - A table write and a reset, with r the first cycle with ``rst_n``
       low
     - A table write accepted in cycle r - 2 or earlier, with the input
       stage empty, no evaluation in flight and no hold, is written. One
       accepted later is lost. A write that was accepted earlier but
       still waits behind an evaluation under the drain rule (up to about
       198 cycles, longer under hold) is lost as well. The outcome of a
       table write accepted less than its drain time before cycle r is
       therefore not defined, and you must not reset the unit during a table
       load.
   * - A packet offered in the first cycle after reset
     - ``arg_ready`` is low, and the packet waits until ``arg_ready`` rises,
       3 cycles after ``rst_n`` rises. It is then processed
       normally with the tables from before the reset.
   * - A ``RESULT_COUNT`` read offered in the first cycle after reset
     - It waits for ``arg_ready`` like any packet and returns 0. Results
       that were in flight, in the FIFO or on ``res_data`` at the reset are
       never counted, and neither is a result transferred on the edge at the
       end of the first cycle with ``rst_n`` low.
   * - A write to address 3 offered in the first cycle after reset
     - It waits for ``arg_ready`` like any packet, 3 cycles after ``rst_n``
       rises, and the count stays 0. A later read counts only the
       evaluations accepted after the write.
   * - ``rst_n`` low for fewer than 4 cycles
     - Free. You must hold reset for at least that length.
   * - Scan shift
     - All registers are lost. The tables are kept through the shift,
       because the SRAMs' chip and write enables are blocked while
       ``scan_en`` is high, but a capture cycle can write them. After a scan
       test you must reset the unit and load the tables again. A result
       taken on the edge at the end of the first cycle with ``scan_en``
       high is valid, but a packet taken there is lost with the registers.
       After that edge and until the reset, the port outputs carry shifted
       state, and a packet offered has no defined effect.

Reset
=====

``rst_n`` is synchronous, and ``clk`` must run during reset. The unit must
be reset for at least 4 cycles of ``clk``.

=================================================  ==========================
Event                                              Cycle
=================================================  ==========================
First cycle with ``rst_n`` low                     r
``arg_ready`` low                                  r onward
``res_valid`` low                                  r + 1 onward
Last cycle with ``rst_n`` low, at the earliest     r + 3
First cycle with ``rst_n`` high                    h
Frame cycle 0, the slot of lane 0                  h + 2
``arg_ready`` high, ``res_valid`` can rise         h + 3
=================================================  ==========================

No packet is accepted from cycle r on. A result can still be taken on the edge
at the end of cycle r, and it is valid. After that no port accepts a transfer
until every lane is out of reset. The SRAM tables are not cleared, so after a reset you
can go on evaluating without a new table load.

Ports of ``bfu_lane``
=====================

The hub drives each lane's own link. A lane passes three other lanes' links
between its west and east edges through its feedthrough slots.

=====================  =====  =====  ============================================
Port                   Dir    Width  Use
=====================  =====  =====  ============================================
``clk``                in     1      Clock
``rst_n``              in     1      Reset from the hub, registered in the lane
``hold``               in     1      Freeze from the hub, registered in the lane
``arg_valid``          in     1      A packet is present for one cycle
``arg_data``           in     78     Packet, argument format
``res_valid``          out    1      A result starts
``res_data``           out    294    Result in two beats, low half first
``ftw_rst_n``          in     3      Slot s in bit s, passed to ``fte_rst_n``
``ftw_hold``           in     3      Passed to ``fte_hold``
``ftw_arg_valid``      in     3      Passed to ``fte_arg_valid``
``ftw_arg_data``       in     234    Slot s in bits 78s+77:78s, passed to
                                     ``fte_arg_data``
``ftw_res_valid``      out    3      From ``fte_res_valid``
``ftw_res_data``       out    882    Slot s in bits 294s+293:294s, from
                                     ``fte_res_data``
``fte_rst_n``          out    3      East edge of the slots
``fte_hold``           out    3
``fte_arg_valid``      out    3
``fte_arg_data``       out    234
``fte_res_valid``      in     3
``fte_res_data``       in     882
``scan_en``            in     1      Scan shift and clock gates' test enable
``scan_in``            in     4      Chains 0 to 3 of the lane
``scan_out``           out    4      Chains 0 to 3 of the lane
=====================  =====  =====  ============================================

Each feedthrough bit passes one buffer and no register, so
``fte_x[s] = ftw_x[s]`` in the argument direction and
``ftw_res_x[s] = fte_res_x[s]`` in the result direction in the same cycle.
The top ties the unused feedthrough inputs to 0.

The hub sends a lane only evaluations, table writes and ``SWITCHOVER`` writes
(type 2, tag 0, already clamped). The outcome of any other packet at a lane is
free. The lane needs the following of its driver:

* Two evaluations start a multiple of 32 lane cycles apart. The lane asserts
  this.
* A table write or ``SWITCHOVER`` write arrives only when the lane has no
  evaluation in flight. Otherwise the outcome is free.

A lane cycle is a cycle in which the lane is not frozen. The lane is frozen in
every cycle that follows one with ``hold`` and ``rst_n`` both high at its
pins, and all its registers keep their state, ``res_valid`` and ``res_data``
included. The driver must freeze its stations in the same cycles, so a packet
or a result counts once. With that, ``res_valid`` is high for one lane cycle,
L = 191 lane cycles after the evaluation was in the lane's input register.

The lane sends its 588-bit result in two beats of 294 bits. Lane cycle t is
the one with ``res_valid`` high.

=========================  =============  ====================
Lane cycles                ``res_valid``  ``res_data``
=========================  =============  ====================
t                          1              Result bits 293:0
t + 1                      0              Result bits 293:0
t + 2 to the next result   0              Result bits 587:294
=========================  =============  ====================

Both halves leave from the lane's output register, which takes the high half
from a staging register loaded together with the low half. The next result
comes at least 32 lane cycles later. The lane asserts that no result starts
within 2 lane cycles of the one before. The hub's capture station loads the
low half at the end of lane cycle t + 1 and the high half at the end of t + 2,
and asserts that the link still carries the low half at its load and the high
half in the lane cycle after its load. A reset clears the valid and beat flags
of the lane and the station, so a transfer that a reset cuts short never
raises the station's valid.

A reset of at least 2 cycles at the lane's pin clears all evaluations in
flight and sets the lane's ``SWITCHOVER`` to 24.0. The tables keep their
contents.
