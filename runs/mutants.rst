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
which change no output. The first two were not analysed in full: the
multiplier's flag is of the class of mutants 15 and 21 of the lane draw, and
the halving constant matters only for exponents of 1 or below. They stay
listed in signoff/pending.
