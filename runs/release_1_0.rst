Release 1.0: the release bars
=============================

``signoff run --release`` judges the release bars, at which nothing may be
open and only the design's own bench counts for mutants. It ran once on each
level of release 1.0, on databases rebuilt by ``make views`` at commit
21136f6: run 51 on the lane and run 59 on the top. The top's rebuilt DEF has
the SHA-256 e84b5aa3a1184acedd646c566f5a5b8ea8f46636e83b524e141addc6a45ad54f
and the lane's 246244f5bcaf8e1fe7c40b6ca3c8610d75b707b0886e4ba1517dd5a8fe636b44.
Run 48's own hashes were not recorded. Run 50 found its clean-checkout DEFs
equal to those of runs 33 and 48, and run 62 below rebuilt the tagged commit
with the same hashes as this rebuild.

Verdicts
--------

Both runs end SIGNOFF FAIL, on the mutant bar alone::

    bfu_lane  FAIL  mutants  1 of 2 items passed
              fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF FAIL bfu_lane (not signed off): 28 passed; failed: mutants

    bfu       FAIL  mutants  1 of 2 items passed
              fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL bfu (not signed off): 29 passed; failed: mutants

=========================  ====================  ====================
Figure                     Lane (run 51)         Top (run 59)
=========================  ====================  ====================
Mutants, design's bench    25 of 30 (bar 26)     25 of 30 (bar 26)
Control mutants            18 of 20 (bar 14)     17 of 20 (bar 14)
Setup at SS                +20.8 ps              +27.8 ps
Hold at FF                 +9.8 ps               +9.8 ps
Power at the workload, TT  55.9 mW               453.8 mW
Every other check          pass                  pass
=========================  ====================  ====================

Every other figure equals runs 37 and 49. The five survivors of each draw
change no output under any legal input (``runs/mutants.rst``, which now
proves top mutants 1 and 4 as well), so no test that the bench could gain
catches them, and the design and the draw stay as they are. The bar is
therefore missed at both levels, and release 1.0 stays signed off by the
whole runs without ``--release`` (runs 37, 49 and 50).

Run 58 is the lane's whole sign-off on the same rebuilt database, without
``--release``: SIGNOFF PASS, 29 checks with the lock, the gate checker's
extra bench catching 26 of 30 mutants. The top's sign-off of release 1.1
needs such a run of the lane, since it checks that each hardened block has
passed a whole run of its own.

Run 62: the tagged 1.0 rebuilt
------------------------------

A clean clone checked out at tag ``v1.0`` (commit 34520bf) built the lane and
the top to GDS with ``make lane-gds lane-views`` and
``make TOP_LANE_VIEWS=routed top-final``. Its DEFs have the SHA-256 above, the
same as the 1.0 databases that the 1.1 checkout builds (runs 51, 59 and 61).
So the ECO work has left the 1.0 database as the tag builds it. Run 50, from
the same commit, had found its DEFs equal to run 48's, so this is run 48's
DEF as far as the records go.
