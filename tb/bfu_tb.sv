// Boys function unit testbench

module bfu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Only the extra benches of the sign-off configurations define BENCH_LANES. The design's own bench,
  // which also runs on the netlists, keeps the unit at its default of eight lanes.
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 8;
`endif
  localparam int MAX_WORDS = 8192;
  localparam int BOOT_RESET_CYCLES = 16;
  localparam int MIN_RESET_CYCLES = 4;
  localparam real TOLERANCE = 1.0e-14;
  localparam int IDLE_LIMIT = 4000;
  localparam longint CYCLE_LIMIT = 400000;
  localparam int REPORT_EVERY = 250;
  localparam int ERROR_LIMIT = 40;

  // Packets taken from the start of each stream
  localparam int WORKLOAD_PACKETS = 1500;
  localparam int RANDOM_PACKETS = 1000;
  localparam int BACKPRESSURE_PACKETS = 800;
  localparam int CONFIG_PACKETS = MAX_WORDS;
  localparam int TABLE2_PACKETS = MAX_WORDS;
  localparam int DIRECTED_PACKETS = MAX_WORDS;
  localparam int RESET_POST_PACKETS = MAX_WORDS;
  localparam int PREFIX_PACKETS = 64;
  localparam int RESET_PRE_PACKETS = 48;
  localparam int RESET_STALL_CYCLES = 160;
  localparam int COUNT_STALL_CYCLES = 400;
  localparam int SWEEP_LOW = 128 / LANES + 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic arg_valid = 1'b0;
  logic [77:0] arg_data = '0;
  logic res_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [4*LANES+7:0] scan_in = '0;
  wire arg_ready;
  wire res_valid;
  wire [587:0] res_data;
  wire [4*LANES+7:0] scan_out;

`ifdef BENCH_LANES
  bfu #(.LANES(LANES)) dut (
