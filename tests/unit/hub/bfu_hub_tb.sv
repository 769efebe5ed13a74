// Hub testbench with lane stand-ins

module bfu_hub_tb #(
  parameter int LANES = 8
);

  localparam int LATENCY = 40;
  localparam logic [63:0] NAN = 64'h7FF8000000000000;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 arg_valid = 1'b0;
  logic                 arg_ready;
  logic [77:0]          arg_data = '0;
  logic                 res_valid;
  logic                 res_ready = 1'b0;
  logic [587:0]         res_data;
  logic [LANES-1:0]     link_rst_n;
  logic [LANES-1:0]     link_hold;
  logic [LANES-1:0]     link_arg_valid;
  logic [78*LANES-1:0]  link_arg_data;
  logic [LANES-1:0]     link_res_valid;
  logic [294*LANES-1:0] link_res_data;

  logic [587:0] expected [$];
  int           ready_percent = 100;
  int           errors = 0;
  int           received = 0;
  int           hold_cycles = 0;
  int           held_beats [3] = '{0, 0, 0};
  int           most_entries = 0;
  int           lane_results [LANES];
  int           table_writes [LANES];
  logic [63:0]  lane_switchover [LANES];
  logic         checking = 1'b0;
  logic [587:0] mask;
  int           count = 0;
  int           count_reads = 0;
  int           cycle = 0;
  int           last_result_cycle = -1000;
  int           clears_taken = 0;
  int           closest_clear = 1000;
  int           held_clear_cycles = 0;

  logic             block_reset = 1'b0;
  logic             block_write = 1'b0;
  logic [7:0]       block_address = 8'd3;
  logic             block_result_write = 1'b0;
  logic             block_switch_update;
  logic [63:0]      block_switch_value;
  logic [LANES-1:0] block_lane_enable;
  logic [63:0]      block_read_value;

  always #5 clk = ~clk;

  bfu_hub #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .arg_valid      (arg_valid),
    .arg_ready      (arg_ready),
    .arg_data       (arg_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .link_rst_n     (link_rst_n),
    .link_hold      (link_hold),
    .link_arg_valid (link_arg_valid),
    .link_arg_data  (link_arg_data),
    .link_res_valid (link_res_valid),
    .link_res_data  (link_res_data)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bfu_hub_lane_model #(
      .INDEX   (k),
      .LATENCY (LATENCY)
    ) u_lane (
      .clk       (clk),
      .rst_n     (link_rst_n[k]),
      .hold      (link_hold[k]),
      .arg_valid (link_arg_valid[k]),
      .arg_data  (link_arg_data[78*k +: 78]),
      .res_valid (link_res_valid[k]),
      .res_data  (link_res_data[294*k +: 294])
    );

    assign table_writes[k] = u_lane.table_writes;
    assign lane_switchover[k] = u_lane.switchover;

    // Count the held cycles of each transfer cycle: the link's valid, then the low and high loads
    always @(negedge clk) begin
      if (checking && dut.hold) begin
        if (link_res_valid[k]) begin
          held_beats[0]++;
        end
        if (dut.g_link[k].u_capture_station.seen) begin
          held_beats[1]++;
        end
        if (dut.g_link[k].u_capture_station.second) begin
          held_beats[2]++;
        end
      end
    end
  end

  // A second register block, driven alone with inputs that the hub never gives it together
  bfu_hub_registers #(
    .LANES (LANES)
  ) u_block (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (block_reset),
    .hold          (1'b0),
    .write         (block_write),
    .address       (block_address),
    .value         (64'hFFFFFFFFFFFFFFFF),
    .result_write  (block_result_write),
    .switch_update (block_switch_update),
    .switch_value  (block_switch_value),
    .lane_enable   (block_lane_enable),
    .read_value    (block_read_value)
  );

  // Watch the hub's clearing writes against its result writes
  always @(negedge clk) begin
    cycle++;
    if (dut.u_registers.result_write) begin
      last_result_cycle = cycle;
    end
    if (checking && dut.u_registers.write && dut.u_registers.address == 8'd3) begin
      clears_taken++;
      if (cycle - last_result_cycle < closest_clear) begin
        closest_clear = cycle - last_result_cycle;
      end
      if (dut.u_registers.result_write) begin
        $error("clear and result write in one cycle");
        errors++;
      end
    end
    if (checking && dut.hold && dut.packet_valid && dut.packet[77:76] == 2'd2 && dut.packet[75:68] == 8'd3) begin
      held_clear_cycles++;
    end
  end

  // Check results in order, with res_ready chosen at random
  always @(negedge clk) begin
    res_ready = $urandom_range(99) < ready_percent;
    if (link_hold[0]) begin
      hold_cycles++;
    end
    if (int'(dut.occupancy) > most_entries) begin
      most_entries = int'(dut.occupancy);
    end
    if (checking && res_valid && res_ready) begin
      received++;
      if (expected.size() == 0) begin
        $error("result %h with none expected", res_data[587:576]);
        errors++;
      end else begin
        // Mask the lane index that the stand-in returns in F1
        mask = (expected[0][587:584] == 4'd0) ? '1 : ~(588'(64'hFFFFFFFFFFFFFFFF) << 64);
        if ((res_data & mask) != (expected[0] & mask)) begin
          $error("result %h, expected %h", res_data[583:0] & 584'(64'hFFFFFFFFFFFFFFFF),
                 expected[0][583:0] & 584'(64'hFFFFFFFFFFFFFFFF));
          $error("tag %h count %0d, expected tag %h count %0d", res_data[583:576], res_data[587:584],
                 expected[0][583:576], expected[0][587:584]);
          errors++;
        end
        if (expected[0][587:584] != 4'd0) begin
          lane_results[int'(res_data[95:64])]++;
        end else if (expected[0][583:576] == 8'd3) begin
          count_reads++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // Send one packet; called and returning at a falling edge, where arg_ready is stable
  task automatic send(input logic [77:0] packet);
    arg_valid = 1'b1;
    arg_data = packet;
    while (!arg_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    arg_valid = 1'b0;
  endtask

  // Send an evaluation and expect its result
  task automatic evaluate(input logic [7:0] tag, input logic [3:0] order, input logic [63:0] value);
    expected.push_back({order + 4'd1, tag, 448'd0, 64'd0, value});
    count++;
    send({2'd0, tag, order, value});
  endtask

  task automatic write_register(input logic [7:0] address, input logic [63:0] value);
    if (address == 8'd3) begin
      count = 0;
    end
    send({2'd2, address, 4'd0, value});
  endtask

  task automatic read_register(input logic [7:0] address, input logic [63:0] value);
    expected.push_back({4'd0, address, 512'd0, value});
    send({2'd3, address, 4'd0, 64'd0});
  endtask

  task automatic wait_drained();
    while (expected.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    checking = 1'b0;
    arg_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    count = 0;
    checking = 1'b1;
  endtask

  task automatic stream(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      evaluate(8'($urandom), 4'($urandom_range(8)), {$urandom, $urandom});
      repeat ($urandom_range(gap)) @(negedge clk);
    end
  endtask

  // Compare the block's count with the expected value, once the read mux has followed the address
  task automatic check_block(input int value, input string step);
    #1;
    if (block_read_value != 64'(value)) begin
      $error("register block: %s gives count %0d, expected %0d", step, block_read_value, value);
      errors++;
    end
  endtask

  initial begin
    int start;
    int taken;

    // Drive the register block alone: count, then clear, reset and other writes against a result write
    $display("hub: register block alone");
    block_reset = 1'b1;
    @(negedge clk);
    block_reset = 1'b0;
    check_block(0, "reset");
    block_result_write = 1'b1;
    repeat (3) @(negedge clk);
    check_block(3, "three results");
    block_write = 1'b1;
    @(negedge clk);
    block_write = 1'b0;
    check_block(0, "a clear with a result");
    @(negedge clk);
    check_block(1, "the next result");
    block_write = 1'b1;
    block_address = 8'd2;
    @(negedge clk);
    block_write = 1'b0;
    block_address = 8'd3;
    check_block(2, "a write to address 2 with a result");
    block_reset = 1'b1;
    @(negedge clk);
    block_reset = 1'b0;
    check_block(0, "a reset with a result");
    repeat (2) @(negedge clk);
    block_result_write = 1'b0;
    check_block(2, "two results");
    block_write = 1'b1;
    @(negedge clk);
    block_write = 1'b0;
    check_block(0, "a clear alone");
    block_address = 8'd2;
    @(negedge clk);
    if (block_read_value != {48'd0, 8'd3, 8'(LANES)}) begin
      $error("register block: UNIT_INFO %h", block_read_value);
      errors++;
    end

    // Start from reset at the stated minimum length
    $display("hub: reset, 4 cycles");
    reset(4);

    // Check the transport latency of one evaluation
    start = $time;
    evaluate(8'h11, 4'd8, 64'h4000000000000000);
    while (!res_valid) begin
      @(negedge clk);
    end
    $display("hub: first result after %0d cycles from the transfer", ($time - start) / 10 - 1);
    wait_drained();

    // Stream evaluations with gaps
    $display("hub: 300 evaluations with gaps");
    stream(300, 6);
    wait_drained();

    // Stream against backpressure
    $display("hub: 400 evaluations, res_ready 15%%");
    ready_percent = 15;
    stream(400, 0);
    wait_drained();
    $display("hub: hold cycles %0d, most FIFO entries %0d", hold_cycles, most_entries);
    $display("hub: hold in transfer cycles t, t+1, t+2: %0d, %0d, %0d", held_beats[0], held_beats[1], held_beats[2]);
    if (held_beats[0] + held_beats[1] + held_beats[2] == 0) begin
      $error("hold never fell inside a transfer");
      errors++;
    end

    // Fill the FIFO with back-to-back register reads, the only results that can come in consecutive cycles
    $display("hub: 24 register reads, res_ready 0 then 10%%");
    ready_percent = 0;
    fork
      for (int i = 0; i < 24; i++) begin
        read_register(8'd2, {48'd0, 8'd3, 8'(LANES)});
      end
    join_none
    repeat (40) @(negedge clk);
    ready_percent = 10;
    wait fork;
    wait_drained();
    $display("hub: hold cycles %0d, most FIFO entries %0d", hold_cycles, most_entries);
    if (most_entries != 7) begin
      $error("backpressure took the FIFO to %0d entries, not the hold level and two more", most_entries);
      errors++;
    end

    // Load a table at one word per cycle
    $display("hub: 64 table writes");
    ready_percent = 100;
    start = $time;
    for (int i = 0; i < 64; i++) begin
      arg_valid = 1'b1;
      arg_data = {2'd1, 8'(i), 4'(i), 64'(i)};
      while (!arg_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    arg_valid = 1'b0;
    taken = ($time - start) / 10;
    $display("hub: 64 table writes taken in %0d cycles", taken);
    if (taken > 66) begin
      $error("table writes slower than one per cycle");
      errors++;
    end
    repeat (4) @(negedge clk);
    for (int k = 0; k < LANES; k++) begin
      if (table_writes[k] != 64) begin
        $error("lane %0d took %0d table writes", k, table_writes[k]);
        errors++;
      end
    end

    // Clamp and read the registers in mid-traffic
    $display("hub: registers in mid-traffic");
    ready_percent = 60;
    stream(20, 2);
    write_register(8'd0, 64'h403E000000000000);
    read_register(8'd0, 64'h4038000000000000);
    stream(20, 2);
    write_register(8'd0, 64'h4037800000000000);
    read_register(8'd0, 64'h4037800000000000);
    write_register(8'd0, 64'hBFF0000000000000);
    read_register(8'd0, 64'h4037000000000000);
    write_register(8'd0, NAN);
    read_register(8'd0, 64'h4037000000000000);
    write_register(8'd0, 64'h4037400000000000);
    write_register(8'd1, 64'd0);
    read_register(8'd1, 64'((1 << LANES) - 1));
    read_register(8'd2, {48'd0, 8'd3, 8'(LANES)});
    read_register(8'd9, 64'd0);
    write_register(8'd2, 64'h1234);
    read_register(8'd2, {48'd0, 8'd3, 8'(LANES)});
    wait_drained();
    if (lane_switchover[LANES-1] != 64'h4037400000000000) begin
      $error("lane SWITCHOVER copy %h", lane_switchover[LANES-1]);
      errors++;
    end

    // Dispatch to two lanes only
    $display("hub: LANE_ENABLE 0x05");
    write_register(8'd1, 64'h05);
    read_register(8'd1, 64'h05);
    wait_drained();
    for (int k = 0; k < LANES; k++) begin
      lane_results[k] = 0;
    end
    stream(40, 0);
    wait_drained();
    for (int k = 0; k < LANES; k++) begin
      if ((k == 0 || k == 2) != (lane_results[k] != 0)) begin
        $error("lane %0d returned %0d results", k, lane_results[k]);
        errors++;
      end
    end

    // Clear the count right behind results, in mid-traffic and under backpressure
    $display("hub: RESULT_COUNT clears");
    ready_percent = 100;
    write_register(8'd3, 64'd0);
    read_register(8'd3, 64'd0);
    stream(10, 0);
    read_register(8'd3, 64'd10);
    for (int i = 0; i < 24; i++) begin
      ready_percent = (i % 3 == 0) ? 5 : 100;
      stream((i % 3 == 0) ? $urandom_range(10, 16) : $urandom_range(1, 12), i % 2);
      write_register(8'd3, {$urandom, $urandom});
      stream($urandom_range(0, 3), 0);
      read_register(8'd3, 64'(count));
    end
    wait_drained();
    $display("hub: %0d clears taken, the closest %0d cycles after a result write, %0d cycles waiting in hold",
             clears_taken, closest_clear, held_clear_cycles);
    if (closest_clear != 1) begin
      $error("no clear was taken in the first cycle after a result write");
      errors++;
    end
    if (held_clear_cycles == 0) begin
      $error("no clear waited in hold");
      errors++;
    end

    // Reset in mid-traffic while hold is up, at two cycles
    $display("hub: reset in mid-traffic during hold, 2 cycles");
    ready_percent = 0;
    fork
      stream(60, 0);
    join_none
    repeat (300) @(negedge clk);
    disable fork;
    if (!link_hold[0]) begin
      $error("hold not up before the reset");
      errors++;
    end
    reset(2);
    ready_percent = 50;

    // Offer an argument in the first cycle after reset
    evaluate(8'hA5, 4'd3, 64'h3FF0000000000000);
    read_register(8'd1, 64'((1 << LANES) - 1));
    stream(100, 3);
    wait_drained();

    repeat (LATENCY + 20) @(negedge clk);
    $display("hub: %0d results, %0d RESULT_COUNT reads checked", received, count_reads);
    if (errors == 0 && expected.size() == 0) begin
      $display("HUB PASS");
    end else begin
      $display("HUB FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("HUB FAIL (watchdog)");
    $finish;
  end

endmodule
