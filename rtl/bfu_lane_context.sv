// Lane evaluation context

module bfu_lane_context (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         hold_l,
  input  logic         allocate,
  input  logic [7:0]   tag_in,
  input  logic         frame_step,
  input  logic         retire,
  input  logic         capture,
  input  logic         invalid_in,
  input  logic         is_inf_in,
  input  logic         asymptotic_in,
  input  logic [3:0]   order_in,
  input  logic [63:0]  t,
  input  logic [63:0]  y1,
  input  logic [63:0]  y3,
  input  logic [63:0]  y5,
  input  logic [63:0]  y7,
  input  logic [63:0]  seed,
  input  logic         exp_write,
  input  logic [63:0]  exp_value,
  input  logic         save_write,
  input  logic [3:0]   save_entry,
  input  logic [63:0]  save_value,
  input  logic         result_write,
  input  logic [3:0]   result_entry,
  input  logic [63:0]  result,
  output logic         active,
  output logic [2:0]   frame,
  output logic [7:0]   tag,
  output logic         invalid,
  output logic         is_inf,
  output logic         asymptotic,
  output logic [3:0]   order,
  output logic [639:0] entries
);

  localparam int ENTRIES = 10;
  localparam logic [ENTRIES-1:0] SPARE_ENTRIES = 10'b0001100110;

  logic                control_clk;
  logic                tag_clk;
  logic                status_clk;
  logic                quiet_in;
  logic                low_bank;
  logic                high_bank;
  logic [ENTRIES-1:0]  capture_write;
  logic [63:0]         capture_value [0:ENTRIES-1];

  // Track occupancy and age in frames of 32 lane cycles
  bfu_clock_gate u_control_gate (
    .clk(clk),
    .enable((allocate | retire | (frame_step & active) | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset | retire) begin
      active <= 1'b0;
      frame <= 3'd0;
    end else if (allocate) begin
      active <= 1'b1;
      frame <= 3'd0;
    end else begin
      frame <= frame + 3'd1;
    end
  end

  // Keep the tag from the input register
  bfu_clock_gate u_tag_gate (
    .clk(clk),
    .enable((allocate | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag <= reset ? 8'd0 : tag_in;
  end

  // Keep the range select flags and order
  bfu_clock_gate u_status_gate (
    .clk(clk),
    .enable((capture | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      invalid <= 1'b0;
      is_inf <= 1'b0;
      asymptotic <= 1'b0;
      order <= 4'd0;
    end else begin
      invalid <= invalid_in;
      is_inf <= is_inf_in;
      asymptotic <= asymptotic_in;
      order <= order_in;
    end
  end

  // Place the step multipliers below or above the orders that the evaluation returns
  assign quiet_in = invalid_in | is_inf_in;
  assign low_bank = capture & ~quiet_in & ~asymptotic_in & (order_in >= 4'd5);
  assign high_bank = capture & ~quiet_in & (asymptotic_in | (order_in <= 4'd4));

  assign capture_write[0] = capture & ~quiet_in;
  assign capture_write[1] = low_bank;
  assign capture_write[2] = low_bank | (capture & ~quiet_in & asymptotic_in);
  assign capture_write[3] = low_bank;
  assign capture_write[4] = low_bank;
  assign capture_write[5] = high_bank;
  assign capture_write[6] = high_bank & ~asymptotic_in;
  assign capture_write[7] = high_bank & ~asymptotic_in;
  assign capture_write[8] = high_bank & ~asymptotic_in;
  assign capture_write[9] = exp_write;

  assign capture_value[0] = t;
  assign capture_value[1] = y1;
  assign capture_value[2] = asymptotic_in ? seed : y3;
  assign capture_value[3] = y5;
  assign capture_value[4] = y7;
  assign capture_value[5] = y1;
  assign capture_value[6] = y3;
  assign capture_value[7] = y5;
  assign capture_value[8] = y7;
  assign capture_value[9] = exp_value;

  // Hold the working values and results, one gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        write;
    logic        entry_clk;
    logic [63:0] word;

    logic        save;

    assign write = result_write & (result_entry == 4'(e));
    assign save = SPARE_ENTRIES[e] & save_write & (save_entry == 4'(e));

    bfu_clock_gate u_gate (
      .clk(clk),
      .enable((capture_write[e] | save | write | reset) & ~hold_l),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (capture_write[e]) begin
        word <= capture_value[e];
      end else if (save) begin
        word <= save_value;
      end else begin
        word <= result;
      end
    end

    assign entries[64*e +: 64] = word;
  end

endmodule
