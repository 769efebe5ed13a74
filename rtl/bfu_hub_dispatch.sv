// Time-slotted dispatcher

module bfu_hub_dispatch #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,
  input  logic             hold,
  input  logic             packet_valid,
  input  logic [77:0]      packet,
  input  logic [LANES-1:0] lane_enable,
  input  logic             switch_update,
  input  logic [63:0]      switch_value,
  input  logic             result_write,
  output logic             take,
  output logic [LANES-1:0] station_load,
  output logic [77:0]      station_packet,
  output logic             register_write,
  output logic             register_read
);

  logic [4:0]       frame;
  logic [LANES-1:0] slot_hit;
  logic             slot_open;
  logic [1:0]       kind;
  logic             evaluate;
  logic             broadcast;
  logic [7:0]       in_flight;
  logic             drained;
  logic             count_up;
  logic             count_down;
  logic             frame_enable;
  logic             count_enable;
  logic             frame_clock;
  logic             count_clock;

  // Advance the frame counter in every cycle without hold
  assign frame_enable = ~hold;

  bfu_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    if (reset) begin
      frame <= 5'd0;
    end else begin
      frame <= frame + 5'd1;
    end
  end

  // Match each lane's slot
  for (genvar k = 0; k < LANES; k++) begin : g_slot
    localparam logic [4:0] SLOT = 5'((32 * k) / LANES);
    assign slot_hit[k] = frame == SLOT;
  end

  assign slot_open = |(slot_hit & lane_enable);

  // Decide the packet at the input register
  assign kind = packet[77:76];
  assign evaluate = kind == 2'd0;
  assign drained = in_flight == 8'd0;
  assign take = packet_valid & ~hold & ~reset & (evaluate ? slot_open : drained);
  assign broadcast = (kind == 2'd1) | ((kind == 2'd2) & switch_update);

  for (genvar k = 0; k < LANES; k++) begin : g_load
    assign station_load[k] = take & (evaluate ? slot_hit[k] & lane_enable[k] : broadcast);
  end

  // Send a register write to the lanes as the clamped SWITCHOVER value at address 0
  assign station_packet = (kind == 2'd2) ? {2'd2, 8'd0, 4'd0, switch_value} : packet;

  assign register_write = take & (kind == 2'd2);
  assign register_read = take & (kind == 2'd3);

  // Count evaluations from dispatch until their result is written into the FIFO
  assign count_up = take & evaluate;
  assign count_down = result_write;
  assign count_enable = (count_up | count_down | reset) & ~hold;

  bfu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      in_flight <= 8'd0;
    end else if (count_up & ~count_down) begin
      in_flight <= in_flight + 8'd1;
    end else if (count_down & ~count_up) begin
      in_flight <= in_flight - 8'd1;
    end
  end

`ifndef SYNTHESIS
  // Start checking after the first reset, since a random start state breaks every invariant
  bit checking = 1'b0;

  // A scan shift loads every register, so stop checking while scan_en is high, until the reset that follows it
  always_ff @(posedge clk) begin
    if (scan_en) begin
      checking <= 1'b0;
    end else if (reset) begin
      checking <= 1'b1;
    end
  end

  // Check the in-flight count
  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset) begin
      assert (!(count_up && !count_down && in_flight == 8'hFF))
        else $error("in-flight count overflows");
      assert (!(count_down && !count_up && in_flight == 8'd0))
        else $error("result arrives with no evaluation in flight");
    end
  end
`endif

endmodule
