// Argument input register

module bfu_hub_input (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        open,
  input  logic        arg_valid,
  output logic        arg_ready,
  input  logic [77:0] arg_data,
  input  logic        take,
  output logic        packet_valid,
  output logic [77:0] packet
);

  logic        ready_q;
  logic        spare_valid;
  logic [77:0] spare;
  logic        accept;
  logic        head_free;
  logic        packet_valid_next;
  logic        spare_valid_next;
  logic        arg_ready_next;
  logic        control_enable;
  logic        packet_enable;
  logic        spare_enable;
  logic        control_clock;
  logic        packet_clock;
  logic        spare_clock;

  // Steer a new argument into the register or the spare behind it
  assign accept = arg_valid & arg_ready;
  assign head_free = ~packet_valid | take;
  assign packet_valid_next = ~reset & (~head_free | spare_valid | accept);
  assign spare_valid_next = ~reset & ~head_free & (spare_valid | accept);

  // The spare lets the ready bit come from a register and still take one argument per cycle.
  // The port is gated by open, so that no packet is taken on the edge that ends the first cycle with rst_n low.
  assign arg_ready_next = open & ~spare_valid_next;
  assign arg_ready = ready_q & open;

  // Gate the control bits
  assign control_enable = accept | take | ~ready_q | ~open | reset;

  bfu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    packet_valid <= packet_valid_next;
    spare_valid <= spare_valid_next;
    ready_q <= arg_ready_next;
  end

  // Load the input register
  assign packet_enable = head_free & (spare_valid | accept);

  bfu_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (packet_enable),
    .scan_en   (scan_en),
    .gated_clk (packet_clock)
  );

  always_ff @(posedge packet_clock) begin
    packet <= spare_valid ? spare : arg_data;
  end

  // Load the spare
  assign spare_enable = accept & ~head_free;

  bfu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_enable),
    .scan_en   (scan_en),
    .gated_clk (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare <= arg_data;
  end

endmodule
