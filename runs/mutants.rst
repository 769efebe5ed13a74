Mutant runs of the top-level bench
==================================

Runs of ``signoff run signoff/bfu.toml --only mutants``, about 6 to 7 minutes
each on 15 cores. The bars are 26 of 30 mutants over all modules and 14 of 20
in control logic.

=====================================  ==============  ========  ========
bench and RTL                          draw            all       control
=====================================  ==============  ========  ========
first bench, commit df4960d            default         24 of 30  16 of 20
midpoint and cancellation cases        default         26 of 30  16 of 20
same                                   ``--seed 2``    27 of 30  16 of 20
five-stage range select, 1935269       default         23 of 30  passes
rounding cases at the multipliers      default         25 of 30  16 of 20
same                                   ``--seed 2``    27 of 30  16 of 20
=====================================  ==============  ========  ========

The first run left six survivors over all modules. Two were caught by new
directed cases. Arguments near midpoints below 1, where |y| is close to 1/16,
expose a flipped bit of the step multiplier y/5 in a context entry. Written
table words that cancel every number of leading bits in the FMA's sum reach
the leading-zero count's bit 39.

The range select's rework drew three new mutants in the constant
multipliers' low bits. Steps whose products lie on a rounding tie, or 2^k
beside one, with a written window that makes F_M the rounded product itself,
catch two of them.

Five survivors of the default draw change no output:

- The tie flag of the y*c3 multiplier stuck at 1. The flag matters only when
  the product's low bits lie just above a half and the kept bit is even, which
  needs a step significand that no valid y has, because c3's significand is
  (2^54 - 1)/3. A bit-exact copy of the multiplier changed no product in
  200,000 random steps.
- The zero constant of the halving flush in operand c. Operand c is halved
  only for u = h - h^2, and its flush needs T above 2^1021, where e^-T is 0,
  so v = e*u is 0 either way.
- A dispatch station's clock-gate enable term stuck at 1, which reloads the
  zero that the station already holds.
- The range select's clock gate stuck open, which recomputes the same values
  from an input register that hold has frozen.
- One bit of a context entry's term in operand c's selection, on an entry that
  is never selected with that context.

The command's prover could not decide these on a design of this size, so
they count as survivors, and the bar stays missed by one mutant on the
default draw. The design and the draw stay as they are; the miss is listed in
signoff/pending.

Lane draw after the repeaters
-----------------------------

The lane's whole sign-off of run 10, and the mutant group run again on the
lane of run 20 (348 s), catch 25 of 30 (83.3% against 85%), with one mutant
proved equivalent and one set aside. The control draw catches 18 of 20. The
five survivors change no output:

- Mutants 15 and 21 add 16 and 128 to the exact product of the y/3
  multiplier, on bits that are always 0. The multiplier's constant has the
  significand (2^54 - 1)/3, so for any significand the bits below the kept
  ones lie at least about 2^49 units from a rounding point, apart from the
  one exact tie, which already rounds up. A bit-level model of the row
  reduction found a closest approach of 7.5e14 over 420,000 significands
  chosen around the critical points, and none of the 161 rounding cases of
  the vectors changes with offsets up to 2^19.
- Mutants 24 and 25 change only ``c_forward_result``, which no legal input
  sequence raises. A result write meets the plan cycle of a later operation
  of its own context only for op 16 after op 15, and op 16 takes that result
  through operand a (Taylor) or b (asymptotic), while its operand c is the
  constant 0 or entry 9. With mutant 24 the compare reads the destination of
  the op issued two cycles earlier, which is then entry 0, 1, 2 or 8. A
  monitor on a copy of the testbench saw neither signal high in the eight
  runs.
- Mutant 8 holds an SRAM clock gate's test input at 1. This matters only when
  ``hold`` rises in the cycle after a window read whose exponential read goes
  to the same SRAM. With eight lanes the hub raises ``hold`` on the 4-cycle
  dispatch grid, always 3 cycles (mod 4) after a window read, as the same
  monitor confirmed for the 13 rises of the backpressure run. The hazard is
  open only for 5 to 7 lanes, which the testbench does not build.

No test can catch these five, so the lane's bar stays missed with this draw,
and the miss is listed in signoff/pending.

Top draw after the two-cycle capture
------------------------------------

The RTL changes of runs 10 to 18 changed the top's default draw. The whole
run of run 28 catches 25 of 30 (two of them as hung runs), against a bar of
26. The survivors are the y/3 multiplier's ``low_zero_q`` stuck at 1 in
lane 0, a constant bit of operand c's halving in lane 2, the reset term of a
dispatch station's enable stuck at 1, the enable of lane 1's range select
clock gate stuck at 1, and one bit of a context entry's term in operand
selection in one lane. The last three are of the classes analysed above,
which change no output. The first two change no output either, as shown
under "Top mutants 1 and 4" below.

