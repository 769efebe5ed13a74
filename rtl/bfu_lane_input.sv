// Lane input stage

module bfu_lane_input (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        arg_valid,
  input  logic [77:0] arg_data,
  output logic        reset,
  output logic        hold_l,
  output logic        evaluate,
  output logic [7:0]  tag,
  output logic [3:0]  order,
  output logic [63:0] value,
  output logic        table_write,
  output logic [63:0] switchover
);

  localparam logic [63:0] SWITCHOVER_RESET = 64'h4038000000000000;

  logic        rst_l;
  logic        in_valid;
  logic [77:0] in_data;
  logic [1:0]  in_type;
  logic        switchover_write;
  logic        valid_clk;
  logic        data_clk;
  logic        switchover_clk;

  // Register reset and hold beside the west edge. Hold is dropped in the first cycle of reset,
  // so that the gated groups clear one cycle later and the result link is clean when the hub leaves reset.
  always_ff @(posedge clk) begin
    rst_l <= rst_n;
    hold_l <= hold & rst_n;
  end

  assign reset = ~rst_l;

  // Register the argument link
  // The link registers load in every cycle without hold, because arg_valid reaches a column-3
  // lane too late to enable a clock gate; the hub's station changes its data only with a packet.
  bfu_clock_gate u_valid_gate (
    .clk(clk),
    .enable(~hold_l),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  bfu_clock_gate u_data_gate (
    .clk(clk),
    .enable(~hold_l),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge valid_clk) begin
    in_valid <= arg_valid & ~reset;
  end

  always_ff @(posedge data_clk) begin
    in_data <= arg_data;
  end

  // Decode the packet, which a stale valid bit must not turn into a table write during reset
  assign in_type = in_data[77:76];
  assign tag = in_data[75:68];
  assign order = in_data[67:64];
  assign value = in_data[63:0];
  assign evaluate = in_valid & ~reset & (in_type == 2'd0);
  assign table_write = in_valid & ~reset & (in_type == 2'd1);
  assign switchover_write = in_valid & (in_type == 2'd2) & (tag == 8'd0);

  // Keep the lane copy of SWITCHOVER
  bfu_clock_gate u_switchover_gate (
    .clk(clk),
    .enable((switchover_write | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(switchover_clk)
  );

  always_ff @(posedge switchover_clk) begin
    switchover <= reset ? SWITCHOVER_RESET : value;
  end

endmodule
