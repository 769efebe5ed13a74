// Hub configuration registers

module bfu_hub_registers #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             hold,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [63:0]      value,
  input  logic             result_write,
  output logic             switch_update,
  output logic [63:0]      switch_value,
  output logic [LANES-1:0] lane_enable,
  output logic [63:0]      read_value
);

  localparam logic [63:0] SWITCH_MAX = 64'h4038000000000000;
  localparam logic [63:0] SWITCH_MIN = 64'h4037000000000000;
  localparam logic [7:0]  VERSION = 8'd3;

  logic [63:0]      switchover;
  logic             value_nan;
  logic             enable_update;
  logic             switch_enable;
  logic             lane_enable_enable;
  logic             switch_clock;
  logic             lane_enable_clock;
  logic             count_clear;
  logic             count_enable;
  logic             count_clock;
  logic [31:0]      result_count;
  logic [31:0]      count_carry;

  // Clamp a SWITCHOVER write and drop a NaN
  assign value_nan = (value[62:52] == 11'h7FF) & (value[51:0] != 52'd0);
  assign switch_update = (address == 8'd0) & ~value_nan;

  always_comb begin
    if (value[63]) begin
      switch_value = SWITCH_MIN;
    end else if (value[62:0] > SWITCH_MAX[62:0]) begin
      switch_value = SWITCH_MAX;
    end else if (value[62:0] < SWITCH_MIN[62:0]) begin
      switch_value = SWITCH_MIN;
    end else begin
      switch_value = value;
    end
  end

  // Ignore a LANE_ENABLE write that enables no lane
  assign enable_update = (address == 8'd1) & (value[LANES-1:0] != '0);

  // Hold SWITCHOVER
  assign switch_enable = ((write & switch_update) | reset) & ~hold;

  bfu_clock_gate u_switch_gate (
    .clk       (clk),
    .enable    (switch_enable),
    .scan_en   (scan_en),
    .gated_clk (switch_clock)
  );

  always_ff @(posedge switch_clock) begin
    if (reset) begin
      switchover <= SWITCH_MAX;
    end else begin
      switchover <= switch_value;
    end
  end

  // Hold LANE_ENABLE
  assign lane_enable_enable = ((write & enable_update) | reset) & ~hold;

  bfu_clock_gate u_lane_enable_gate (
    .clk       (clk),
    .enable    (lane_enable_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_enable_clock)
  );

  always_ff @(posedge lane_enable_clock) begin
    if (reset) begin
      lane_enable <= '1;
    end else begin
      lane_enable <= value[LANES-1:0];
    end
  end

  // Clear the count on a write to address 3
  // A register write is taken only with no evaluation in flight, so it never meets a result write. Were both
  // to come in one cycle, the clear would win and the result would not be counted.
  assign count_clear = write & (address == 8'd3);

  // Count evaluation results as they enter the result FIFO
  assign count_enable = result_write | reset | count_clear;

  bfu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  // Take each bit's carry from all lower bits at once, since a ripple carry misses the cycle
  assign count_carry[0] = 1'b1;

  for (genvar i = 1; i < 32; i++) begin : g_carry
    assign count_carry[i] = &result_count[i-1:0];
  end

  always_ff @(posedge count_clock) begin
    if (reset | count_clear) begin
      result_count <= 32'd0;
    end else begin
      result_count <= result_count ^ count_carry;
    end
  end

  // Select the value of a read
  always_comb begin
    case (address)
      8'd0: read_value = switchover;
      8'd1: read_value = 64'(lane_enable);
      8'd2: read_value = {48'd0, VERSION, 8'(LANES)};
      8'd3: read_value = {32'd0, result_count};
      default: read_value = 64'd0;
    endcase
  end

endmodule
