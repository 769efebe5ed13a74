// Multiply by an FP64 constant

module bfu_const_mul #(
  parameter logic [63:0] CONSTANT = 64'h3FD5555555555555
) (
  input  logic        clk,
  input  logic [63:0] operand,
  output logic [63:0] product,
  output logic [63:0] half
);

  localparam int WIDTH = 108;
  localparam int LEVELS = 10;
  localparam int LOW = 50;
  localparam logic [52:0] CONSTANT_SIGNIFICAND = {1'b1, CONSTANT[51:0]};
  localparam int ROWS = $countones(CONSTANT_SIGNIFICAND);
  localparam logic [12:0] CONSTANT_EXPONENT = {2'b00, CONSTANT[62:52]} - 13'd1023;
  localparam logic [105:0] TOP_VALUE = 106'd1 << 105;
  localparam logic [105:0] TOP_THRESHOLD = (TOP_VALUE + {53'd0, CONSTANT_SIGNIFICAND} - 106'd1) / {53'd0, CONSTANT_SIGNIFICAND};

  function automatic int rows_after(input int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (count > 3) begin
        count = count / 3 * 2 + count % 3;
      end
    end
    return count;
  endfunction

  logic [52:0]       significand;
  logic [WIDTH-1:0]  partial [0:ROWS-1];
  logic              top_next;
  logic [12:0]       biased_next;

  logic [WIDTH-1:0]  row_q [0:2];
  logic              top_q;
  logic              sign_q;
  logic              zero_q;
  logic [12:0]       biased_q;

  logic [WIDTH-1:0]  rounding;
  logic [WIDTH-1:0]  sum;
  logic [WIDTH-1:0]  carry_row;
  logic [WIDTH-1:0]  rounded;

  logic [WIDTH-1:LOW] upper_q;
  logic              low_zero_q;
  logic              top_2q;
  logic              sign_2q;
  logic              zero_2q;
  logic [12:0]       biased_2q;

  logic              carry;
  logic              tie;
  logic [51:0]       fraction;
  logic [12:0]       biased;
  logic              flush;
  logic              flush_half;

  // Take one shifted copy of the significand per set bit of the constant
  assign significand = {1'b1, operand[51:0]};
  always_comb begin
    int row;
    row = 0;
    for (int position = 0; position < 53; position++) begin
      if (CONSTANT_SIGNIFICAND[position]) begin
        partial[row] = WIDTH'(significand) << position;
        row++;
      end
    end
  end

  // Reduce the rows to three with 3:2 counters
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS > 3 ? INPUTS / 3 : 0;
    localparam int OUTPUTS = rows_after(level + 1);

    logic [WIDTH-1:0] rows [0:INPUTS-1];
    logic [WIDTH-1:0] reduced [0:OUTPUTS-1];

    for (genvar row = 0; row < INPUTS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign rows[row] = partial[row];
      end else begin : g_next
        assign rows[row] = g_level[level - 1].reduced[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
      assign reduced[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                                      | (rows[3 * group] & rows[3 * group + 2])
                                      | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
      assign reduced[2 * GROUPS + rest - 3 * GROUPS] = rows[rest];
    end
  end

  // Predict whether the product reaches 2^105
  assign top_next = {53'd0, significand} >= TOP_THRESHOLD;

  // Form the exponent before the carry out of the rounding is known
  assign biased_next = {2'b00, operand[62:52]} + CONSTANT_EXPONENT + {12'd0, top_next};

  // Register the product as three rows
  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      row_q[row] <= (row < rows_after(LEVELS)) ? g_level[LEVELS - 1].reduced[row] : '0;
    end
    top_q <= top_next;
    sign_q <= operand[63];
    zero_q <= operand[62:52] == 11'd0;
    biased_q <= biased_next;
  end

  // Add the rows with half an ulp at the rounding position
  assign rounding = top_q ? WIDTH'(1) << 52 : WIDTH'(1) << 51;
  assign sum = row_q[0] ^ row_q[1] ^ row_q[2];
  assign carry_row = ((row_q[0] & row_q[1]) | (row_q[0] & row_q[2]) | (row_q[1] & row_q[2])) << 1;
  assign rounded = sum + carry_row + rounding;

  // Keep the bits above the rounding position and whether those below are zero
  always_ff @(posedge clk) begin
    upper_q <= rounded[WIDTH-1:LOW];
    low_zero_q <= rounded[LOW-1:0] == '0;
    top_2q <= top_q;
    sign_2q <= sign_q;
    zero_2q <= zero_q;
    biased_2q <= biased_q;
  end

  // Round to nearest even, which clears the last bit of a tie
  assign carry = top_2q ? upper_q[106] : upper_q[105];
  assign tie = low_zero_q & (top_2q ? upper_q[52:LOW] == '0 : upper_q[51:LOW] == '0);
  assign fraction = top_2q ? {upper_q[104:54], upper_q[53] & ~tie} : {upper_q[103:53], upper_q[52] & ~tie};

  // Flush results below the normal range to +0
  assign biased = biased_2q + {12'd0, carry};
  assign flush = zero_2q | biased[12] | (biased == 13'd0);
  assign flush_half = flush | (biased == 13'd1);

  assign product = flush ? 64'd0 : {sign_2q, biased[10:0], fraction};
  assign half = flush_half ? 64'd0 : {sign_2q, biased[10:0] - 11'd1, fraction};

endmodule
