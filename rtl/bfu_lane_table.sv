// Lane table access

module bfu_lane_table (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         hold_l,
  input  logic         table_write,
  input  logic [3:0]   write_sram,
  input  logic [7:0]   write_addr,
  input  logic [63:0]  write_data,
  input  logic         lookup,
  input  logic         window_read,
  input  logic [3:0]   order,
  input  logic [7:0]   window_word,
  input  logic         exp_read,
  input  logic [3:0]   exp_sram,
  input  logic [7:0]   exp_word,
  output logic [511:0] window,
  output logic [63:0]  exp_value
);

  logic [15:0] window_access;
  logic [15:0] exp_access;
  logic [15:0] write_access;
  logic [63:0] read_data [0:15];

  logic        lookup_q;
  logic        exp_pending_q;
  logic [15:0] exp_select_q;
  logic [7:0]  exp_addr_q;
  logic        window_load_q;
  logic [7:0]  window_upper_q;
  logic [15:0] exp_output_q;
  logic        request_clk;

  // Decode the window and write accesses
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      window_access[m] = window_read & (5'(m) >= {1'b0, order}) & (5'(m) <= {1'b0, order} + 5'd7);
      write_access[m] = table_write & (write_sram == 4'(m));
      exp_access[m] = exp_pending_q & exp_select_q[m];
    end
  end

  // Register the exponential read and the window steering
  bfu_clock_gate u_request_gate (
    .clk(clk),
    .enable((lookup | lookup_q | reset) & ~hold_l),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    lookup_q <= lookup & ~reset;
    exp_pending_q <= exp_read & ~reset;
    exp_addr_q <= exp_word;
    window_load_q <= window_read & ~reset;
    for (int m = 0; m < 16; m++) begin
      exp_select_q[m] <= exp_sram == 4'(m);
    end
    for (int s = 0; s < 8; s++) begin
      window_upper_q[s] <= 4'(s) < order;
    end
    exp_output_q <= exp_pending_q ? exp_select_q : 16'd0;
  end

  // Place the SRAMs, each behind its own clock gate
  for (genvar m = 0; m < 16; m++) begin : g_sram
    logic       access;
    logic [7:0] address;
    logic       sram_clk;

    assign access = write_access[m] | exp_access[m] | window_access[m];

    always_comb begin
      if (write_access[m]) begin
        address = write_addr;
      end else if (exp_access[m]) begin
        address = exp_addr_q;
      end else begin
        address = window_word;
      end
    end

    bfu_clock_gate u_gate (
      .clk(clk),
      .enable(access & ~hold_l),
      .scan_en(scan_en),
      .gated_clk(sram_clk)
    );

    bfu_sram u_sram (
      .clk(sram_clk),
      .scan_en(scan_en),
      .ce_in(access),
      .we_in(write_access[m]),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data[m])
    );
  end

  // Load the window, slot s taking order s or s + 8
  for (genvar s = 0; s < 8; s++) begin : g_window
    logic        slot_clk;
    logic [63:0] word;

    bfu_clock_gate u_gate (
      .clk(clk),
      .enable((window_load_q | reset) & ~hold_l),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= window_upper_q[s] ? read_data[s + 8] : read_data[s];
    end

    assign window[64*s +: 64] = word;
  end

  // Select the exponential word, +0 when there is none
  always_comb begin
    exp_value = 64'd0;
    for (int m = 0; m < 16; m++) begin
      exp_value = exp_value | (exp_output_q[m] ? read_data[m] : 64'd0);
    end
  end

`ifndef SYNTHESIS
  // Check that the drain rule keeps table writes away from lookups, from the first reset on
  bit checking = 1'b0;

  // A scan shift loads every register, so stop checking while scan_en is high, until the reset that follows it
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset && !hold_l) begin
      assert ((write_access & (window_access | exp_access)) == 16'd0)
        else $error("table write meets a lookup in the same SRAM");
    end
  end
`endif

endmodule
