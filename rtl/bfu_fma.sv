// FP64 fused multiply-add

module bfu_fma (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  output logic [63:0] result
);

  // Field layout of the sum, 163 bits wide. The product sits at bits 106:1. The addend enters
  // with its lowest bit at bit 109 and is shifted right from there. Bit 0 holds the OR of the
  // addend bits shifted below bit 1. That bit stands in for the lost bits in the sum, which
  // keeps the rounding exact because the rounding point is then always above bit 1. The aligned
  // addend never reaches bit 162, so that bit is not registered.
  localparam int FIELD = 163;

  // Unpack operands
  // The hidden bit is set for zero and subnormal operands too, to keep the exponent test off the
  // multiplier inputs. A zero addend is cleared before the add. The product of a zero operand is
  // left as it is, because the field then takes the scale of the addend, and that product lies
  // wholly below the rounding point of the addend, where it cannot change an exact result.
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic [52:0] a_significand;
  logic [52:0] b_significand;

  assign a_zero = a[62:52] == 11'd0;
  assign b_zero = b[62:52] == 11'd0;
  assign c_zero = c[62:52] == 11'd0;
  assign a_significand = {1'b1, a[51:0]};
  assign b_significand = {1'b1, b[51:0]};

  // Multiply in slices and find the alignment
  // The product is taken in six slices of the multiplier and summed in the second stage, because
  // wider slices left too little slack in the first stage with the cells the lane may use.
  logic               product_zero;
  logic               product_sign;
  logic signed [13:0] shift_signed;
  logic               use_addend_scale;
  logic [7:0]         shift_amount;
  logic signed [12:0] scale;

  assign product_zero = a_zero | b_zero;
  assign product_sign = a[63] ^ b[63];
  assign shift_signed = 14'(a[62:52]) + 14'(b[62:52]) - 14'(c[62:52]) - 14'sd967;
  assign use_addend_scale = product_zero | (~c_zero & (shift_signed <= 14'sd0));

  always_comb begin
    if (use_addend_scale) begin
      shift_amount = 8'd0;
    end else if (shift_signed > 14'sd161) begin
      shift_amount = 8'd161;
    end else begin
      shift_amount = shift_signed[7:0];
    end
  end

  // Find the biased exponent of bit 162 of the field
  always_comb begin
    if (use_addend_scale) begin
      scale = 13'(c[62:52]) + 13'sd1;
    end else begin
      scale = 13'(a[62:52]) + 13'(b[62:52]) - 13'sd966;
    end
  end

  // Stage 1 registers
  logic [61:0]        s1_product_0;
  logic [61:0]        s1_product_1;
  logic [61:0]        s1_product_2;
  logic [61:0]        s1_product_3;
  logic [61:0]        s1_product_4;
  logic [60:0]        s1_product_5;
  logic [51:0]        s1_addend;
  logic               s1_addend_zero;
  logic [7:0]         s1_shift;
  logic               s1_subtract;
  logic               s1_sign;
  logic signed [12:0] s1_scale;

  always_ff @(posedge clk) begin
    s1_product_0 <= a_significand * b_significand[8:0];
    s1_product_1 <= a_significand * b_significand[17:9];
    s1_product_2 <= a_significand * b_significand[26:18];
    s1_product_3 <= a_significand * b_significand[35:27];
    s1_product_4 <= a_significand * b_significand[44:36];
    s1_product_5 <= a_significand * b_significand[52:45];
    s1_addend <= c[51:0];
    s1_addend_zero <= c_zero;
    s1_shift <= shift_amount;
    s1_subtract <= product_sign ^ c[63];
    s1_sign <= product_sign;
    s1_scale <= scale;
  end

  // Sum the product and align the addend
  logic [105:0]       product;
  logic [213:0]       addend_wide;
  logic [FIELD-2:0]   addend_field;

  assign product = 106'(s1_product_0) + 106'({s1_product_1, 9'd0}) + 106'({s1_product_2, 18'd0})
                 + 106'({s1_product_3, 27'd0}) + 106'({s1_product_4, 36'd0})
                 + 106'({s1_product_5, 45'd0});
  assign addend_wide = {1'b1, s1_addend, 161'd0} >> s1_shift;
  assign addend_field = {addend_wide[213:53], |addend_wide[52:0]};

  // Stage 2 registers
  logic [105:0]       s2_product;
  logic [FIELD-2:0]   s2_addend;
  logic               s2_subtract;
  logic               s2_sign;
  logic signed [12:0] s2_scale;

  always_ff @(posedge clk) begin
    s2_product <= product;
    s2_addend <= s1_addend_zero ? 162'd0 : addend_field;
    s2_subtract <= s1_subtract;
    s2_sign <= s1_sign;
    s2_scale <= s1_scale;
  end

  // Add or subtract the aligned operands
  logic [FIELD-1:0]   product_field;
  logic [FIELD-1:0]   aligned_addend;
  logic [FIELD-1:0]   sum;
  logic [FIELD-1:0]   difference;
  logic [FIELD-1:0]   reverse_difference;
  logic               addend_larger;
  logic [FIELD-1:0]   magnitude;

  assign product_field = {56'd0, s2_product, 1'b0};
  assign aligned_addend = {1'b0, s2_addend};
  assign sum = product_field + aligned_addend;
  assign difference = product_field - aligned_addend;
  assign reverse_difference = aligned_addend - product_field;
  assign addend_larger = aligned_addend > product_field;

  always_comb begin
    if (!s2_subtract) begin
      magnitude = sum;
    end else if (addend_larger) begin
      magnitude = reverse_difference;
    end else begin
      magnitude = difference;
    end
  end

  // Stage 3 registers
  logic [FIELD-1:0]   s3_magnitude;
  logic               s3_sign;
  logic signed [12:0] s3_scale;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sign <= s2_sign ^ (s2_subtract & addend_larger);
    s3_scale <= s2_scale;
  end

  // Count leading zeros
  // The count is a binary tree over the field padded to 256 bits. Each node reports whether
  // its half holds a one and how many zeros lead it, so the depth grows with log2 of the width.
  localparam int PADDED = 256;

  logic [PADDED-1:0]  padded;
  logic [7:0]         leading_zeros;

  assign padded = {s3_magnitude, (PADDED - FIELD)'(0)};

  for (genvar level = 0; level <= 8; level++) begin : g_count
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0] found;
    logic [7:0]       zeros [0:NODES-1];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign found[node] = padded[node];
        assign zeros[node] = 8'd0;
      end else begin : g_pair
        assign found[node] = g_count[level - 1].found[2 * node + 1] | g_count[level - 1].found[2 * node];
        assign zeros[node] = g_count[level - 1].found[2 * node + 1] ? g_count[level - 1].zeros[2 * node + 1]
                           : g_count[level - 1].zeros[2 * node] | 8'(1 << (level - 1));
      end
    end
  end

  assign leading_zeros = g_count[8].found[0] ? g_count[8].zeros[0] : 8'(FIELD);

  // Stage 4 registers
  logic [FIELD-2:0]   s4_magnitude;
  logic [7:0]         s4_leading_zeros;
  logic               s4_sign;
  logic signed [12:0] s4_scale;

  always_ff @(posedge clk) begin
    s4_magnitude <= s3_magnitude[FIELD-2:0];
    s4_leading_zeros <= leading_zeros;
    s4_sign <= s3_sign;
    s4_scale <= s3_scale;
  end

  // Normalize and round
  logic [FIELD-2:0]   normalized;
  logic [51:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [51:0]        fraction;
  logic               fraction_carry;
  logic signed [12:0] exponent;
  logic               flush;

  // Drop the leading one, which lands in bit 162
  assign normalized = s4_magnitude << s4_leading_zeros;
  assign kept = normalized[161:110];
  assign round_bit = normalized[109];
  assign sticky = |normalized[108:0];
  assign round_up = round_bit & (sticky | kept[0]);
  assign {fraction_carry, fraction} = {1'b0, kept} + 53'(round_up);
  assign exponent = s4_scale - 13'(s4_leading_zeros) + 13'(fraction_carry);

  // Flush tiny results and exact zeros to +0
  assign flush = (s4_leading_zeros == 8'(FIELD)) | (exponent <= 13'sd0);

  // Stage 5 register
  always_ff @(posedge clk) begin
    if (flush) begin
      result <= 64'd0;
    end else begin
      result <= {s4_sign, exponent[10:0], fraction};
    end
  end

endmodule
