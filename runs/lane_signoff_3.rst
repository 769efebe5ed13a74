Lane: third whole sign-off run
==============================

``signoff run signoff/bfu_lane.toml --record`` on the lane of run 20 (commit
c5bcded, ``make lane-gds lane-views`` with eight threads), with the pending
rows of commit 24f29c0. The run took 47 minutes. It wrote
``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL bfu_lane (not signed off): 24 passed; failed: slack, record; open: mutants, electrical

Every timing item passes. ``slack`` and ``record`` fail only because the
pending rows ``bfu_lane:slack`` and ``bfu_lane:record`` named misses that are
gone, and the rows were then removed::

    slack | pending/* | nothing fails under the pending row bfu_lane:slack: remove the row
    record | pending/* | nothing fails under the pending row bfu_lane:record: remove the row

Two items stay open:

    mutants | all | 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    electrical | port_buffers | 1 ports meet logic with no buffer or pad between: scan_out[1]

The five surviving mutants change no output (runs/mutants.rst). Chains 1 and
3 end on a flop's output, since the chain stitch puts an inverter only at
the end of an odd chain; an inverter at the end of chains 0 and 2 counts as
a buffer, and chain 3 got a repair buffer. The fix is a buffer at the end of
every even chain in the scan stitch, which this run does not have.

Figures
-------

=======================================  ==========  ==========
figure                                   run 9       run 20
=======================================  ==========  ==========
setup, func SS                           -14.3 ps    +7.5 ps
setup, func TT / FF                      met         +54.1 / +76.5 ps
hold, func FF                            met         +7.4 ps
slew over the limit                      32 pins     0
ports without a buffer                   4           1 (scan_out[1])
clock latency / skew at SS               n/a         262 / 31 ps
power (workload)                         56.36 mW    56.54 mW
IR drop                                  0.68%       0.72%
DRC, LVS, gate-level simulation          pass        pass
coverage, lines and branches             100%        100%
mutants, default draw (run 4 for run 9)  24 of 30    25 of 30
placed cells                             n/a         58,957
=======================================  ==========  ==========

Of the 56.54 mW, 35.5 mW is the SRAMs' power from their Liberty view, so
power and IR drop are estimates.

Repeat on the final RTL
-----------------------

The lane's assertions changed after this run (commit 281427f), which the
top's ``levels`` check noticed, so the whole run was repeated as run 29 on
the same layout; the synthesized netlist of the new RTL is byte for byte the
one of run 20. With the two stale pending rows gone::

    SIGNOFF OPEN bfu_lane (not signed off): 25 passed; open: mutants, electrical

The figures are those of run 20.
