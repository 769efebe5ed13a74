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
  output logic [63:0] two_t,
  output logic [63:0] y1,
  output logic [63:0] y2,
  output logic [63:0] y3,
  output logic [63:0] y4,
  output logic [63:0] y5,
  output logic [63:0] y6,
  output logic [63:0] y7,
  output logic [63:0] y8,
  output logic [63:0] seed,
  output logic [7:0]  window_word,
  output logic        exp_valid,
  output logic [3:0]  exp_sram,
  output logic [7:0]  exp_word,
  output logic [7:0]  window_word_early,
  output logic        exp_valid_early,
  output logic [3:0]  exp_sram_early,
  output logic [7:0]  exp_word_early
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
  logic [52:0] fraction_in;
  logic [52:0] distance_in;
  logic [63:0] normal_in [0:6];
  logic [5:0]  zeros_in;
  logic [63:0] step_in;

  logic        invalid_q;
  logic        is_inf_q;
  logic        asymptotic_q;
  logic [3:0]  order_q;
  logic [63:0] t_q;
  logic [63:0] step_q;

  logic        invalid_m;
  logic        is_inf_m;
  logic        asymptotic_m;
  logic [3:0]  order_m;
  logic [63:0] t_m;
  logic [63:0] step_m;
  logic [7:0]  window_word_m;
  logic        exp_valid_m;
  logic [3:0]  exp_sram_m;
  logic [7:0]  exp_word_m;

  logic [63:0] two_t_next;
  logic [63:0] third_next;
  logic [63:0] sixth_next;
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

  // Take the exact distance j/8 - T in units of 2^-56
  assign fraction_in = fixed_in[52:0];
  assign distance_in = fixed_in[52] ? 53'd0 - fraction_in : fraction_in;

  // Normalize the distance
  assign normal_in[0] = {distance_in, 11'd0};
  for (genvar level = 0; level < 6; level++) begin : g_normalize
    localparam int SPAN = 32 >> level;

    assign zeros_in[5 - level] = normal_in[level][63 -: SPAN] == '0;
    assign normal_in[level + 1] = zeros_in[5 - level] ? normal_in[level] << SPAN : normal_in[level];
  end

  // Select the step y, which is exact in every case
  always_comb begin
    if (!near_in || t_in == 64'd0) begin
      step_in = 64'd0;
    end else if (!wide_in) begin
      step_in = {1'b1, t_in[62:0]};
    end else if (distance_in == 53'd0) begin
      step_in = 64'd0;
    end else begin
      step_in = {~fixed_in[52], 11'd1019 - {5'd0, zeros_in}, normal_in[6][62:11]};
    end
  end

  // Register the first stage and the early SRAM addresses
  always_ff @(posedge clk) begin
    invalid_q <= invalid_in;
    is_inf_q <= is_inf_in;
    asymptotic_q <= asymptotic_in;
    order_q <= order;
    t_q <= t_in;
    step_q <= step_in;
    window_word_early <= asymptotic_in ? 8'd0 : j_in[7:0];
    exp_valid_early <= near_in;
    exp_sram_early <= j_in[3:0];
    exp_word_early <= 8'd193 + {3'd0, j_in[8:4]};
  end

  // Carry the first stage alongside the products
  always_ff @(posedge clk) begin
    invalid_m <= invalid_q;
    is_inf_m <= is_inf_q;
    asymptotic_m <= asymptotic_q;
    order_m <= order_q;
    t_m <= t_q;
    step_m <= step_q;
    window_word_m <= window_word_early;
    exp_valid_m <= exp_valid_early;
    exp_sram_m <= exp_sram_early;
    exp_word_m <= exp_word_early;
  end

  // Double T, which saturates to +Inf at the top exponent
  always_comb begin
    if (t_m[62:52] == 11'd0) begin
      two_t_next = 64'd0;
    end else if (t_m[62:52] >= 11'd2046) begin
      two_t_next = {t_m[63], 11'h7FF, 52'd0};
    end else begin
      two_t_next = {t_m[63], t_m[62:52] + 11'd1, t_m[51:0]};
    end
  end

  // Multiply y by the odd reciprocals
  bfu_const_mul #(.CONSTANT(C3)) u_third (
    .clk(clk),
    .operand(step_q),
    .product(third_next),
    .half(sixth_next)
  );

  bfu_const_mul #(.CONSTANT(C5)) u_fifth (
    .clk(clk),
    .operand(step_q),
    .product(fifth_next),
    .half()
  );

  bfu_const_mul #(.CONSTANT(C7)) u_seventh (
    .clk(clk),
    .operand(step_q),
    .product(seventh_next),
    .half()
  );

  bfu_rsqrt_seed u_seed (
    .exponent(t_m[62:52]),
    .fraction_top(t_m[51:46]),
    .seed(seed_next)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    invalid <= invalid_m;
    is_inf <= is_inf_m;
    asymptotic <= asymptotic_m;
    order_out <= order_m;
    t <= t_m;
    two_t <= two_t_next;
    y1 <= step_m;
    y2 <= halve(step_m, 2'd1);
    y3 <= third_next;
    y4 <= halve(step_m, 2'd2);
    y5 <= fifth_next;
    y6 <= sixth_next;
    y7 <= seventh_next;
    y8 <= halve(step_m, 2'd3);
    seed <= seed_next;
    window_word <= window_word_m;
    exp_valid <= exp_valid_m;
    exp_sram <= exp_sram_m;
    exp_word <= exp_word_m;
  end

  function automatic logic [63:0] halve(input logic [63:0] operand, input logic [1:0] power);
    if (operand[62:52] <= {9'd0, power}) begin
      return 64'd0;
    end
    return {operand[63], operand[62:52] - {9'd0, power}, operand[51:0]};
  endfunction

endmodule
