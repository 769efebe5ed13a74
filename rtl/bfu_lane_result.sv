// Lane result assembly

module bfu_lane_result #(
  parameter int CONTEXTS = 5
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    reset,
  input  logic                    hold_l,
  input  logic [CONTEXTS-1:0]     retire,
  input  logic [8*CONTEXTS-1:0]   context_tag,
  input  logic [4*CONTEXTS-1:0]   context_order,
  input  logic [CONTEXTS-1:0]     context_invalid,
  input  logic [CONTEXTS-1:0]     context_is_inf,
  input  logic [640*CONTEXTS-1:0] context_entries,
  output logic                    res_valid,
  output logic [293:0]            res_data
);

  localparam logic [63:0] QUIET_NAN = 64'h7FF8000000000000;
  localparam logic [3:0]  INVALID_COUNT = 4'd15;
  localparam int          HALF = 294;

  logic         leaving;
  logic [7:0]   tag;
  logic [3:0]   order;
  logic         invalid;
  logic         is_inf;
  logic [575:0] orders;
  logic [3:0]   count;
  logic [8:0]   kept;
  logic [587:0] assembled;
  logic         second_beat;
  logic         flag_clk;

  // Select the retiring context
  assign leaving = |retire;

  always_comb begin
    tag = 8'd0;
    order = 4'd0;
    invalid = 1'b0;
    is_inf = 1'b0;
    orders = 576'd0;
    for (int n = 0; n < CONTEXTS; n++) begin
      if (retire[n]) begin
        tag = tag | context_tag[8*n +: 8];
        order = order | context_order[4*n +: 4];
        invalid = invalid | context_invalid[n];
        is_inf = is_inf | context_is_inf[n];
        orders = orders | context_entries[640*n +: 576];
      end
    end
  end

  assign count = invalid ? INVALID_COUNT : order + 4'd1;
  assign kept = 9'h1FF >> (4'd8 - order);

  // Assemble count, tag and orders, zero above M, NaN for invalid arguments
  always_comb begin
    assembled = {count, tag, 576'd0};
    for (int m = 0; m < 9; m++) begin
      if (invalid) begin
        assembled[64*m +: 64] = QUIET_NAN;
      end else if (is_inf || !kept[m]) begin
        assembled[64*m +: 64] = 64'd0;
      end else begin
        assembled[64*m +: 64] = orders[64*m +: 64];
      end
    end
  end

  // Register the valid bit for one lane cycle and the second beat after it
  bfu_clock_gate u_flag_gate (
    .clk(clk),
    .enable((leaving | res_valid | second_beat | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    res_valid <= leaving & ~reset;
    second_beat <= res_valid & ~reset;
  end

  // Send the low half for two lane cycles, then the high half until the next result
  // The high half waits in the staging register, loaded with the output register, so that
  // the output port comes straight from a flop.
  for (genvar g = 0; g < 5; g++) begin : g_group
    localparam int LOW = 64 * g;
    localparam int WIDTH = (g < 4) ? 64 : HALF - 256;

    logic             output_clk;
    logic             staging_clk;
    logic [WIDTH-1:0] output_word;
    logic [WIDTH-1:0] staging_word;

    bfu_clock_gate u_output_gate (
      .clk(clk),
      .enable((leaving | second_beat | reset) & ~hold_l),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (reset) begin
        output_word <= '0;
      end else if (leaving) begin
        output_word <= assembled[LOW +: WIDTH];
      end else begin
        output_word <= staging_word;
      end
    end

    bfu_clock_gate u_staging_gate (
      .clk(clk),
      .enable((leaving | reset) & ~hold_l),
      .scan_en(scan_en),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      if (reset) begin
        staging_word <= '0;
      end else begin
        staging_word <= assembled[HALF + LOW +: WIDTH];
      end
    end

    assign res_data[LOW +: WIDTH] = output_word;
  end

`ifndef SYNTHESIS
  // Start checking after the first reset, since a random start state breaks every invariant
  bit checking = 1'b0;

  // A scan shift loads every register, so stop checking while scan_en is high, until the reset that follows it
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset) begin
      checking <= 1'b1;
    end
  end

  // Check that a result leaves only after both beats of the previous one
  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset && !hold_l && leaving) begin
      assert (!res_valid && !second_beat)
        else $error("a result starts %0d lane cycles after the previous one", res_valid ? 1 : 2);
    end
  end
`endif

endmodule
