Lane: first whole sign-off run
==============================

Run 4, ``signoff run signoff/bfu_lane.toml -D lane_dir=build/snap1/bfu_lane``,
on a copy of the routed lane of run 2 (commit 7828144), 48 minutes. The copy
kept the run's inputs fixed while the flow went on. The lane's port budgets
were changed to the 180 ps crossing while the run was under way, so the
run read the old budgets in its configuration and the new ones in the SDC.
The sdc and slack items that follow from that mix are not findings.

Result
------

22 checks passed, among them bench, coverage (100% of lines and branches),
gatesim, equiv, rtl, crossings, structure, routing (no router marker), lvs,
grid, power and ir::

    PASS  ir           2 of 2 items passed
    figures: power_mw=54.85 ir_drop_pct=0.759 clock_latency_ns=0.259 clock_skew_ns=0.037
    FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
                       at (19.09, 74.92) in bfu_lane; stock blocks have none
    FAIL  electrical   fail slew/func/SS: 154 pins over; worst u_input.in_data[51]/SE 0.5567 ns (at most 0.32)
                       fail port_buffers: 1 ports meet logic with no buffer or pad between: arg_valid
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
    ERROR record       runs/signoff.csv has no row for bfu_lane

Diagnosis
---------

The slew misses are all on scan-enable pins of the input register, whose
scan_en buffer tree leaves a 0.56 ns edge at SS. arg_valid fans out to the
input register's gate and data without a port buffer. The one DRC marker is a
via on M1 beside the west pins. The mutant draw over the lane's modules alone
leaves six survivors, four of them in enable terms that change no output.

Fix
---

The next lane run buffers scan_en by a tree that reaches every input-register
pin, puts a buffer on every input port, and carries the RTL path fixes and the
new track offsets. The DRC marker is looked at on that run's layout.

==================  =============  ===========
figure              run 4          limit
==================  =============  ===========
IR drop             0.76%          1%
power               54.85 mW       (estimate)
clock latency       259 ps         about 250
clock skew          37 ps
coverage            100% / 100%    90% / 90%
mutants             24 of 30       26 of 30
==================  =============  ===========

Not judged in this run: the slack at the new budgets (see the next lane run),
and drc beyond the 73 of 361 windows that the deck drew.
