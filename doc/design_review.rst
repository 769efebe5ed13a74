=================================
Boys function unit design review
=================================

The plan was reviewed against the requirements before design work, and again
after a later change. Each row gives a case that fails under the plan as it
was, its severity, the fix now in the design or the reason for none, and the
test or run that covers it. No target was eased. Rows 1 to 12 come from the
first review and rows A and B from the later one. Rows C and D were found
afterwards, row D by the first placement of the lane.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Lane 0 gets evaluations at cycles 0, 32, 64 and 96, the source pauses
       for one cycle, and the fifth arrives at 129. Its operations fall one
       cycle off the slot table and meet those of the three evaluations in
       flight on the one FMA.
     - Serious
     - Dispatch by time slot from a 32-cycle frame counter that ``hold``
       freezes. Lane k's slot is frame cycle floor(32k/``LANES``).
     - ``random_gaps`` run (gaps of 1 to 40 cycles at full load). Lane
       assertion on start spacing.
   * - 2
     - T = 39.95 gives j = 320, past the last exponential word. The word
       read is never loaded, and a NaN there reaches every order.
     - Serious
     - exp(-T) is taken as 0 where j would be 320 or more (T at or above
       39.9375), at a cost of at most 6e-20.
     - ``directed`` run at T = 39.9375, 39.95, 39.999 and 40.0.
   * - 3
     - The kit's SRAM model ORs a write into the old word and starts at X.
       Loading 1.0 leaves 54 bits unknown, and 0.5 written over 1.0 reads
       back 1.0.
     - Serious
     - The project's own SRAM model with a plain write, named in the
       sign-off configuration. The specification gives the reason.
     - ``table2`` run (load, evaluate, load a second table, evaluate).
   * - 4
     - ``hold`` rises in the cycle after a window read. The SRAM sees an edge
       without a read, its model drives X, and the held window register
       loads it.
     - Serious
     - Each SRAM clock passes a separate gate, enabled only with a read or a
       write and no ``hold``.
     - ``backpressure`` run with ``res_ready`` toggled at random.
   * - 5
     - A context's busy flag sits behind a closed clock gate during a
       synchronous reset, keeps its power-up value, and later retires a
       result that was never dispatched.
     - Serious
     - Every gate enable is (own enable or reset) and not ``hold``, and
       ``hold`` resets to 0. The lane registers ``hold`` as ``hold`` and
       ``rst_n``, so every gated group clears in the lane's second reset
       cycle. The minimum reset length is 4 cycles.
     - Four-state simulation. ``min_reset`` run from a random state.
       ``reset`` run with an argument in the first cycle after reset.
   * - 6
     - ``hold`` cannot reach all 200 clock gates of a column-3 lane in one
       cycle. At SS the path misses by 70 to 105 ps after skew and OCV.
     - Serious
     - ``hold`` is registered again in each lane, the hub's dispatcher and
       stations use a copy delayed by one register, and the FIFO keeps one
       more entry free.
     - Flat timing of every link at SS with extracted parasitics. FIFO
       overflow assertion in the ``backpressure`` run.
   * - 7
     - The cell estimates leave out 2,010 feedthrough wires and about 670
       link buffers in each lane and about 4,000 tied inputs at the top. A
       lane comes to 40,700 to 42,700 cells.
     - Serious
     - One strong buffer for each feedthrough wire and lane, tie cells shared
       among pins. The first synthesis counts each level and corrects the
       planned size. The cell ceilings are twice the estimates.
     - First synthesis and placement records in ``runs/`` (44,244 cells in
       a lane, and 18,213 of the top's own against the planned 30,000).
   * - 8
     - The column-3 lanes' unused east-edge inputs have no room for their tie
       cells.
     - Minor
     - An east strip of at most 12 um in the outline.
     - Floorplan check in CI and the top's structure check.
   * - 9
     - Throughput measured from the first argument counts the pipeline fill.
     - Minor
     - Measure from the first to the last result of the sustained run. The
       goal is 32/``LANES`` cycles for each result.
     - ``workload`` run, ``FIGURE cycles_per_result``.
   * - 10
     - The asymptotic chain is long, so the lane needs more contexts than
       assumed. One term of the exponential correction misses the target at
       T = 24.
     - Minor
     - ceil(L/32) contexts, 6 at L = 190. F_0 keeps two correction terms.
     - Model error sweep over T from 20 to the largest double at every
       order (one term gives 1.55e-14 over T from 24 to 30). ``directed``
       run at T = 24 and just below.
   * - 11
     - T = +Inf gives NaN through the Newton iteration.
     - Minor
     - Range select flags +Inf, and the lane returns zeros in its usual slot.
     - ``directed`` run with T = +Inf.
   * - 12
     - -0 and negative subnormals fall under both the zero rule and the
       negative rule.
     - Minor
     - A zero or subnormal of either sign is read as +0 before the sign
       test.
     - ``directed`` run with +0, -0 and the smallest subnormals of both
       signs.
   * - A
     - The top's IR-drop check has no figure for the lanes' current. The
       top's limits have no power table, yet 8 x 16 x 2 mW = 256 mW of SRAM
       power and the lanes' logic power enter at the lanes' M6 supply pins.
     - Serious
     - None needed. At the top the sign-off command gives a hardened block
       its own run's power by default, which includes its SRAMs (2 mW each
       by the lane's limits) and its logic at the workload. The top's run
       must show each lane's power.
     - The top's IR-drop run (|TBD-ir-top|).
   * - B
     - The port delays (315 ps and 405 ps) are given against ``core_clk`` at
       the corner port and ignore the neighbours' insertion delay. With
       propagated clocks a 900 ps input path appears to pass, and outputs
       launch late.
     - Serious
     - The SDC references the port delays to the mean clock arrival at the
       port registers (``at_mean_arrival`` of the sign-off command). This is
       the same as the neighbours' registers seeing the matched insertion
       delay.
     - The sign-off ``sdc`` and ``clocks`` checks, and the flat timing run.
   * - C
     - Scan shift opens every SRAM clock gate through its test enable while
       the SRAM controls come from shifting flops, so a shift could write
       any word.
     - Serious
     - Each SRAM wrapper blocks the chip enable and the write enable while
       ``scan_en`` is high.
     - The scan shift simulation (``scripts/scan_shift.py``) through every
       chain. The tables' survival is not yet a directed test. The testbench
       keeps ``scan_en`` low, so no run shifts and then evaluates with the
       old tables.
   * - D
     - The plan gives 70 ps for each feedthrough crossing. One ``BUFx12f``
       across the 184 um lane of the first placement gave about 105 ps on
       M6 and 180 ps with average wires. The longest link takes three
       crossings.
     - Minor
     - A budget of 110 ps for each crossing. The longest link then keeps
       about 288 ps for skew and OCV, and 112 ps after them.
     - Flat timing of every link.
