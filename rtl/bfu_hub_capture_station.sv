// Capture station of one link

module bfu_hub_capture_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         hold,
  input  logic         link_res_valid,
  input  logic [587:0] link_res_data,
  output logic         valid,
  output logic [587:0] data
);

  logic valid_enable;
  logic data_enable;
  logic valid_clock;
  logic data_clock;

  // Freeze with the lanes, so that a held lane result is captured once
  assign valid_enable = (link_res_valid | valid | reset) & ~hold;

  bfu_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    valid <= link_res_valid & ~reset;
  end

  // Load the result
  assign data_enable = link_res_valid & ~hold;

  bfu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= link_res_data;
  end

endmodule
