// Lane operand selection

module bfu_lane_operand #(
  parameter int CONTEXTS = 5
) (
  input  logic [CONTEXTS-1:0]     context_select,
  input  logic [1:0]              source,
  input  logic [3:0]              entry,
  input  logic [2:0]              slot,
  input  logic [63:0]             constant_word,
  input  logic [2:0]              scale,
  input  logic                    negate,
  input  logic [640*CONTEXTS-1:0] context_entries,
  input  logic [511:0]            window,
  input  logic [63:0]             bypass,
  output logic [63:0]             operand
);

  localparam int ENTRIES = 10;

  logic [63:0] entry_value;
  logic [63:0] base;
  logic [63:0] scaled;
  logic [10:0] exponent;

  // Read one entry of the issuing context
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

  // Choose the source
  always_comb begin
    case (source)
      2'd0: base = entry_value;
      2'd1: base = window[64*slot +: 64];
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
