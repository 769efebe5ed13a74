=================================
Boys function unit design review
=================================

The plan was reviewed against the requirements before design work, and again
after a later change. Each row gives a case that fails under the plan as it
was, its severity, the fix now in the design or the reason for none, and the
test or run that covers it. No target was eased. Row N records a target
that the first lane missed and that the lane with the result link in two
beats meets. Rows 1 to 12 come from the first review and rows A and B from the
later one. Rows C and D were found afterwards, row D by the lane's placement
and routing. Rows E to M were found by the review of the revised lane
schedule (a 5-stage FMA, op k at S + OFFSET(k)). Row F lies outside that
change. Row N was found by the lane's first route, row O by the top's
detailed route and row P by the lane's clock tree. Rows Q to W were found by
runs 10 to 18, which took both levels through detailed routing with the
corrected pin tracks, and rows X to Z by the top's first whole sign-off run
(run 28). Rows AA to AD were found by the review of the result link in two
beats, and the cases of that review that passed are listed after the table.
Rows AE to AI were found by runs 28 to 34, rows AJ and AK by runs 41
to 48, and row AL by the review of release 1.1. Rows AM to AP were found by
the review of the release 2.0 plan, and rows AQ and AR by the 2.0 runs.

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
       39.9375), at a cost of at most 7e-20 (row J).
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
     - ``workload`` run, ``bench_cycles_per_result``.
   * - 10
     - The asymptotic chain is long, so the lane needs more contexts than
       assumed. One term of the exponential correction misses the target at
       T = 24.
     - Minor
     - ceil(L/32) contexts, 6 at L = 191. F_0 keeps two correction terms.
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
     - The top's IR-drop run, not yet run. The lane's own run gives
       54.85 mW and 0.76% IR drop (run 4, runs/lane_signoff_1.rst).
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
       M6 (run 1), and the routed lane 174 ps: 34 ps in the buffer and
       134 ps in a 229 um wire with the band jog (run 2). The longest link
       takes three crossings.
     - Serious
     - The budget went from 70 to 110 ps after placement and to 180 ps
       after routing. The lane's SDC gives each arc 220 ps, because an arc
       timed at lane level pays about 40 ps of clock pessimism. The longest
       link keeps 90 + 100 + 3 x 180 + 40 + 25 + 27 = 822 ps, so 78 ps
       remain for skew and OCV, against 61 ps of measured skew (run 3).
     - Flat timing of every link, not yet run.
   * - E
     - The 110 ps crossing budget holds only on M6. In the first lane
       outline (159 um high) the 84 um of SRAM rows give 1,312 M6 tracks and
       the 73 um band 1,140, against 2,680 west-edge pins. At least 214
       feedthrough wires of slots 0 and 1 then run on M4, where a crossing
       took about 180 ps. A column-3 argument link with two M4 crossings
       needs 935 ps against 900 ps.
     - Serious
     - The lane is made taller, 184.356 x 187.920 um at 55% (row N).
       Feedthrough pins are placed on M6 first. The routed crossing is
       174 ps (row D).
     - Flat timing of the column-3 links at SS with extracted parasitics.
       Floorplan check of pin layers.
   * - F
     - The outline of about 2.2:1 cannot be met with the first lane. At
       184 x 159 um the top comes to about 2.47:1.
     - Serious
     - The taller lane (184.356 x 187.920 um), a hub column of 49.734 um at
       20% fence utilization, four 10.8 um channels and a 10.8 um east strip
       give 843.318 x 388.800 um, 2.17:1 (run 3,
       runs/top_clock_trunk.rst).
     - The top's floorplan check.
   * - G
     - The window register's timing was given two ways, with the address in
       cycle 1 and with a reload in cycle 37, which do not agree on when the
       window register loads.
     - Minor
     - One statement that follows the RTL. With range select at 5 stages
       the SRAMs are read at the end of cycle 5 and the window register
       loads at the end of cycle 6, so it holds the evaluation's words from
       cycle 7 to cycle 38. Op 6's word is copied in cycle 7.
     - ``workload`` and ``random_gaps`` runs (back-to-back Taylor
       evaluations in one lane).
   * - H
     - The wait for a slot was given as at most 32/``LANES`` cycles, which
       fails below eight lanes. With ``LANES`` = 5 the slots are frame
       cycles 0, 6, 12, 19 and 25, and the wait can be 7 cycles.
     - Minor
     - The bound is ceil(32/``LANES``) cycles.
     - The slot formula. No run simulates ``LANES`` = 5.
   * - I
     - The interface said that no packet is accepted while the unit is
       held, but the input stage is not held. With ``hold_d`` rising in
       cycle c and ``arg_valid`` high, packets are accepted at the end of
       cycle c (input register) and c + 1 (spare entry), and ``arg_ready``
       falls in cycle c + 2.
     - Minor
     - The interface gives exactly this sequence.
     - ``backpressure`` run.
   * - J
     - The bound of 6e-20 for taking exp(-T) as zero from T = 39.9375 is
       exceeded. The model gives 6.2e-20 at order 4 and 6.92e-20 at
       order 8.
     - Minor
     - The bound is at most 7e-20, stated with those figures.
     - ``directed`` run at T = 39.9375, 39.95, 39.999 and 40 against 1e-14.
   * - K
     - The FIFO depth given for the rejected credit scheme (about 30
       entries) was stale. The round trip is 3 + 191 + 3 = 197 cycles, so
       about 49 entries at one result every 4 cycles, with 48 evaluations in
       flight in eight lanes of six contexts.
     - Minor
     - The specification gives the corrected depth. The choice of
       ``hold`` over credits stands.
     - None needed, since the figure describes no behaviour of the unit.
   * - L
     - The window in which a table write meets a reset was a placeholder.
       With r the first cycle with ``rst_n`` low, a write that the
       dispatcher takes in cycle r - 1 or earlier is written, and one taken
       in cycle r or later is lost, because the lanes are in reset from
       cycle r + 2. A write accepted earlier but still waiting behind an
       evaluation under the drain rule (up to about 197 cycles, longer under
       hold) is lost too.
     - Minor
     - The interface gives these cases, says that the outcome of a table
       write accepted less than its drain time before a reset is not
       defined, and requires that software does not reset the unit during a
       table load.
     - Not tested.
   * - M
     - The throughput figure had two names.
     - Minor
     - The sign-off figure is ``bench_cycles_per_result``, which the
       testbench prints as ``FIGURE cycles_per_result``.
     - ``workload`` run.
   * - N
     - At the required 62% starting utilization the lane (184.356 x
       159.030 um) overflowed global routing on 21,302 edges, with the
       feedthrough wires taking 74% of M6 (run 2,
       runs/lane_first_route.rst).
     - Serious
     - The result link goes in two beats of 294 bits (rows AA to AD), so a
       lane carries 1,128 feedthrough wires instead of 2,010. The lane
       starts at 61.9% in a core of 172.206 x 175.770 um and a die of
       174.366 x 177.930 um (run 30). With the one-beat link it had started
       at 55% in 184.356 x 187.920 um.
     - The floorplan check (61.9% of a 30,269 um^2 core, run 30) and the
       lane's routing (24 tracks of overflow on 24 edges after global
       route and no marker after detailed route, run 33). The lane's
       sign-off on that outline (run 37).
   * - O
     - The top's detailed route stopped with DRT-0073 on 3,122 pins of the
       four south-row lanes. Mirrored in MX, a lane's M6 pins cannot lie on
       the kit's M6 tracks while its M4 pins lie on M4's (run 3).
     - Serious
     - The M6 tracks of the lane and the top are at a 20 nm offset instead
       of the kit's 16 nm. North-row lane origins are multiples of 192 nm,
       and a south-row lane's origin plus the lane height is 168 mod
       192 nm.
     - The top's detailed route, not yet run with the new tracks.
   * - P
     - With 180 ps crossings, ``arg_valid`` reaches a column-3 lane 730 ps
       after the clock, too late to enable the input register's clock gate.
       The lane after its clock tree missed by 124 ps on that path.
     - Serious
     - The link registers (valid and data) load in every cycle without
       ``hold`` and are gated by ``hold`` alone. The hub's station changes
       its data only with a packet, so the registers hold the same values.
     - The lane unit bench and all eight testbench runs.
   * - Q
     - One ``BUFx12f`` for each wire and lane drives about 230 um of wire
       and leaves 0.43 ns of slew at the lane's edge, against 0.32 ns. At
       the top the slew grew from crossing to crossing, and a column-3
       result reached the hub with 0.61 ns (run 11).
     - Serious
     - Each feedthrough wire has a second ``BUFx12f`` halfway across the
       lane, placed by the floorplan in the free site nearest the middle of
       its wire. A crossing now measures 176 ps with 121 ps of slew at the
       lane's edge (run 10). This departs from the plan's one buffer for
       each wire and lane.
     - The lane's feedthrough report and the sign-off command's electrical
       check at both levels.
   * - R
     - The top's rows ended on the lanes' edges, so their M1 and M2 rails
       touched the lanes' obstructions (8,376 shorts), and the hub's cells,
       packed at a density of 0.55, left about 3,800 markers in the middle
       of the hub column (run 6).
     - Serious
     - Rows keep 0.216 um from a lane's east and west edges and 0.6 um
       from its north and south edges. The hub is placed at a density of
       0.30 with routability, over the whole column. Run 11 left 771
       markers.
     - The top's detailed route.
   * - S
     - The top's M7 straps, two to a channel, stood as close as 0.22 um to
       a lane's edge. Their vias from the rails to M7 lie on the M4 and M6
       tracks of the lane's pins, and the router left 8,600 markers beside
       lanes 1 and 3 (run 12).
     - Serious
     - The power grid step sets the straps' offset to the value that keeps
       them farthest from every lane edge (0.92 um from the strap's edge).
       Run 13 left 6 markers.
     - The top's detailed route.
   * - T
     - Unused slots were tied at the top on both sides of every channel:
       8,040 lane inputs on 510 tie cells beside the lanes' edges.
     - Minor
     - An unused slot is joined to its neighbours like a used one, so that
       only the row's ends are tied: 4,020 inputs on 258 tie cells. The
       joined slots carry constants.
     - The testbench and the top's equivalence check.
   * - U
     - The top's tree is balanced on placement estimates. On extracted
       wires the trunk took 65 to 82 ps a stage, and the lanes' registers
       came at 715 to 871 ps against 823 to 916 ps for the hub's (run 18),
       which cost the links from the hub to the far lanes about 150 ps.
     - Serious
     - After detailed route, the route repair stage measures the arrivals on
       extracted wires and lengthens or shortens each column's delay chain
       until the lanes' registers meet the hub's mean. Run 23 reads 896 to
       1,009 ps over both levels, a spread of 112 ps. Since run 48 it also
       trims the hub's branch chains that routing made late, and aims each
       column's latest lane register 10 ps before the hub's latest: 559.2 to
       624.3 ps over both levels, within the 650 ps limit.
     - The top's route repair stage and the clock latency check on the
       final netlists.
   * - V
     - A capture station's clock gate took the link's valid as its enable.
       The valid arrives at the end of the longest link, and the gate's
       clock runs ahead of its registers: the gating check missed by 285 ps
       (run 13). Without the gate, the valid still fanned out to 588 mux
       selects through 340 ps of buffers (run 14).
     - Serious
     - The station notes the valid in a register and loads the word one
       cycle later, which is safe because a lane changes its result word
       only with its next result, at least 32 cycles later. An assertion
       checks this in every run. The result transport grows from 3 to 4
       cycles, the limit.
     - The testbench's eight runs with the assertion, and its failure on a
       changed word (``make check-capture-hold-bad``).
   * - W
     - The lane's link input registers were placed toward their loads, so
       an input pin such as ``arg_data[53]`` carried 32.6 fF of wire in the
       lane's timing view, and 20 link inputs missed setup by 14.3 ps at
       sign-off (run 9). Four input ports fed logic without a buffer.
     - Serious
     - The input registers are fenced beside the west-edge pins of the own
       link, and every input port that meets logic other than a register
       gets a buffer beside its pin.
     - The lane's sign-off (run 10).
   * - X
     - A clock net and its driving buffer had one name. The netlist then
       declared both, which stopped the sign-off's gate-level simulation
       and left the trunk out of its SPEF (run 23).
     - Serious
     - Clock nets take a ``_net`` suffix.
     - The sign-off's gatesim and parasitics checks (run 28 and its rerun).
   * - Y
     - The func-mode false path on ``scan_in`` makes it an asynchronous
       input, and the lanes' assertions fired in gate-level simulation
       before the reset reached them from the hub (run 28).
     - Minor
     - ``scan_in`` is listed as static in func mode with its reason, and
       the lanes' assertions start after the first reset, as the hub's do.
     - ``signoff run --only gatesim,crossings`` after run 28: 16 of 16 and 3
       of 3.
   * - Z
     - The top's hold repair left the scan inputs into the hub's chains
       130 ps short in shift mode, and the grid's M8 and M9 straps, 21.6 um
       apart, drop 2.10% at the lanes' supply pins (run 28).
     - Serious
     - None yet. A delay chain at each hub chain's scan input and M8 and M9
       straps at half the pitch are the fixes that the next layout needs.
     - Listed in signoff/pending.
   * - AA
     - With the result link in two beats, a result whose lane ``res_valid``
       is high in cycle t is in the station's low register at t+2, in its
       high register with ``valid`` at t+3 and at the FIFO head at t+4,
       against t+1 and t+2 with one beat. The latency rises by two cycles,
       not one (199, not 198), and result transport is 4 cycles, which is
       the limit. A count of the registers on the path gives 2 for either
       half, because the low half waits a cycle on the link and the high
       half a cycle in the staging register.
     - Minor
     - None needed in the design. With one beat the station's ``valid`` was
       loaded at t+2, not t+1, so the latency rises by one cycle to 198, as
       a monitor bound into the top-level bench measured against the
       one-beat RTL (197). Result transport is 4 cycles, at its limit, and
       the specification says so.
     - check-transport counts register stages, not cycles, so the cycle
       count rests on the specification and that one measurement. A
       latency check in the bench is not written yet.
   * - AB
     - The hub's delayed ``hold`` copy is high in cycles t+3 and t+4 of a
       result whose lane ``res_valid`` was high at t. The station's
       ``valid``, loaded at edge t+3 and then frozen, reads 1 in cycles t+3
       to t+5, and a collector that writes whenever a station's ``valid``
       is 1 puts the word into the FIFO three times. The changed plan
       freezes the station's ``valid`` but does not say that the
       collector's write is held too.
     - Serious
     - Already so in the design. The collector writes a station's word only
       in a cycle in which the delayed ``hold`` copy is low, so the write is
       frozen with the station.
     - The hub testbench (tests/unit/hub) raises ``hold`` in cycles t, t+1
       and t+2 of transfers at 5 to 8 lanes and checks every result once.
       A ``hold`` that starts exactly at t+3 is not yet a directed case.
   * - AC
     - A register read is accepted directly behind an evaluation and waits
       until no evaluation is in flight. The changed plan splits the
       station's registered link valid (``seen``, t+1) from its ``valid``
       (t+3) but does not say where flight ends. If the evaluation leaves
       flight at ``seen``, the read is released in cycle t+1 or t+2 and its
       response can be written into the FIFO at t+2 or t+3, ahead of the
       result written at t+4. A response then leaves before an earlier
       result.
     - Serious
     - Already so in the design. The dispatcher's in-flight count falls
       with the collector's write into the FIFO, not with ``seen``, and an
       assertion fires on a result with no evaluation in flight.
     - The config run of the top-level bench checks responses in order. A
       read accepted directly behind an evaluation on every lane is not yet
       a directed case.
   * - AD
     - Four equal pin groups of 376 on the 174.5 um west edge are 43.6 um
       tall, and the outer two lie over the 42.00 um SRAM rows, where M6 is
       the only horizontal layer. Each has 656 M6 tracks for 376 pins (57%)
       before the straps, so a pin placement that keeps one free track
       between pins finds 328 places and leaves 48 pins out. The east-edge
       group over an SRAM row is the same.
     - Minor
     - Pins over the SRAM rows go on adjacent M6 tracks between the straps,
       or the groups are moved toward the band so that each reaches M4. The
       edge as a whole has 4,611 horizontal tracks on M4 and M6 for 1,504
       pins (33%).
     - The lane's pin placement with no pin left out, the floorplan check
       on pin sides and layers (scripts/check_floorplan.py) and zero
       overflow in the lane's global route.
   * - AE
     - The flow's shift-mode hold repair read the SDC again on top of func
       mode, and the func mode's false path from ``scan_in`` stayed in
       force, so -130 ps of shift hold at the hub's scan inputs was never
       repaired (run 28).
     - Serious
     - The func mode's scan exceptions are dropped before the shift round.
     - The top's whole sign-off run (run 38).
   * - AF
     - The top's delay chains stood closer than their cells' width, and the
       legalizer moved the trunk and the lanes' chains up to 610 um, so the
       lane pins came 120 to 160 ps late (run 31).
     - Serious
     - Chain cells stand a site apart, the trunk, taps and lane chains are
       held, and only the tree's new cells are legalized.
     - The tree stage's displacement report, 88 um at most (run 36).
   * - AG
     - At 20% fence utilization the hub column overflowed 1,208 global-route
       edges along its east edge with the two-beat links, and hub paths
       detoured to -232 ps (run 31).
     - Serious
     - The hub column is sized at 16%, 65.772 um wide.
     - Global route overflow of 71 tracks and +48.4 ps at SS (run 36).
   * - AH
     - The routed scan enable slew repair runs with the case analysis
       lifted and put weak buffers on functional paths: -30.2 ps in the lane
       (run 30) and -37.0 ps in the top (run 34).
     - Serious
     - The lane repairs timing again after it, and the top holds every net
       but the scan enable tree during it.
     - Runs 33 and 36, and both levels' sign-off slack (runs 37 and 38).
   * - AI
     - The router jogged nets through M1 between M2 tracks, and two jogs
       sat on cells' V0 cuts (V0.M1.AUX.3, run 32).
     - Serious
     - Signals route on M2 and above at both levels, with M1 for pin access
       alone.
     - The lane's DRC (run 35) and the top's (run 38).
   * - AJ
     - The flat timing session took its port reference from the mean clock
       arrival over both levels' registers, 58 ps before the mean over the
       unit's port registers at FF, and read -9.2 ps of hold on input ports
       that the top's own sign-off passed (run 41 layout).
     - Minor
     - The flat session references the port delays to the top register
       nearest the mean over the top's registers, as the top's sign-off does.
     - check-flat-timing (run 41 layout and after).
   * - AK
     - The insertion delay was 810.5 ps against 650 ps (run 38 layout): the
       trunk's buffers spent most of each stage inside the cell, a gate that
       stayed whole stood 200 um from its registers, and branch chains sized
       on placement estimates made chained branches the latest once routed.
     - Serious
     - An inverter trunk, every gate at its registers, tall gates copied,
       ICGx4 gates, and chains trimmed and lanes aimed on extracted wires
       (runs 43 to 48).
     - check-latency: 624.3 ps, skew 65.1 ps (run 48 layout).
   * - AL
     - ``c_forward_result`` and operand c's forward path, and
       ``b_forward_exp``, in the lane scheduler are 0 under every legal
       input sequence (*Mutant runs of the top-level bench*, the lane's
       draw). The logic serves no function, against the rule that every
       cell does. Synthesis of the 1.0 lane RTL with both signals tied low
       gives 95 cells fewer (45,719 against 45,814, 28.4 um2 of 18,512 um2),
       which is what the dead logic holds in the 1.0 lane netlist (run 63).
     - Minor
     - Remove both forwards at the lane's next RTL revision. The lane's RTL
       stays frozen through releases 1.1 to 1.3, whose changes are made on the
       routed layout, so the logic stays there until then. The mutant draw
       plays no part in this decision.
     - ``make review-dead-logic`` at commit b44b408 (run 63). Release 2.0
       removes both forwards, and its synthesis gives 95 cells fewer (run 74).
   * - AM
     - The 2.0 plan set the lane's goal at 50,300 placed cells with no change
       that could reach it. Removing every one of the 1.3 lane's 2,789 hold
       buffers and the 95 dead cells leaves 53,020. The scan order removes
       most hold buffers, and setup repair (7,047 cells) is untouched.
     - Serious
     - Three further attempts on the lane were run and recorded: timing-
       driven placement that leaves the netlist alone, synthesis with less
       added uncertainty, and setup repair without rebuilt logic. None
       gained, so the goal stands open with its best figure and cause.
     - Runs 75, 77, 78 and 89, ``make cell-kinds``, ``signoff/pending``.
   * - AN
     - The power goals of 26.0 mW a lane and 215 mW for the unit allow more
       than 1.3 draws on the same terms (23.89 mW and 197.9 mW), and the
       SRAM share left in them is the typical-only Liberty figure.
     - Minor
     - The goals stay as set for the release. The record compares 2.0 with
       1.3 on the same terms and marks the SRAM share as an estimate. The
       IR-drop check keeps the fixed 2 mW for each SRAM.
     - ``make power-groups``, release record.
   * - AO
     - The plan's delay-cell example left out the 12 ps routed hold margin
       and the 5% early derate. An end that misses by 30 ps needs 42 ps, two
       ``HB4xp67`` cells at 33 ps each. The lane's routed repair command
       repairs setup and hold together and kept the bar on delay cells.
     - Minor
     - The specification gives the margin and the derate. The lane's own
       hold repair after the routed rounds uses the delay cells, and the
       routed rounds keep the bar because they also repair setup.
     - Cell counts by kind of runs 88 and 92.
   * - AP
     - The hub's chains are grouped by clock gate after global placement,
       but the clock tree stage later copies the gates of the capture
       stations and FIFO entries, so that about 160 hops of the hub chains
       join two copies' branches.
     - Minor
     - No change. Hold cells drove 217 of the hub's scan inputs in run 96,
       against 2,370 in 1.3, so the hops between copies cost little.
     - Hold-cell loads of run 96.
   * - AQ
     - Hold repair in shift mode times setup against the 5 ns shift period.
       With delay cells allowed it put two ``HB4xp67`` cells (220 ps at SS)
       on the path from ``res_ready`` to the FIFO count, which then missed
       setup in func mode by 119.7 ps.
     - Serious
     - Shift-mode hold repair keeps the small buffers. Only func-mode
       repair, which times setup at 900 ps, may use delay cells.
     - Run 87, then run 92 with +29.4 ps on those paths.
   * - AR
     - The capture stations of column 0 (links 0 and 4) are clocked with
       the rest of the hub, at the end of the trunk. On extracted wires at FF
       under 5% OCV the lane's output reaches them 67 ps inside the hold
       window, so each of their 589 inputs took two to five hold cells
       (run 85).
     - Serious
     - The clock tree stage clocks those stations 30 ps earlier at SS, and
       hold is repaired only on routed wires, after the clock stage has
       balanced the lanes against the hub, so that cells are not added on
       estimates that the balancing then moves.
     - Runs 85 and 92, ``make check-latency`` for the skew.

The review of the two-beat link also worked these cases and found no fault.

- Track count. A lane 174.5 um tall has 2,726 M6 tracks (656 over each
  SRAM row) and, in its 90.5 um band, 1,885 M4 tracks and 2,513 M2 tracks,
  which are left to the cells. The 1,128 feedthrough wires take 24% of the
  4,611 M4 and M6 tracks, 34% of the band's 3,299 and 41% of M6 alone,
  against 44%, 61% and 74% for 2,010 wires with one beat. The 1,504
  west-edge pins need one place every 116 nm, against 65 nm before.
- Argument transport is unchanged at 3 cycles of 4.
- A ``hold`` that starts in any cycle from t-1 to t+2 of a transfer and
  lasts 1 to 3 cycles leaves exactly one correct 588-bit word, written at
  edge t+4 plus the length of the ``hold``, because the lane and the
  station freeze in the same cycle. A ``hold`` at t+3 is row AB.
- A reset that starts in any cycle from t-2 to t+2, with the hub's reset
  copy level with the lane's or one cycle ahead, leaves no word. A reset
  that starts at t+3 finds the word complete, and the FIFO's own reset
  drops it.
- A ``hold`` decision in cycle c reaches the hub's register in c+1 and the
  lanes' ``hold_l`` and the hub's delayed copy in c+2, so the first frozen
  edge is c+3. Only the writes at edges c+1 and c+2 (and c+3 with an
  ungated collector) follow the decision, and results arrive at least 4
  cycles apart. The added station stage freezes with the lane and adds no
  result past the hold point, so 3 free entries of 8 remain enough.
- With ``LANES`` = 5 the slots are at frame cycles 0, 6, 12, 19 and 25, with
  gaps of 6, 6, 7, 6 and 7 (smallest gap 5, 4 and 4 at 6, 7 and 8 lanes).
  Station ``valid`` pulses and FIFO writes are therefore at least 6 cycles
  apart, and no two results meet at the collector. A lane's high half
  stays on its link from t+2 until its next result at t+32 or later and is
  captured at t+3, with 29 cycles to spare. With lanes 0 to 3 in the north
  row and lane 4 in the south row, the live slots are three in column 0,
  two in column 1 and one in column 2 of the north row, and none in the
  south row. Each lane has its own link and station, so another placement
  gives the same result.
- Both halves use the same 294 wires, and the high half is launched at
  edge t+2 and captured at t+3, so every link path is a one-cycle path. The
  low half's second cycle on the link gains nothing, the station needs no
  multicycle path, and the longest link keeps about 350 ps
  for skew and OCV. The low register captures at edge t+2, when the high
  half is launched, so the near lanes' hold check on the result wires now
  guards function. It is the hold check at FF that the flat timing already
  makes, on 295 wires per lane instead of 589.
