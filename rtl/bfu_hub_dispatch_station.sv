// Dispatch station of one link

module bfu_hub_dispatch_station (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        hold,
  input  logic        load,
  input  logic [77:0] packet,
  output logic        link_arg_valid,
  output logic [77:0] link_arg_data
);

  logic valid_enable;
  logic data_enable;
  logic valid_clock;
  logic data_clock;

  // Load the valid bit in step with the lane input register
  assign valid_enable = (load | link_arg_valid | reset) & ~hold;

  bfu_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    link_arg_valid <= load & ~reset;
  end

  // Load the packet
  assign data_enable = load & ~hold;

  bfu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    link_arg_data <= packet;
  end

endmodule
