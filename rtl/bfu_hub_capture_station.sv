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

  logic seen;
  logic valid_enable;
  logic data_enable;
  logic valid_clock;
  logic data_clock;

  // Note the link's valid, freezing with the lanes so that a held lane result is seen once
  always_ff @(posedge clk) begin
    if (!hold) begin
      seen <= link_res_valid & ~reset;
    end
  end

  // Load the result one cycle after its valid
  // The valid arrives at the end of the longest link, too late for a clock gate's enable, but a lane holds its
  // result word until its next result, at least 32 cycles later, so the word is loaded from the next cycle's link.
  assign valid_enable = (seen | valid | reset) & ~hold;

  bfu_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    valid <= seen & ~reset;
  end

  assign data_enable = seen & ~hold;

  bfu_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= link_res_data;
  end

`ifndef SYNTHESIS
  // Check that the link still carries the word of the valid when it is loaded, from the first reset on
  bit checking = 1'b0;
  logic [587:0] offered;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_res_valid && !hold) begin
      offered <= link_res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && seen && !hold && !reset) begin
      assert (link_res_data == offered)
        else $error("a lane result changed before its capture station loaded it");
    end
  end
`endif

endmodule
