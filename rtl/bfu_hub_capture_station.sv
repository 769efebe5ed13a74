// Capture station of one link

module bfu_hub_capture_station (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         hold,
  input  logic         link_res_valid,
  input  logic [293:0] link_res_data,
  output logic         valid,
  output logic [587:0] data
);

  logic         seen;
  logic         second;
  logic [293:0] low;
  logic [293:0] high;
  logic         valid_enable;
  logic         low_enable;
  logic         high_enable;
  logic         valid_clock;
  logic         low_clock;
  logic         high_clock;

  // Note the link's valid and its second beat, freezing with the lanes so that a held lane result is seen once
  always_ff @(posedge clk) begin
    if (!hold) begin
      seen <= link_res_valid & ~reset;
      second <= seen & ~reset;
    end
  end

  // Raise the valid with the high half
  assign valid_enable = (second | valid | reset) & ~hold;

  bfu_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    valid <= second & ~reset;
  end

  // Load the low half one cycle after its valid
  // The valid arrives at the end of the longest link, too late for a clock gate's enable, but a lane keeps
  // its low half on the link for two lane cycles, so the half is loaded from the next cycle's link.
  assign low_enable = seen & ~hold;

  bfu_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_enable),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low <= link_res_data;
  end

  // Load the high half in the next cycle
  assign high_enable = second & ~hold;

  bfu_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_enable),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  always_ff @(posedge high_clock) begin
    high <= link_res_data;
  end

  assign data = {high, low};

`ifndef SYNTHESIS
  // Check that the link still carries each half when it is loaded, from the first reset on
  // A lane keeps its high half until its next result, so the link must still carry it in the cycle after the load.
  bit checking = 1'b0;
  logic [293:0] offered;

  // A scan shift loads every register, so stop checking while scan_en is high, until the reset that follows it
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_res_valid && !hold) begin
      offered <= link_res_data;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !scan_en && seen && !hold && !reset) begin
      assert (link_res_data == offered)
        else $error("a lane result's low half changed before its capture station loaded it");
    end
    if (checking && !scan_en && valid && !hold && !reset) begin
      assert (link_res_data == high)
        else $error("a lane result's high half was not steady on the link when its capture station loaded it");
    end
  end
`endif

endmodule