`else
  bfu dut (
`endif
    .clk      (clk),
    .rst_n    (rst_n),
    .arg_valid(arg_valid),
    .arg_ready(arg_ready),
    .arg_data (arg_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  string test = "workload";
  string cases = "tests/cases/";
  real period_ns = 0.9;
  longint cycle = 0;
  int errors = 0;
  int packets_sent = 0;
  int results_checked = 0;
  int results_expected = 0;
  int count_base = 0;
  int count_reads = 0;
  int clears = 0;
  int clears_with_result = 0;
  int results_after_clear = 0;
  int evaluations_accepted = 0;
  int evaluations_left = 0;
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  bit watching = 1'b0;
  bit pressure = 1'b0;
  bit sweep = 1'b0;
  bit jitter = 1'b0;
  logic arg_taken = 1'b0;

  logic [79:0] arg_words [0:MAX_WORDS];
  logic [587:0] result_words [0:MAX_WORDS];
  logic [575:0] exact_words [0:MAX_WORDS];
  logic [587:0] expect_queue [$];
  logic [575:0] exact_queue [$];

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void stop_run(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Read a packet file into arg_words
  task automatic load_packets(input string file, input int limit, output int packets);
    int count;
    arg_words[0] = '0;
    $readmemh({cases, file}, arg_words);
    count = int'(arg_words[0]);
    if (count <= 0 || count > MAX_WORDS) begin
      stop_run($sformatf("%s%s missing or its count %0d out of range", cases, file, count));
      return;
    end
    packets = (limit < count) ? limit : count;
    $display("load %s: %0d of %0d packets", file, packets, count);
  endtask

  // Queue the expected results of arg_words[1..last]
  task automatic expect_results(input string name, input int last);
    int needed;
    int results;
    int exacts;
    int base;
    int result;
    logic [587:0] word;
    needed = 0;
    for (int i = 1; i <= last; i++)
      if (arg_words[i][77:76] == 2'd0 || arg_words[i][77:76] == 2'd3) needed++;
    if (needed == 0) return;
    result_words[0] = '0;
    exact_words[0] = '0;
    $readmemh({cases, name, ".results.hex"}, result_words);
    $readmemh({cases, name, ".exact.hex"}, exact_words);
    results = int'(result_words[0]);
    exacts = int'(exact_words[0]);
    if (results < needed || results > MAX_WORDS || exacts != results) begin
      stop_run($sformatf("%s: %0d results and %0d exact lines for %0d packets", name, results, exacts, needed));
      return;
    end

    // Add the evaluations of earlier streams since reset to each RESULT_COUNT read ahead of the stream's
    // first clear, because the model counts from the start of each stream. A write to address 3 clears
    // the count in the model and in the unit alike.
    base = count_base;
    result = 0;
    for (int i = 1; i <= last; i++) begin
      if (arg_words[i][77:76] == 2'd2 && arg_words[i][75:68] == 8'd3) begin
        base = 0;
        count_base = 0;
      end else if (arg_words[i][77:76] == 2'd0 || arg_words[i][77:76] == 2'd3) begin
        result++;
        word = result_words[result];
        if (arg_words[i][77:76] == 2'd3 && arg_words[i][75:68] == 8'd3)
          word[31:0] = word[31:0] + 32'(base);
        else if (arg_words[i][77:76] == 2'd0)
          count_base++;
        expect_queue.push_back(word);
        exact_queue.push_back(exact_words[result]);
      end
    end
    results_expected += needed;
    $display("expect %s: %0d of %0d results", name, needed, results);
  endtask

  // Send arg_words[first..last] from a falling edge, optionally with idle gaps
  task automatic send_packets(input int first, input int last, input bit gaps, input int cycle_limit, output int sent);
    int waited;
    waited = 0;
    sent = 0;
    for (int i = first; i <= last; i++) begin
      if (gaps && $urandom_range(0, 7) == 0) begin
        arg_valid = 1'b0;
        repeat ($urandom_range(1, 40)) @(negedge clk);
      end
      arg_data = arg_words[i][77:0];
      arg_valid = 1'b1;
      do begin
        @(negedge clk);
        waited++;
        if (cycle_limit > 0 && waited >= cycle_limit) return;
      end while (!arg_taken);
      sent++;
      packets_sent++;
    end
    arg_valid = 1'b0;
  endtask

  // Compare one result with the model, bit for bit and against the exact function
  function automatic void check_result(input logic [587:0] got);
    logic [587:0] want;
    logic [575:0] exact;
    int count;
    real difference;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result not expected: count %0d tag %0d F0 %h", got[587:584], got[583:576], got[63:0]));
      return;
    end
    want = expect_queue.pop_front();
    exact = exact_queue.pop_front();
    results_checked++;
    if (want[587:584] == 4'd0 && want[583:576] == 8'd3) count_reads++;
    if (results_checked == 1) first_result_cycle = cycle;
    last_result_cycle = cycle;
    if (got !== want) begin
      fail($sformatf("result %0d: count %0d tag %0d, expected count %0d tag %0d", results_checked,
                     got[587:584], got[583:576], want[587:584], want[583:576]));
      for (int m = 0; m < 9; m++)
        if (got[64*m +: 64] !== want[64*m +: 64] && errors <= ERROR_LIMIT)
          $display("  F%0d %h expected %h", m, got[64*m +: 64], want[64*m +: 64]);
    end
    count = int'(got[587:584]);
    if (count >= 1 && count <= 9) begin
      for (int m = 0; m < count; m++) begin
        difference = $bitstoreal(got[64*m +: 64]) - $bitstoreal(exact[64*m +: 64]);
        if (difference < 0.0) difference = -difference;
        if (!(difference <= TOLERANCE))
          fail($sformatf("result %0d tag %0d: F%0d = %h is %g from the exact %h", results_checked,
                         got[583:576], m, got[64*m +: 64], difference, exact[64*m +: 64]));
      end
    end
    if (results_checked % REPORT_EVERY == 0)
      $display("progress: cycle %0d, %0d packets sent, %0d results checked", cycle, packets_sent, results_checked);
    if (errors >= ERROR_LIMIT) stop_run("too many errors");
  endfunction

  // Sample both handshakes on the rising edge
  always @(posedge clk) begin
    arg_taken <= rst_n && arg_valid && arg_ready === 1'b1;
    if (rst_n && res_valid === 1'b1 && res_ready) check_result(res_data);
  end

  // Count clearing writes at the ports, with the results of earlier evaluations that leave in the same
  // cycle or later. Register read responses carry count 0 and are left out.
  logic evaluation_leaves;
  assign evaluation_leaves = rst_n && res_valid === 1'b1 && res_ready && res_data[587:584] != 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      evaluations_accepted <= 0;
      evaluations_left <= 0;
    end else begin
      if (arg_valid && arg_ready === 1'b1) begin
        if (arg_data[77:76] == 2'd2 && arg_data[75:68] == 8'd3) begin
          clears <= clears + 1;
          clears_with_result <= clears_with_result + int'(evaluation_leaves);
          results_after_clear <= results_after_clear + evaluations_accepted - evaluations_left;
        end
        if (arg_data[77:76] == 2'd0) evaluations_accepted <= evaluations_accepted + 1;
      end
      if (evaluation_leaves) evaluations_left <= evaluations_left + 1;
    end
  end

  // Check the result port holds while stalled
  logic stalled = 1'b0;
  logic stalled_reset = 1'b0;
  logic [587:0] stalled_data = '0;
  always @(posedge clk) begin
    if (stalled && stalled_reset && rst_n) begin
      assert (res_valid === 1'b1) else fail("res_valid fell while res_ready was low");
      assert (res_data === stalled_data) else fail("res_data changed while res_ready was low");
    end
    stalled <= res_valid === 1'b1 && !res_ready;
    stalled_reset <= rst_n;
    stalled_data <= res_data;
  end

  // Check both ports stay closed while a lane is in reset, and are known after it
  // The hub registers rst_n and every lane registers it again, so the lanes leave reset
  // two edges after rst_n rises. Both ports must be low up to that edge.
  logic [1:0] reset_history = 2'b11;
  bit reset_done = 1'b0;
  always @(posedge clk) begin
    if (!reset_history[1]) begin
      assert (arg_ready === 1'b0) else fail("arg_ready not low during or right after reset");
      assert (res_valid === 1'b0) else fail("res_valid not low during or right after reset");
    end else if (reset_done) begin
      assert (!$isunknown(arg_ready)) else fail("arg_ready unknown after reset");
      assert (!$isunknown(res_valid)) else fail("res_valid unknown after reset");
    end
    if (!reset_history[1]) reset_done <= 1'b1;
    reset_history <= {reset_history[0], rst_n};
  end

  // Stop a stuck run
  int idle_cycles = 0;
  always @(posedge clk) begin
    if (!watching || (arg_valid && arg_ready === 1'b1) || (res_valid === 1'b1 && res_ready)) idle_cycles <= 0;
    else idle_cycles <= idle_cycles + 1;
    if (idle_cycles > IDLE_LIMIT) stop_run($sformatf("watchdog: no transfer for %0d cycles, %0d results outstanding", IDLE_LIMIT, expect_queue.size()));
    if (cycle > CYCLE_LIMIT) stop_run($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // Drop res_ready for single cycles and long stretches, or in the sweep for the time of four results and
  // 8 cycles more after a random wait. Each hold shifts the lanes' frames against the bench's cycles, so
  // the wait is drawn from a whole frame to let hold start in every cycle in which lanes read their tables.
  // The jitter drops it for single cycles alone, to move results against the slots in which packets are
  // accepted.
  int low_left = 0;
  int high_left = 0;
  int low_stretches = 0;
  int low_cycles = 0;
  always @(negedge clk) begin
    if (pressure) begin
      if (low_left > 0) begin
        res_ready = 1'b0;
        low_left--;
      end else begin
        int draw;
        draw = $urandom_range(0, 999);
        if (draw < 6) begin
          res_ready = 1'b0;
          low_stretches++;
          low_left = $urandom_range(50, 300) - 1;
        end else begin
          res_ready = draw >= 150;
        end
      end
      if (!res_ready) low_cycles++;
    end else if (jitter) begin
      res_ready = $urandom_range(0, 3) != 0;
      if (!res_ready) low_cycles++;
    end else if (sweep) begin
      if (low_left > 0) begin
        res_ready = 1'b0;
        low_left--;
      end else if (high_left > 0) begin
        res_ready = 1'b1;
        high_left--;
      end else begin
        res_ready = 1'b0;
        low_stretches++;
        low_left = SWEEP_LOW - 1;
        high_left = SWEEP_LOW + $urandom_range(0, 31);
      end
      if (!res_ready) low_cycles++;
    end
  end

  // Hold reset, then release it on a falling edge
  task automatic reset_unit(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin : main
    int packets;
    int sent;
    int dropped;
    string stream;
    int stall;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    if (cases.getc(cases.len() - 1) != "/") cases = {cases, "/"};
    $display("bfu_tb: test %s, %0d lanes, clock period %0.3f ns", test, LANES, period_ns);

    // Refuse the register test at other lane counts, whose vectors hold the reset values of eight lanes
    if (test == "config" && LANES != 8) stop_run($sformatf("test config expects 8 lanes, not %0d", LANES));

    // Reset and load the table
    if (test == "min_reset") reset_unit(MIN_RESET_CYCLES);
    else reset_unit(BOOT_RESET_CYCLES);
    watching = 1'b1;

    // Offer register reads in the first cycle after reset, ahead of the table load
    if (test == "result_count" || test == "result_count_pressure" || test == "result_count_reset") begin
      load_packets("result_count_boot.args.hex", MAX_WORDS, packets);
      expect_results("result_count_boot", packets);
      send_packets(1, packets, 1'b0, 0, sent);
    end

    // Offer a clear and reads in the first cycle after reset
    if (test == "count_clear_reset") begin
      load_packets("count_clear_boot.args.hex", MAX_WORDS, packets);
      expect_results("count_clear_boot", packets);
      send_packets(1, packets, 1'b0, 0, sent);
    end
    load_packets("table_load.hex", MAX_WORDS, packets);
    send_packets(1, packets, 1'b0, 0, sent);
    $display("table loaded at cycle %0d", cycle);

    case (test)
      "result_count", "result_count_pressure": begin
        pressure = test == "result_count_pressure";
        load_packets("result_count.args.hex", MAX_WORDS, packets);
        expect_results("result_count", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "count_clear_load", "count_clear_result", "count_clear_read": begin
        pressure = test == "count_clear_load";
        jitter = test == "count_clear_result";
        stream = test;
        load_packets({stream, ".args.hex"}, MAX_WORDS, packets);
        expect_results(stream, packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "workload": begin
        load_packets("workload.args.hex", WORKLOAD_PACKETS, packets);
        expect_results("workload", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "random_gaps": begin
        load_packets("random.args.hex", RANDOM_PACKETS, packets);
        expect_results("random", packets);
        send_packets(1, packets, 1'b1, 0, sent);
      end

      "backpressure": begin
        pressure = 1'b1;
        load_packets("workload.args.hex", BACKPRESSURE_PACKETS, packets);
        expect_results("workload", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "hold_phases": begin
        sweep = 1'b1;
        load_packets("workload.args.hex", WORKLOAD_PACKETS, packets);
        expect_results("workload", packets);
        send_packets(1, packets, 1'b0, 0, sent);
        load_packets("random.args.hex", RANDOM_PACKETS, packets);
        expect_results("random", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "config": begin
        load_packets("workload.args.hex", PREFIX_PACKETS, packets);
        expect_results("workload", packets);
        send_packets(1, packets, 1'b0, 0, sent);
        load_packets("config.args.hex", CONFIG_PACKETS, packets);
        expect_results("config", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "table2": begin
        load_packets("workload.args.hex", PREFIX_PACKETS, packets);
        expect_results("workload", packets);
        send_packets(1, packets, 1'b0, 0, sent);
        load_packets("table2_load.hex", MAX_WORDS, packets);
        send_packets(1, packets, 1'b0, 0, sent);
        $display("second table sent at cycle %0d", cycle);
        load_packets("table2.args.hex", TABLE2_PACKETS, packets);
        expect_results("table2", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "directed": begin
        load_packets("directed.args.hex", DIRECTED_PACKETS, packets);
        expect_results("directed", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "reset", "result_count_reset", "count_clear_reset": begin
        // Choose the stream before the reset. The count streams' reads and clears drain the lanes, so
        // their stall lasts a whole lane latency to leave results in the FIFO.
        stream = (test == "reset") ? "workload" : "result_count";
        if (test == "count_clear_reset") stream = "count_clear_load";
        stall = (test == "reset") ? RESET_STALL_CYCLES : COUNT_STALL_CYCLES;
        load_packets({stream, ".args.hex"}, MAX_WORDS, packets);
        expect_results(stream, packets);
        send_packets(1, RESET_PRE_PACKETS, 1'b0, 0, sent);

        // Stall the result port so that the FIFO fills and hold freezes the lanes
        res_ready = 1'b0;
        send_packets(RESET_PRE_PACKETS + 1, packets, 1'b0, stall, sent);
        $display("reset at cycle %0d: res_valid %b, arg_ready %b, %0d results checked before it",
                 cycle, res_valid, arg_ready, results_checked);
        if (res_valid !== 1'b1) fail("no result waiting in the FIFO when reset was asserted");

        // Drop what was in flight and expect only the stream after reset
        rst_n = 1'b0;
        res_ready = 1'b1;
        dropped = expect_queue.size();
        expect_queue.delete();
        exact_queue.delete();
        count_base = 0;
        results_expected -= dropped;
        stream = (test == "count_clear_reset") ? "count_clear_post" : "reset_post";
        load_packets({stream, ".args.hex"}, RESET_POST_PACKETS, packets);
        expect_results(stream, packets);
        repeat (MIN_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Offer the first packet in the first cycle out of reset
        send_packets(1, packets, 1'b0, 0, sent);
      end

      "min_reset": begin
        load_packets("reset_post.args.hex", RESET_POST_PACKETS, packets);
        expect_results("reset_post", packets);
        send_packets(1, packets, 1'b0, 0, sent);
      end

      default: stop_run($sformatf("unknown test %s", test));
    endcase
    $display("all %0d packets sent at cycle %0d", packets_sent, cycle);

    // Wait for every result, then watch for extra ones
    while (expect_queue.size() != 0) @(negedge clk);
    pressure = 1'b0;
    sweep = 1'b0;
    jitter = 1'b0;
    res_ready = 1'b1;
    watching = 1'b0;
    repeat (64) @(negedge clk);

    // Check one result every 32/LANES cycles, rounded up to whole cycles over the run
    if (test == "workload" && results_checked > 1) begin
      $display("FIGURE cycles_per_result %0.3f",
               real'(last_result_cycle - first_result_cycle) / real'(results_checked - 1));
      if (last_result_cycle - first_result_cycle > (32 * longint'(results_checked - 1) + LANES - 1) / LANES)
        fail($sformatf("%0d results took %0d cycles, more than one every 32/%0d cycles", results_checked,
                       last_result_cycle - first_result_cycle, LANES));
    end
    if (test == "backpressure" || test == "result_count_pressure" || test == "count_clear_load")
      $display("res_ready low for %0d cycles, with %0d long stretches", low_cycles, low_stretches);
    if (test == "count_clear_result")
      $display("res_ready low for %0d single cycles", low_cycles);
    if (test == "hold_phases")
      $display("res_ready low in %0d stretches of %0d cycles", low_stretches, SWEEP_LOW);

    // Show that clears met results leaving at the result port, which the count must leave out
    if (clears > 0 && test != "count_clear_reset")
      $display("%0d clears accepted, %0d in a cycle with a result transfer, %0d earlier results left after them",
               clears, clears_with_result, results_after_clear);
    if (test == "count_clear_result" && (clears_with_result == 0 || results_after_clear == 0))
      fail("no clear met a result transfer");
    if (count_reads > 0) $display("%0d RESULT_COUNT reads checked", count_reads);
    $display("FIGURE cycles %0d", cycle);
    $display("bfu_tb: %0d packets sent, %0d of %0d results checked, %0d errors",
             packets_sent, results_checked, results_expected, errors);
    if (errors == 0 && results_checked > 0 && results_checked == results_expected) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
