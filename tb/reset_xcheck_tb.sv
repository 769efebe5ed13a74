// Reset X check of the unit

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;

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
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #0.45 clk = ~clk;

  // Control bits of the hub links and of every lane
  wire [LANES-1:0] link_hold = dut.u_hub.link_hold;
  wire [LANES-1:0] link_rst_n = dut.u_hub.link_rst_n;
  wire [LANES-1:0] link_arg_valid = dut.u_hub.link_arg_valid;
  wire [LANES-1:0] link_res_valid = dut.u_hub.link_res_valid;

  wire [LANES-1:0] lane_res_valid = {
    dut.g_lane_7.u_lane_7.res_valid, dut.g_lane_6.u_lane_6.res_valid, dut.g_lane_5.u_lane_5.res_valid,
    dut.u_lane_4.res_valid, dut.u_lane_3.res_valid, dut.u_lane_2.res_valid,
    dut.u_lane_1.res_valid, dut.u_lane_0.res_valid
  };
  wire [LANES-1:0] lane_hold = {
    dut.g_lane_7.u_lane_7.u_input.hold_l, dut.g_lane_6.u_lane_6.u_input.hold_l,
    dut.g_lane_5.u_lane_5.u_input.hold_l, dut.u_lane_4.u_input.hold_l, dut.u_lane_3.u_input.hold_l,
    dut.u_lane_2.u_input.hold_l, dut.u_lane_1.u_input.hold_l, dut.u_lane_0.u_input.hold_l
  };
  wire [LANES-1:0] lane_arg_valid = {
    dut.g_lane_7.u_lane_7.u_input.in_valid, dut.g_lane_6.u_lane_6.u_input.in_valid,
    dut.g_lane_5.u_lane_5.u_input.in_valid, dut.u_lane_4.u_input.in_valid, dut.u_lane_3.u_input.in_valid,
    dut.u_lane_2.u_input.in_valid, dut.u_lane_1.u_input.in_valid, dut.u_lane_0.u_input.in_valid
  };

  int unknown = 0;
  int reset_cycles = MIN_RESET_CYCLES;

  // Report one control group that holds X or Z
  task automatic check(string name, logic [LANES-1:0] value, int cycle);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("reset xcheck: cycle %0d after reset: %s = %b", cycle, name, value);
      end
    end
  endtask

  initial begin
    // Take a shorter reset only to show that the check can fail
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("reset xcheck: all-X start, rst_n low for %0d cycles", reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    #0.1 rst_n = 1'b1;

    // Watch the control outputs from the first edge after reset on
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #0.2;
      check("arg_ready", LANES'(arg_ready), cycle);
      check("res_valid", LANES'(res_valid), cycle);
      check("hub link_rst_n", link_rst_n, cycle);
      check("hub link_hold", link_hold, cycle);
      check("hub link_arg_valid", link_arg_valid, cycle);
      check("hub link_res_valid", link_res_valid, cycle);
      check("lane res_valid", lane_res_valid, cycle);
      check("lane hold_l", lane_hold, cycle);
      check("lane input valid", lane_arg_valid, cycle);
      if (cycle % 16 == 0) begin
        $display("reset xcheck: %0d cycles after reset, %0d unknown values so far, arg_ready = %b",
                 cycle, unknown, arg_ready);
      end
    end

    if (unknown != 0) begin
      $error("reset xcheck: %0d unknown control values after a %0d-cycle reset", unknown, reset_cycles);
      $display("RESET XCHECK FAIL");
    end else begin
      $display("RESET XCHECK PASS: no control output unknown in %0d cycles after a %0d-cycle reset",
               WATCH_CYCLES, reset_cycles);
    end
    $finish;
  end

endmodule