Clock gate checks and other lane counts
---------------------------------------

On the RTL with the two-beat result link the default draws of both levels
catch 25 of 30, with the survivors listed above. Six of them sit in clock
gate enables: the SRAM 6 gate's test enable stuck at 1 (lane, mutant 7), the
reset term of dispatch station 6's valid gate stuck at 1 (top, 11), lane 1's
range select gate enable stuck at 1 (top, 15), lane 7's context status gate
and lane 5's SRAM 13 gate without their hold term (top, control 96 and 108),
and SRAM 8's access term stuck at 1 (lane, control 102). Each gives a
register group or an SRAM an edge on which it loads or reads what it already
holds, so no output changes and only a check on the gates can catch them.

The testbench now checks when each gate must be closed, in
``tb/bfu_gate_check.sv``. The checker reports a gate that is open in a cycle
in which its unit is frozen, compared with the gate that hold alone controls
(the lane's FMA gate, the dispatcher's frame gate), a dispatch station's valid
gate that opens with no packet to load or clear, and an SRAM that is clocked
without an access. It is bound into the kit's ICG cell and into the SRAM
model, because the mutant runs flatten the mutated design into one module in
which only cells and macros remain instances. The design's own bench may not
bind into the design or override ``LANES``, because it also runs on the
netlists, and the design check fails it for either (``bench/inside``,
``bench/parameters``). The checker therefore runs in extra benches of the
sign-off configurations: at eight lanes at both levels, and at ``LANES`` = 5
and 7 at the lane's level only, because the mutated top is flattened at eight
lanes and a bench that sets ``LANES`` does not build against it. Extra
benches count for coverage and mutants, not at a release.

A new run of the design's own bench, ``hold_phases``, drops ``res_ready`` for
the time of four results after a random wait of up to a frame. At eight
lanes it does so 182 times and starts hold 178 times, against 25 in the
backpressure run. The remark
above that hold always starts 3 cycles (mod 4) after a window read does not
hold on the RTL of commit 8f36ae4 or on the two-beat RTL: in the
backpressure run of both, 1 to 4 of the 25 hold starts fall in each lane's
capture cycle, which is the cycle of its window read. The SRAM gate's hazard
is therefore open at eight lanes too.

============================  ========  ========  ===========================
Draw                          before    after     own bench alone (release)
============================  ========  ========  ===========================
lane, all                     25 of 30  26 of 30  25 of 30
lane, control                 18 of 20  18 of 20  18 of 20
top, all                      25 of 30  27 of 30  25 of 30
top, control                  17 of 20  19 of 20  17 of 20
============================  ========  ========  ===========================

The runs were ``signoff run signoff/bfu.toml --only mutants`` and the same
for ``signoff/bfu_lane.toml``, with the default draw and four cores (top
646 s, lane 520 s). The mutant lines of the report and the checker's first
message are the following::

  7,all,caught,bfu_tb.test=reset,... scan_en stuck at 1 at pin SE of u_table.g_sram[6].u_gate.u_cell
  gate check: bfu_tb.dut.u_lane_0.u_table.g_sram[6].u_sram.u_macro.u_sram_check clocked without an access
  11,all,caught,bfu_tb.test=reset,... 'load | link_arg_valid | reset', ... u_hub.g_link[6].u_dispatch_station.valid_enable
  gate check: bfu_tb.dut.u_hub.g_link[6].u_dispatch_station.u_valid_gate open at edge 19 with no packet to load or clear
  15,all,caught,bfu_tb.test=reset,... u_lane_1.u_select_gate.enable stuck at 1 at pin ENA of u_lane_1.u_select_gate.u_cell
  gate check: bfu_tb.dut.u_lane_1.u_select_gate open at edge 4334 while its unit is held
  96,control,caught,bfu_tb.test=backpressure,... g_lane_7.u_lane_7.u_scheduler.g_context[5].u_context.u_status_gate.enable
  108,control,caught,bfu_tb.test=hold_phases,... g_lane_5.u_lane_5.u_table.g_sram[13].u_gate.enable
  gate check: bfu_tb.dut.g_lane_5.u_lane_5.u_table.g_sram[13].u_gate open at edge 13460 while its unit is held

