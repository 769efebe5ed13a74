Lane: second whole sign-off run
===============================

Run 9, ``signoff run signoff/bfu_lane.toml -D lane_dir=build/snap2/bfu_lane``,
on a copy of the routed lane of run 8 (lane RTL of 1fb126f, constraints of
0e7560e).

Result
------

Against run 4, the DRC marker is gone, setup is within 15 ps and hold is met
in every mode and corner::

    PASS  lvs, routing, gatesim, rtl, equiv, coverage, crossings, power, ir
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.014275 ns, arg_data[76] to u_input.in_data[76]/D;
          20 of 19780 endpoints miss, by 0.06072 ns in all
    OPEN  electrical   slew/func/SS: 32 pins over; worst rebuffer6958/A 0.351 ns (at most 0.32)
                       port_buffers: arg_data[30], arg_data[31], hold, rst_n
    OPEN  mutants      all: 24 of 30 caught
    ir    Percentage drop: 0.68 %

Diagnosis
---------

The setup miss is the link-input budget (730 ps after the reference
register's late clock arrival) against the input register's early one, the
split's own 40 ps of pessimism. The slew misses are on buffers that the
router's repair added on long link nets, and four link inputs reach logic
through a repair buffer that is not at the port. The lane's own mutant draw
keeps the survivors in enable terms that change no output.

The timing audit passed sdc (with the 180 ps budgets), clocks, constrained
and exceptions. The run's verdict was FAIL only because the drc and sdc rows
of signoff/pending no longer had anything under them; both rows are removed.
With them gone the open checks are slack, electrical, mutants and record.
Power at the workload is 56.36 mW.

==================  =============  =============
figure              run 4          run 9
==================  =============  =============
setup at SS         -219.5 ps (1)  -14.3 ps
hold, worst         +5.0 ps        met
DRC markers         1              0
IR drop             0.76%          0.68%
mutants             24 of 30       24 of 30
==================  =============  =============

(1) run 4 timed the old layout against budgets changed during the run.
