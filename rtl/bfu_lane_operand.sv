// Lane operand selection

module bfu_lane_operand #(
  parameter int CONTEXTS = 5
) (
  input  logic                    stage_clk,
  input  logic [CONTEXTS-1:0]     context_select,
  input  logic                    window_read,
  input  logic [3:0]              entry,
  input  logic [2:0]              slot,
  input  logic                    forward_result,
  input  logic                    forward_exp,
  input  logic [640*CONTEXTS-1:0] context_entries,
  input  logic [511:0]            window,
  input  logic [63:0]             exp_value,
  input  logic [1:0]              source,
  input  logic [63:0]             constant_word,
  input  logic [2:0]              scale,
  input  logic                    negate,
  input  logic [63:0]             bypass,
  output logic [63:0]             operand
);

  localparam int ENTRIES = 10;

  logic [63:0] entry_value;
  logic [63:0] staged_next;
  logic [63:0] staged;
  logic [63:0] base;
  logic [63:0] scaled;
  logic [10:0] exponent;

  // Read one entry of the planned context
  always_comb begin
    entry_value = 64'd0;
    for (int n = 0; n < CONTEXTS; n++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (context_select[n] && entry == 4'(e)) begin
          entry_value = entry_value | context_entries[640*n + 64*e +: 64];
        end
      end
    end
  end

  // Stage the entry or window word one cycle ahead of the issue
  // An entry that is written at the end of this cycle is taken from its write data,
  // because the register still holds the old word.
  always_comb begin
    if (forward_result) begin
      staged_next = bypass;
    end else if (forward_exp) begin
      staged_next = exp_value;
    end else if (window_read) begin
      staged_next = window[64*slot +: 64];
    end else begin
      staged_next = entry_value;
    end
  end

  always_ff @(posedge stage_clk) begin
    staged <= staged_next;
  end

  // Choose the source
  always_comb begin
    case (source)
      2'd0, 2'd1: base = staged;
      2'd2: base = bypass;
      default: base = constant_word;
    endcase
  end

  // Scale by a power of two, flushing below the normal range to +0
  assign exponent = base[62:52];

  always_comb begin
    case (scale)
      3'd1: scaled = (exponent == 11'd0) ? 64'd0 : {base[63], exponent + 11'd1, base[51:0]};
      3'd2: scaled = (exponent <= 11'd1) ? 64'd0 : {base[63], exponent - 11'd1, base[51:0]};
      3'd3: scaled = (exponent <= 11'd2) ? 64'd0 : {base[63], exponent - 11'd2, base[51:0]};
      3'd4: scaled = (exponent <= 11'd3) ? 64'd0 : {base[63], exponent - 11'd3, base[51:0]};
      default: scaled = base;
    endcase
  end

  // Negate, where a zero or subnormal operand becomes +0
  always_comb begin
    if (!negate) begin
      operand = scaled;
    end else if (scaled[62:52] == 11'd0) begin
      operand = 64'd0;
    end else begin
      operand = {~scaled[63], scaled[62:0]};
    end
  end

endmodule