Dead logic found: ``c_forward_result`` in the lane scheduler is 0 under
every legal input sequence, so its compare and operand c's forward path
serve no function. A result is written in the cycle in which an op of its
own context stages its operands only when the two ops issue 7 cycles apart,
and with the offsets of the modulo schedule (6k, and 6k + 1 from op 16 on)
that is op 16 after op 15 alone, at every order and in both branches. Op 16
takes op 15's result through operand a in the Taylor branch and through
operand b in the asymptotic branch, and its operand c is the constant 0 or
entry 9, which op 15 never writes. The hub starts evaluations only in their
time slots, so no legal sequence at the ports moves an op off its offset.
``b_forward_exp`` is dead for the same reason: the exponential word is
written only in the cycle in which op 0 stages, and op 0 reads entry 9
through operands a and c. A monitor on the eight runs of the bench counted
2,055 forwards of E through each of a and c at op 0 of the asymptotic
branch, 5,344 result forwards through a at op 16 of the Taylor branch and
1,972 through b at op 16 of the asymptotic branch, and none through c or
of E through b. The RTL stays as it is, so mutants 24 and 25 of the lane's
draw stay survivors, and no test can catch them.

Still open: the survivors of the lane's draw are mutants 15 and 21 (the y/3
multiplier, analysed above), 24 and 25 (the dead compare), and control 97
(the reset term of ``lookup_q``, which a reset of at least two lane cycles
clears anyway) and 102 (SRAM 8 read in every lane cycle, reads that no
output uses). The top keeps 1 and 4 (the multiplier's flag and operand c's
halving constant, which change no output, below), 27 (operand c's entry bit)
and control 99 (a context's asymptotic flag without its reset term). At a
release only the design's own bench counts, and both levels then stay at 25
of 30. The pending rows of both levels' mutants have nothing left to fail under the
extra benches, and the command fails the group until they are removed.

Top mutants 1 and 4
-------------------

The top's default draw was taken again on commit 21136f6 with ``signoff run
signoff/bfu.toml --only mutants`` on four cores (641 s). It gives the same
result as before, 25 of 30 with the design's own bench and 27 of 30 with the
gate checker's, and names the two survivors as follows::

    1,all,survived,,"rtl/bfu_const_mul.sv:138: u_lane_0.u_range_select.u_third.low_zero_q stuck at 1 in 'low_zero_q & (top_2q ? upper_q[52:LOW] == '0 : upper_q[51:LOW] == '0)', ..."
    4,all,survived,,"rtl/bfu_lane_operand.sv:79: bit 55 of a constant inverted in '(exponent <= 11'd1) ? 64'd0 : {base[63], exponent - 11'd1, base[51:0]}', in the logic of u_lane_2.u_scheduler.u_operand_c.scaled ..."

Neither changes an output under any legal input sequence, so no test can
catch them. The bench is unchanged.

Mutant 1 raises ``tie`` in the y/3 multiplier whenever the bits below the
kept ones lie from a half up to a half plus 2^50 units, and then clears the
last kept bit. The constant's significand is C = (2^54 - 1)/3. For an operand
significand S = 3q + r, with r from 0 to 2, the exact product is
q 2^54 - q + rC, so the bits below the kept ones are (rC - q) mod 2^52, or
mod 2^53 when the product reaches 2^105. Over the range of q in each class
they lie as follows, in units of the last kept bit:

===  ===================  ===================  ==================
r    product              bits below           false tie window
===  ===================  ===================  ==================
0    below 2^105          0.5 to 0.667         0.5 to 0.75
0    2^105 and above      0.667 to 0.75        0.5 to 0.625
1    below 2^105          0.833 to 1           0.5 to 0.75
1    2^105 and above      0.333 to 0.417       0.5 to 0.625
2    below 2^105          0.167 to 0.333       0.5 to 0.75
2    2^105 and above      0 to 0.083           0.5 to 0.625
===  ===================  ===================  ==================

S = 2^52 (r = 1) gives an exact product. Only the first class meets the
window. Its product q 2^54 - q, with q at most 2^51, rounds up to 4q units,
which is even, so clearing the last kept bit changes nothing. Its one exact
tie, S = 3 x 2^51, is raised by the unmutated flag as well. The exponent,
sign and flush do not use the flag. The product is therefore the same for
every operand, and the range select and tables cannot change that. A
bit-exact model of the multiplier agreed with and without the mutant on
420,005 significands: random ones, the ends of the range and of its two
product cases, and the 19,999 multiples of 3 just below 3 x 2^51.

Mutant 4 turns the +0 that operand c's halving returns for an exponent
field of 1 or below into 2^-1015. Operand c is halved only at op 11 of the
asymptotic branch. There it is h = p/2, where p = s^2 is op 10's result, and
op 11's result u = h - h^2 is written to no entry and goes only through the
bypass into op 12, v = e u, with e^-T from entry 9. In the reference model
p has the exponent field 1017 or 1018 over T from 23 (the lowest
``SWITCHOVER``) to 39.9375, and 1 or below only for T above 2^1021. At and
above T = 39.9375 the range select reads no exponential word and sets the
step to 0, so entry 9 holds +0 and op 0 leaves e = +0, whatever the tables
hold. Then v is +0 with either u, op 13 takes the negated v as +0, and F_0
and the upward recursion do not change. Both arguments take ``scan_en`` low.
With ``scan_en`` high during an evaluation every clock gate opens and a
context entry that is not written loads the FMA's result, so T and e^-T can
hold values that no evaluation produces. The interface gives no outcome for that case, because a scan shift
loses every register and the unit must then be reset.

Both mutants were applied to a scratch copy of the RTL, each in the lane
that the draw names, and all nine runs of the bench passed on them. A
monitor on the copies showed where each mutant is reached:

=======================================  =======================================
Mutant                                   Reached
=======================================  =======================================
1, false tie in lane 0                   2,901 cycles of ``directed``, 1,172 of
                                         ``workload`` and 980 of
                                         ``random_gaps``
4, flushed operand c at op 11 in lane 2  never in ``directed``, ``workload`` or
                                         ``random_gaps``, and at 15 issues when
                                         640 arguments from 2^509 to 2^1022
                                         were added to ``directed``, which
                                         still passed
=======================================  =======================================

The added arguments are not kept, since they cannot catch the mutant. The
unmutated bench passes all nine runs, with 4.000 cycles per result. The
command's prover did not decide either mutant on a design of this size, so
both stay survivors and the release bar of 26 stays missed by one at both
levels.

Top draw of release 2.0
-----------------------

The top's sign-off of run 115 catches 27 of 30 mutants over all modules and
19 of 20 in control logic, with the gate checker's extra bench; the
design's own bench alone, which binds at a release, catches 25 of 30
(83.3% against 85%) and 17 of 20 (85%). The release run 116 gives the same
draw and the same count. The five survivors of the design's own bench are:

=====  ==================================================  =========================================
Draw   Mutant                                              Analysis
=====  ==================================================  =========================================
1      ``low_zero_q`` stuck at 1 in the third range        "Top mutants 1 and 4" above: the same
       step's tie flag, lane 0                             line, and no output changes
4      bit 55 of operand c's flush constant for an         "Top mutants 1 and 4" above: reached only
       exponent field of 1 or below, lane 2                for T above 2^1021, where e^-T is +0
11     a capture station's reset term stuck at 1 in        gate checker: caught (reloads the zero
       dispatch station 6's valid enable                   that the station holds)
15     lane 1's range select gate enable stuck at 1        gate checker: caught (recomputes from a
                                                           frozen input register)
27     bit 17 of the accumulated entry, pin A of one       below: no output changes while at most
       of the OR terms of operand c's entry read, stuck    one context matches the plan slot
       at 0, lane 4
=====  ==================================================  =========================================

Mutant 27 sits on pin A of one of the ORs that ``entry_value`` is built
from: the OR of the entries that earlier pairs of context and entry number
selected. The entry number decodes to one entry, so pin A is 0 whenever the
mutated term's own pair is selected, unless a second context matches the
plan slot in the same cycle; when the pair is not selected, the term's
output is not taken. The mutant can change an operand only if
``plan_match`` has two bits set. Each context takes one evaluation, counts
the frames since it was allocated, and retires before that count wraps at
eight, and a lane allocates at most one context a frame, because the hub
starts evaluations only in their time slots; so no two active contexts share
a frame number, and the plan slot names one frame.

``make select-check`` binds a monitor of that property into every lane's
scheduler and runs all twelve runs of the design's bench with it. None of
the twelve fails, and each run selects one context on 1,200 (``min_reset``)
to 97,530 (``directed``) edges, with no edge of two. ``make
select-check-bad`` runs the monitor on a scheduler whose plan ignores the
frames, and it fails there, first in lane 1 at 3,738 ns with plan match
``000011``. A scratch copy of the RTL that clears bit 17 of the accumulated
value in every OR term of every operand read of every lane passed all twelve
runs of the simulator on the design's bench. The same copy with bit 17
cleared in the entry words themselves, pin B of the same ORs, failed the
workload run (result 1, F0 ``3fcd59bc426b3eb9`` against
``3fcd59bc427aceaa``) and the directed run, so the bench sees that bit of an
operand.

The design's own bench cannot catch any of the five: mutants 1, 4 and 27
change no output under any legal input sequence, and 11 and 15 change only
when a clock gate opens, which the gate checker of an extra bench sees. At a
release only the design's own bench counts, so the top's release bar of 85%
stays missed at 25 of 30. The design and the draw stay as they are.

A trial of the top's mutant group with ``patience = 10`` in a scratch copy of
the configuration (``signoff run signoff/bfu.toml --only mutants``, eight
cores, 612 s) gave the same survivors: the prover still ran each mutant under
a limit of 20 s of CPU time and noted that the design is too large for it. The
setting was not kept.
