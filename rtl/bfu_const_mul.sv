// Multiply by an FP64 constant

module bfu_const_mul #(
  parameter logic [63:0] CONSTANT = 64'h3FD5555555555555
) (
  input  logic        clk,
  input  logic [63:0] operand,
  output logic [63:0] product,
  output logic [63:0] half
);

  localparam int SPLIT = 26;
  localparam logic [52:0] CONSTANT_SIGNIFICAND = {1'b1, CONSTANT[51:0]};
  localparam logic [12:0] CONSTANT_EXPONENT = {2'b00, CONSTANT[62:52]} - 13'd1023;
  localparam logic [105:0] TOP_VALUE = 106'd1 << 105;
  localparam logic [105:0] TOP_THRESHOLD = (TOP_VALUE + {53'd0, CONSTANT_SIGNIFICAND} - 106'd1) / {53'd0, CONSTANT_SIGNIFICAND};

  logic [52:0]  significand;
  logic [79:0]  high_part;
  logic [78:0]  low_part;
  logic         top_next;

  logic [79:0]  high_q;
  logic [78:SPLIT] low_q;
  logic         low_zero_q;
  logic         top_q;
  logic         sign_q;
  logic [10:0]  exponent_q;

  logic [80:0]  sum;
  logic         carry;
  logic         tie;
  logic [51:0]  fraction;
  logic [12:0]  biased;
  logic         flush;
  logic         flush_half;

  // Split the product at bit SPLIT of the constant
  assign significand = {1'b1, operand[51:0]};
  assign high_part = significand * CONSTANT_SIGNIFICAND[52:SPLIT];
  assign low_part = significand * CONSTANT_SIGNIFICAND[SPLIT-1:0];

  // Predict whether the product reaches 2^105
  assign top_next = {53'd0, significand} >= TOP_THRESHOLD;

  // Register both partial products
  always_ff @(posedge clk) begin
    high_q <= high_part;
    low_q <= low_part[78:SPLIT];
    low_zero_q <= low_part[SPLIT-1:0] == '0;
    top_q <= top_next;
    sign_q <= operand[63];
    exponent_q <= operand[62:52];
  end

  // Add the parts with half an ulp at the rounding position
  assign sum = {1'b0, high_q} + {28'd0, low_q} + (top_q ? 81'd1 << (52 - SPLIT) : 81'd1 << (51 - SPLIT));

  // Round to nearest even, which clears the last bit of a tie
  assign carry = top_q ? sum[80] : sum[79];
  assign tie = low_zero_q & (top_q ? sum[52-SPLIT:0] == '0 : sum[51-SPLIT:0] == '0);
  assign fraction = top_q ? {sum[78:28], sum[27] & ~tie} : {sum[77:27], sum[26] & ~tie};

  // Flush results below the normal range to +0
  assign biased = {2'b00, exponent_q} + CONSTANT_EXPONENT + {12'd0, top_q} + {12'd0, carry};
  assign flush = (exponent_q == 11'd0) | biased[12] | (biased == 13'd0);
  assign flush_half = flush | (biased == 13'd1);

  assign product = flush ? 64'd0 : {sign_q, biased[10:0], fraction};
  assign half = flush_half ? 64'd0 : {sign_q, biased[10:0] - 11'd1, fraction};

endmodule
