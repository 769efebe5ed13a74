// Range select and grid index

module bfu_range_select (
  input  logic        clk,
  input  logic [63:0] value,
  input  logic [3:0]  order,
  input  logic [63:0] switchover,
  output logic        invalid,
  output logic        is_inf,
  output logic        asymptotic,
  output logic [3:0]  order_out,
  output logic [63:0] t,
  output logic [63:0] y1,
  output logic [63:0] y3,
  output logic [63:0] y5,
  output logic [63:0] y7,
  output logic [63:0] seed,
  output logic [7:0]  window_word,
  output logic        exp_valid,
  output logic [3:0]  exp_sram,
  output logic [7:0]  exp_word
);

  localparam logic [63:0] PLUS_INF = 64'h7FF0000000000000;
  localparam logic [63:0] EXP_LIMIT = 64'h4043F80000000000;
  localparam logic [63:0] C3 = 64'h3FD5555555555555;
  localparam logic [63:0] C5 = 64'h3FC999999999999A;
  localparam logic [63:0] C7 = 64'h3FC2492492492492;

  logic [63:0] t_in;
  logic        invalid_in;
  logic        is_inf_in;
  logic        asymptotic_in;
  logic        near_in;
  logic        wide_in;
  logic [3:0]  shift_in;
  logic [61:0] fixed_in;
  logic [8:0]  j_wide;
  logic [8:0]  j_in;

  logic        invalid_1;
  logic        is_inf_1;
  logic        asymptotic_1;
  logic [3:0]  order_1;
  logic [63:0] t_1;
  logic        near_1;
  logic        wide_1;
  logic [52:0] fraction_1;
  logic [7:0]  window_word_1;
  logic        exp_valid_1;
  logic [3:0]  exp_sram_1;
  logic [7:0]  exp_word_1;

  logic [52:0] distance;
  logic [63:0] normal [0:6];
  logic [5:0]  zeros;
  logic [63:0] step_next;

  logic        invalid_2;
  logic        is_inf_2;
  logic        asymptotic_2;
  logic [3:0]  order_2;
  logic [63:0] t_2;
  logic [63:0] step_q;
  logic [63:0] step_third_q;
  logic [63:0] step_fifth_q;
  logic [63:0] step_seventh_q;
  logic [7:0]  window_word_2;
  logic        exp_valid_2;
  logic [3:0]  exp_sram_2;
  logic [7:0]  exp_word_2;

  logic        invalid_3;
  logic        is_inf_3;
  logic        asymptotic_3;
  logic [3:0]  order_3;
  logic [63:0] t_3;
  logic [63:0] step_3;
  logic [7:0]  window_word_3;
  logic        exp_valid_3;
  logic [3:0]  exp_sram_3;
  logic [7:0]  exp_word_3;

  logic        invalid_4;
  logic        is_inf_4;
  logic        asymptotic_4;
  logic [3:0]  order_4;
  logic [63:0] t_4;
  logic [63:0] step_4;
  logic [7:0]  window_word_4;
  logic        exp_valid_4;
  logic [3:0]  exp_sram_4;
  logic [7:0]  exp_word_4;

  logic [63:0] third_next;
  logic [63:0] fifth_next;
  logic [63:0] seventh_next;
  logic [63:0] seed_next;

  // Read zero and subnormal T as +0
  assign t_in = (value[62:52] == 11'd0) ? 64'd0 : value;

  // Classify T and choose the branch
  assign invalid_in = (order > 4'd8) | ((&t_in[62:52]) & (|t_in[51:0])) | t_in[63];
  assign is_inf_in = ~invalid_in & (t_in == PLUS_INF);
  assign asymptotic_in = t_in >= switchover;
  assign near_in = t_in < EXP_LIMIT;

  // Align T to 56 fraction bits when T is at least 1/16
  assign wide_in = value[62:52] >= 11'd1019;
  assign shift_in = value[55:52] - 4'd11;
  assign fixed_in = {9'd0, 1'b1, value[51:0]} << shift_in;

  // Round 8T to the grid index
  assign j_wide = fixed_in[61:53] + {8'd0, fixed_in[52]};
  assign j_in = (near_in & wide_in) ? j_wide : 9'd0;

  // Register the aligned T and the SRAM addresses
  always_ff @(posedge clk) begin
    invalid_1 <= invalid_in;
    is_inf_1 <= is_inf_in;
    asymptotic_1 <= asymptotic_in;
    order_1 <= order;
    t_1 <= t_in;
    near_1 <= near_in;
    wide_1 <= wide_in;
    fraction_1 <= fixed_in[52:0];
    window_word_1 <= asymptotic_in ? 8'd0 : j_in[7:0];
    exp_valid_1 <= near_in;
    exp_sram_1 <= j_in[3:0];
    exp_word_1 <= 8'd193 + {3'd0, j_in[8:4]};
  end

  // Take the exact distance j/8 - T in units of 2^-56
  assign distance = fraction_1[52] ? 53'd0 - fraction_1 : fraction_1;

  // Normalize the distance
  assign normal[0] = {distance, 11'd0};
  for (genvar level = 0; level < 6; level++) begin : g_normalize
    localparam int SPAN = 32 >> level;

    assign zeros[5 - level] = normal[level][63 -: SPAN] == '0;
    assign normal[level + 1] = zeros[5 - level] ? normal[level] << SPAN : normal[level];
  end

  // Select the step y, which is exact in every case
  always_comb begin
    if (!near_1 || t_1 == 64'd0) begin
      step_next = 64'd0;
    end else if (!wide_1) begin
      step_next = {1'b1, t_1[62:0]};
    end else if (distance == 53'd0) begin
      step_next = 64'd0;
    end else begin
      step_next = {~fraction_1[52], 11'd1019 - {5'd0, zeros}, normal[6][62:11]};
    end
  end

  // Register the step once more for each multiplier, because each bit
  // of a copy feeds 18 to 27 partial-product rows and one register can't
  // drive all three in the lane
  always_ff @(posedge clk) begin
    invalid_2 <= invalid_1;
    is_inf_2 <= is_inf_1;
    asymptotic_2 <= asymptotic_1;
    order_2 <= order_1;
    t_2 <= t_1;
    step_q <= step_next;
    step_third_q <= step_next;
    step_fifth_q <= step_next;
    step_seventh_q <= step_next;
    window_word_2 <= window_word_1;
    exp_valid_2 <= exp_valid_1;
    exp_sram_2 <= exp_sram_1;
    exp_word_2 <= exp_word_1;
  end

  // Carry the step alongside the partial products
  always_ff @(posedge clk) begin
    invalid_3 <= invalid_2;
    is_inf_3 <= is_inf_2;
    asymptotic_3 <= asymptotic_2;
    order_3 <= order_2;
    t_3 <= t_2;
    step_3 <= step_q;
    window_word_3 <= window_word_2;
    exp_valid_3 <= exp_valid_2;
    exp_sram_3 <= exp_sram_2;
    exp_word_3 <= exp_word_2;
  end

  always_ff @(posedge clk) begin
    invalid_4 <= invalid_3;
    is_inf_4 <= is_inf_3;
    asymptotic_4 <= asymptotic_3;
    order_4 <= order_3;
    t_4 <= t_3;
    step_4 <= step_3;
    window_word_4 <= window_word_3;
    exp_valid_4 <= exp_valid_3;
    exp_sram_4 <= exp_sram_3;
    exp_word_4 <= exp_word_3;
  end

  // Multiply y by the odd reciprocals over the last three stages
  bfu_const_mul #(.CONSTANT(C3)) u_third (
    .clk(clk),
    .operand(step_third_q),
    .product(third_next),
    .half()
  );

  bfu_const_mul #(.CONSTANT(C5)) u_fifth (
    .clk(clk),
    .operand(step_fifth_q),
    .product(fifth_next),
    .half()
  );

  bfu_const_mul #(.CONSTANT(C7)) u_seventh (
    .clk(clk),
    .operand(step_seventh_q),
    .product(seventh_next),
    .half()
  );

  bfu_rsqrt_seed u_seed (
    .exponent(t_4[62:52]),
    .fraction_top(t_4[51:46]),
    .seed(seed_next)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    invalid <= invalid_4;
    is_inf <= is_inf_4;
    asymptotic <= asymptotic_4;
    order_out <= order_4;
    t <= t_4;
    y1 <= step_4;
    y3 <= third_next;
    y5 <= fifth_next;
    y7 <= seventh_next;
    seed <= seed_next;
    window_word <= window_word_4;
    exp_valid <= exp_valid_4;
    exp_sram <= exp_sram_4;
    exp_word <= exp_word_4;
  end

endmodule
