// Reset and scan edge testbench

module bfu_edge_tb #(
  parameter int LANES = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_WORDS = 8192;
  localparam int BOOT_RESET_CYCLES = 16;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int OPEN_DELAY = 3;
  localparam int PRE_RESET_EVALUATIONS = 3;
  localparam int SCAN_BURST = 30;
  localparam int SCAN_RESET_CYCLES = 5;
  localparam int POST_SCAN_EVALUATIONS = 12;
  localparam int PLAIN_EVALUATIONS = 200;
  localparam int QUIET_CYCLES = 64;
  localparam int WAIT_LIMIT = 2000;
  localparam longint CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 40;
  localparam real TOLERANCE = 1.0e-14;

  // Register reads in reset_post.args.hex
  localparam int COUNT_READ = 1;
  localparam int INFO_READ = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic arg_valid = 1'b0;
  logic [77:0] arg_data = '0;
  logic res_ready = 1'b1;
  logic scan_en = 1'b0;
  wire arg_ready;
  wire res_valid;
  wire [587:0] res_data;

  // The RTL has no scan chains, so scan_in is tied low and scan_out left open
  bfu dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .arg_valid(arg_valid),
    .arg_ready(arg_ready),
    .arg_data (arg_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .scan_en  (scan_en),
    .scan_in  ('0),
    .scan_out ()
  );

  string test = "plain";
  string cases = "tests/cases/";
  real period_ns = 0.9;
  longint cycle = 0;
  int errors = 0;

  // Vectors
  logic [79:0] table_words [0:MAX_WORDS];
  logic [79:0] evaluation_words [0:MAX_WORDS];
  logic [587:0] evaluation_results [0:MAX_WORDS];
  logic [575:0] evaluation_exacts [0:MAX_WORDS];
  logic [79:0] read_words [0:MAX_WORDS];
  logic [587:0] read_results [0:MAX_WORDS];
  int table_count = 0;
  int evaluation_count = 0;
  int next_evaluation = 1;

  // Packet on offer and the result that it must give
  bit offer_has_result = 1'b0;
  logic [587:0] offer_result = '0;
  logic [575:0] offer_exact = '0;

  // Scoreboard
  logic [587:0] expect_queue [$];
  logic [575:0] exact_queue [$];
  bit judging = 1'b0;
  bit auto_ready = 1'b1;
  int keep_results = 0;
  int accepted = 0;
  longint accept_cycle = 0;
  int evaluations_since_reset = 0;
  int results_expected = 0;
  int results_checked = 0;
  int results_lost = 0;
  int reset_transfers = 0;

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

  // Refuse a missing file or a count out of range
  function automatic int entries(input string file, input int count);
    if (count <= 0 || count > MAX_WORDS)
      stop_run($sformatf("%s%s missing or its count %0d out of range", cases, file, count));
    return count;
  endfunction

  task automatic load_vectors();
    int count;
    table_words[0] = '0;
    $readmemh({cases, "table_load.hex"}, table_words);
    table_count = entries("table_load.hex", int'(table_words[0]));

    evaluation_words[0] = '0;
    evaluation_results[0] = '0;
    evaluation_exacts[0] = '0;
    $readmemh({cases, "workload.args.hex"}, evaluation_words);
    $readmemh({cases, "workload.results.hex"}, evaluation_results);
    $readmemh({cases, "workload.exact.hex"}, evaluation_exacts);
    evaluation_count = entries("workload.args.hex", int'(evaluation_words[0]));
    count = int'(evaluation_results[0]);
    if (count != evaluation_count || int'(evaluation_exacts[0]) != count)
      stop_run($sformatf("workload: %0d packets, %0d results, %0d exact lines", evaluation_count, count,
                         int'(evaluation_exacts[0])));

    // Use the model's responses to a RESULT_COUNT read and a UNIT_INFO read at their reset values
    read_words[0] = '0;
    read_results[0] = '0;
    $readmemh({cases, "reset_post.args.hex"}, read_words);
    $readmemh({cases, "reset_post.results.hex"}, read_results);
    count = entries("reset_post.args.hex", int'(read_words[0]));
    if (read_words[COUNT_READ][77:68] != {2'd3, 8'd3} || read_results[COUNT_READ][587:576] != {4'd0, 8'd3} ||
        read_words[INFO_READ][77:68] != {2'd3, 8'd2} || read_results[INFO_READ][587:576] != {4'd0, 8'd2})
      stop_run("reset_post no longer opens with reads of RESULT_COUNT and UNIT_INFO at packets 1 and 4");
    $display("vectors: %0d table words, %0d evaluations", table_count, evaluation_count);
  endtask

  // Compare one result with the model, bit for bit and against the exact function
  function automatic void check_result(input logic [587:0] got);
    logic [587:0] want;
    logic [575:0] exact;
    real difference;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result not expected: count %0d tag %0d F0 %h", got[587:584], got[583:576], got[63:0]));
      return;
    end
    want = expect_queue.pop_front();
    exact = exact_queue.pop_front();
    results_checked++;
    if (got !== want) begin
      fail($sformatf("result %0d: count %0d tag %0d, expected count %0d tag %0d", results_checked,
                     got[587:584], got[583:576], want[587:584], want[583:576]));
      for (int m = 0; m < 9; m++)
        if (got[64*m +: 64] !== want[64*m +: 64] && errors <= ERROR_LIMIT)
          $display("  F%0d %h expected %h", m, got[64*m +: 64], want[64*m +: 64]);
    end
    if (got[587:584] >= 4'd1 && got[587:584] <= 4'd9) begin
      for (int m = 0; m < int'(got[587:584]); m++) begin
        difference = $bitstoreal(got[64*m +: 64]) - $bitstoreal(exact[64*m +: 64]);
        if (difference < 0.0) difference = -difference;
        if (!(difference <= TOLERANCE))
          fail($sformatf("result %0d: F%0d = %h is %g from the exact %h", results_checked, m, got[64*m +: 64],
                         difference, exact[64*m +: 64]));
      end
    end
    if (errors >= ERROR_LIMIT) stop_run("too many errors");
  endfunction

  // Take both handshakes on the rising edge
  always @(posedge clk) begin : handshakes
    logic [587:0] result;
    if (arg_valid && arg_ready === 1'b1 && !rst_n) begin
      reset_transfers++;
      fail($sformatf("packet taken on the edge that ends cycle %0d, with rst_n low", cycle));
    end else if (arg_valid && arg_ready === 1'b1) begin
      accepted++;
      accept_cycle = cycle;
      if (offer_has_result) begin
        result = offer_result;

        // The model counts from the start of its own stream, so add the evaluations since reset
        if (arg_data[77:68] == {2'd3, 8'd3}) result[31:0] = result[31:0] + 32'(evaluations_since_reset);
        expect_queue.push_back(result);
        exact_queue.push_back(offer_exact);
        results_expected++;
      end
      if (arg_data[77:76] == 2'd0) evaluations_since_reset++;
    end else if (arg_valid && judging && rst_n && $isunknown(arg_ready)) begin
      fail("arg_ready unknown while a packet is offered");
    end
    if (!rst_n) evaluations_since_reset = 0;

    if (judging && res_valid === 1'b1 && res_ready) check_result(res_data);
    else if (judging && $isunknown(res_valid)) fail("res_valid unknown");
  end

  // Check both ports against the reset table of the interface: arg_ready low in every cycle with rst_n low,
  // both ports low from cycle r + 1 to h + 2, and arg_ready high again in cycle h + 3.
  // Cycle 0 is skipped, because no edge has loaded a register there.
  logic [3:0] reset_history = 4'b1111;
  always @(posedge clk) begin : reset_checks
    if (!rst_n && cycle > 0 && arg_ready !== 1'b0)
      fail($sformatf("arg_ready %b in cycle %0d, with rst_n low", arg_ready, cycle));
    if (reset_history[2:0] != 3'b111) begin
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b in cycle %0d, during or right after a reset", res_valid, cycle));
      if (arg_ready !== 1'b0 && rst_n)
        fail($sformatf("arg_ready %b in cycle %0d, right after a reset", arg_ready, cycle));
    end else if (rst_n && reset_history[3] == 1'b0) begin
      if (arg_ready !== 1'b1)
        fail($sformatf("arg_ready %b in cycle %0d, 3 cycles after rst_n rose", arg_ready, cycle));
    end
    reset_history <= {reset_history[2:0], rst_n};
  end

  // Drive res_ready, leaving keep_results results in the unit
  always @(negedge clk) begin
    if (auto_ready) res_ready = keep_results == 0 || expect_queue.size() > keep_results;
  end

  // Stop a stuck run
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) stop_run($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // Put a packet on offer from a falling edge
  task automatic offer(input logic [77:0] packet, input bit has_result, input logic [587:0] result,
                       input logic [575:0] exact);
    arg_data = packet;
    offer_has_result = has_result;
    offer_result = result;
    offer_exact = exact;
    arg_valid = 1'b1;
  endtask

  // Offer a packet and wait until it is taken
  task automatic send(input logic [77:0] packet, input bit has_result, input logic [587:0] result,
                      input logic [575:0] exact);
    int taken_before;
    int waited;
    taken_before = accepted;
    offer(packet, has_result, result, exact);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) stop_run($sformatf("watchdog: packet %h not taken in %0d cycles", packet, WAIT_LIMIT));
    end while (accepted == taken_before);
    arg_valid = 1'b0;
  endtask

  // Pick the next evaluation of the workload vectors
  task automatic next_packet(output logic [77:0] packet, output logic [587:0] result, output logic [575:0] exact);
    if (next_evaluation > evaluation_count) stop_run("workload vectors used up");
    packet = evaluation_words[next_evaluation][77:0];
    result = evaluation_results[next_evaluation];
    exact = evaluation_exacts[next_evaluation];
    if (packet[77:76] != 2'd0) stop_run($sformatf("workload packet %0d is not an evaluation", next_evaluation));
    next_evaluation++;
  endtask

  task automatic send_evaluation();
    logic [77:0] packet;
    logic [587:0] result;
    logic [575:0] exact;
    next_packet(packet, result, exact);
    send(packet, 1'b1, result, exact);
  endtask

  task automatic send_count_read();
    send(read_words[COUNT_READ][77:0], 1'b1, read_results[COUNT_READ], '0);
  endtask

  // Wait until keep results are left, the last of them on res_data
  task automatic drain(input int keep);
    int waited;
    keep_results = keep;
    auto_ready = 1'b1;
    waited = 0;
    while (expect_queue.size() > keep || (keep > 0 && res_valid !== 1'b1)) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) stop_run($sformatf("watchdog: %0d results outstanding after %0d cycles",
                                                  expect_queue.size(), WAIT_LIMIT));
    end
  endtask

  // Watch an idle result port for results that nobody asked for
  task automatic quiet();
    int checked_before;
    checked_before = results_checked;
    keep_results = 0;
    repeat (QUIET_CYCLES) @(negedge clk);
    if (expect_queue.size() != 0 || results_checked != checked_before)
      fail($sformatf("%0d results left over", expect_queue.size()));
  endtask

  // Forget the results that a reset or shift loses
  function automatic int drop_results();
    int dropped;
    dropped = expect_queue.size();
    expect_queue.delete();
    exact_queue.delete();
    results_lost += dropped;
    return dropped;
  endfunction

  task automatic reset_unit(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset with a packet offered in its first cycle r, optionally with a result waiting on res_data
  task automatic reset_case(input bit read, input bit waiting, input bit ready_in_r);
    logic [77:0] packet;
    logic [587:0] result;
    logic [575:0] exact;
    longint r;
    longint h;
    longint taken;
    int taken_before;
    int checked;
    int lost;
    int waited;
    $display("reset case at cycle %0d: %s offered in cycle r, %s", cycle, read ? "RESULT_COUNT read" : "evaluation",
             !waiting ? "no result waiting" : ready_in_r ? "a result waiting and res_ready high in r" :
             "a result waiting and res_ready low in r");

    // Leave the unit idle, with one result on res_data when waiting
    repeat (PRE_RESET_EVALUATIONS) send_evaluation();
    drain(waiting ? 1 : 0);
    repeat (8) @(negedge clk);
    if (arg_ready !== 1'b1) fail("arg_ready not high ahead of the reset");
    if (waiting && res_valid !== 1'b1) fail("no result on res_data ahead of the reset");

    // Pull rst_n low with the packet on offer
    if (read) begin
      packet = read_words[COUNT_READ][77:0];
      result = read_results[COUNT_READ];
      exact = '0;
    end else begin
      next_packet(packet, result, exact);
    end
    auto_ready = 1'b0;
    res_ready = !waiting || ready_in_r;
    rst_n = 1'b0;
    offer(packet, 1'b1, result, exact);
    r = cycle;
    taken_before = accepted;
    checked = results_checked;
    @(negedge clk);
    res_ready = 1'b1;

    // A result on res_data in cycle r is taken whole if res_ready is high, and lost otherwise
    if (waiting && ready_in_r && results_checked != checked + 1)
      fail("the result on res_data in cycle r was not taken");
    if (waiting && !ready_in_r && results_checked != checked)
      fail("a result was taken in cycle r with res_ready low");
    lost = drop_results();
    if (lost != int'(waiting && !ready_in_r)) fail($sformatf("%0d results lost at the reset", lost));

    // Keep the packet on offer through reset and until it is taken
    repeat (MIN_RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    h = cycle;
    waited = 0;
    while (accepted == taken_before) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) stop_run("watchdog: the packet offered in cycle r was never taken");
    end
    arg_valid = 1'b0;
    taken = accept_cycle;
    if (taken != h + OPEN_DELAY)
      fail($sformatf("packet offered in cycle r = %0d taken in cycle %0d, not h + 3 = %0d", r, taken,
                     h + OPEN_DELAY));

    // Follow it with one evaluation and a count of both
    send_evaluation();
    send_count_read();
    drain(0);
    quiet();
    $display("reset case: r = %0d, h = %0d, packet taken in cycle %0d, %0d lost at the reset, %0d results checked",
             r, h, taken, lost, results_checked);
  endtask

  // Shift with evaluations in flight, then reset and evaluate on the same tables
  task automatic scan_round(input int burst, input int delay, input int length);
    logic [77:0] packet;
    logic [587:0] result;
    logic [575:0] exact;
    longint first;
    longint s;
    int taken_before;
    int taken;
    int checked;
    int lost;
    int waited;
    $display("scan round at cycle %0d: burst of %0d, shift %0d cycles after the first is taken, for %0d cycles",
             cycle, burst, delay, length);

    // Offer the burst back to back until the shift starts
    taken_before = accepted;
    checked = results_checked;
    taken = 0;
    first = -1;
    next_packet(packet, result, exact);
    offer(packet, 1'b1, result, exact);
    waited = 0;
    forever begin
      @(negedge clk);
      if (accepted - taken_before > taken) begin
        taken = accepted - taken_before;
        if (taken == 1) first = accept_cycle;
        if (taken < burst) begin
          next_packet(packet, result, exact);
          offer(packet, 1'b1, result, exact);
        end else begin
          arg_valid = 1'b0;
        end
      end
      if (first >= 0 && cycle >= first + delay) break;
      waited++;
      if (waited > WAIT_LIMIT) stop_run("watchdog: the burst ahead of the shift stalled");
    end

    // Shift with every clock gate open. The result on res_data in the first shift cycle is still whole.
    s = cycle;
    arg_valid = 1'b0;
    scan_en = 1'b1;
    @(negedge clk);
    judging = 1'b0;
    checked = results_checked - checked;
    lost = drop_results();
    repeat (length - 1) @(negedge clk);

    // Reset, first with scan_en still high
    rst_n = 1'b0;
    @(negedge clk);
    judging = 1'b1;
    repeat (SCAN_RESET_CYCLES - 1) @(negedge clk);
    scan_en = 1'b0;
    repeat (MIN_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("scan round: shift in cycles %0d to %0d, %0d of %0d taken, %0d results checked before it, %0d lost",
             s, s + length - 1, taken, burst, checked, lost);

    // Evaluate on the tables from before the shift
    repeat (POST_SCAN_EVALUATIONS) send_evaluation();
    send_count_read();
    drain(0);
    quiet();
    $display("scan round: %0d results checked after the reset, %0d in all", POST_SCAN_EVALUATIONS + 1,
             results_checked);
  endtask

  initial begin : main
    logic [587:0] info;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    if (cases.getc(cases.len() - 1) != "/") cases = {cases, "/"};
    $display("bfu_edge_tb: test %s, %0d lanes, clock period %0.3f ns", test, LANES, period_ns);
    load_vectors();

    // Reset and load the table
    reset_unit(BOOT_RESET_CYCLES);
    judging = 1'b1;
    for (int i = 1; i <= table_count; i++) send(table_words[i][77:0], 1'b0, '0, '0);
    $display("table loaded at cycle %0d", cycle);

    // Check the lane count
    info = read_results[INFO_READ];
    info[7:0] = 8'(LANES);
    send(read_words[INFO_READ][77:0], 1'b1, info, '0);
    drain(0);
    $display("UNIT_INFO read at cycle %0d", cycle);

    case (test)
      "plain": begin
        repeat (PLAIN_EVALUATIONS) send_evaluation();
        send_count_read();
        drain(0);
        quiet();
      end

      "reset_evaluate", "reset_read": begin
        reset_case(test == "reset_read", 1'b0, 1'b1);
        reset_case(test == "reset_read", 1'b1, 1'b1);
        reset_case(test == "reset_read", 1'b1, 1'b0);
      end

      "scan": begin
        scan_round(SCAN_BURST, 150, 5);
        scan_round(SCAN_BURST, 197, 40);

        // A lone evaluation is still in its first lane cycles here, and its wait for a slot differs with
        // the lane count, so the shift starts at three points of that window
        scan_round(1, 7, 12);
        scan_round(1, 10, 17);
        scan_round(1, 12, 26);
        scan_round(SCAN_BURST, 243, 23);
        scan_round(SCAN_BURST, 286, 11);
        scan_round(SCAN_BURST, 330, 32);
      end

      default: stop_run($sformatf("unknown test %s", test));
    endcase

    // Account for every result, checked or lost where the interface says it is
    $display("bfu_edge_tb: %0d packets taken, %0d results expected, %0d checked, %0d lost, %0d errors",
             accepted, results_expected, results_checked, results_lost, errors);
    if (reset_transfers != 0) fail($sformatf("%0d packets taken with rst_n low", reset_transfers));
    if (results_checked + results_lost != results_expected) fail("results missing");
    if (errors == 0 && results_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
