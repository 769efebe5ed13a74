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
  output logic [587:0]            res_data
);

  localparam logic [63:0] QUIET_NAN = 64'h7FF8000000000000;
  localparam logic [3:0]  INVALID_COUNT = 4'd15;

  logic         leaving;
  logic [7:0]   tag;
  logic [3:0]   order;
  logic         invalid;
  logic         is_inf;
  logic [575:0] orders;
  logic [3:0]   count;
  logic [8:0]   kept;
  logic         valid_clk;
  logic         header_clk;
  logic [11:0]  header;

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

  // Register the valid bit for one lane cycle
  bfu_clock_gate u_valid_gate (
    .clk(clk),
    .enable((leaving | res_valid | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    res_valid <= leaving & ~reset;
  end

  // Register count and tag
  bfu_clock_gate u_header_gate (
    .clk(clk),
    .enable((leaving | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= reset ? 12'd0 : {count, tag};
  end

  assign res_data[587:576] = header;

  // Register each order, zero above M, NaN for invalid arguments
  for (genvar m = 0; m < 9; m++) begin : g_order
    logic        order_clk;
    logic [63:0] word;

    bfu_clock_gate u_gate (
      .clk(clk),
      .enable((leaving | reset) & ~hold_l),
      .scan_en(scan_en),
      .gated_clk(order_clk)
    );

    always_ff @(posedge order_clk) begin
      if (reset) begin
        word <= 64'd0;
      end else if (invalid) begin
        word <= QUIET_NAN;
      end else if (is_inf || !kept[m]) begin
        word <= 64'd0;
      end else begin
        word <= orders[64*m +: 64];
      end
    end

    assign res_data[64*m +: 64] = word;
  end

endmodule
