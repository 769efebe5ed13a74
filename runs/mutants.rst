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
