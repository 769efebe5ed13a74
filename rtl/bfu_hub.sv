// Hub of the Boys function unit

module bfu_hub #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 arg_valid,
  output logic                 arg_ready,
  input  logic [77:0]          arg_data,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [587:0]         res_data,
  output logic [LANES-1:0]     link_rst_n,
  output logic [LANES-1:0]     link_hold,
  output logic [LANES-1:0]     link_arg_valid,
  output logic [78*LANES-1:0]  link_arg_data,
  input  logic [LANES-1:0]     link_res_valid,
  input  logic [294*LANES-1:0] link_res_data
);

  logic                 reset;
  logic                 open;
  logic                 hold;
  logic [3:0]           occupancy;
  logic                 packet_valid;
  logic [77:0]          packet;
  logic                 take;
  logic [LANES-1:0]     station_load;
  logic [77:0]          station_packet;
  logic                 register_write;
  logic                 register_read;
  logic                 switch_update;
  logic [63:0]          switch_value;
  logic [LANES-1:0]     lane_enable;
  logic [63:0]          read_value;
  logic [LANES-1:0]     capture_valid;
  logic [588*LANES-1:0] capture_data;
  logic                 result_write;
  logic [587:0]         result_data;
  logic                 capture_write;

  // Reset and hold
  bfu_hub_control #(
    .LANES (LANES)
  ) u_control (
    .clk        (clk),
    .rst_n      (rst_n),
    .occupancy  (occupancy),
    .link_rst_n (link_rst_n),
    .link_hold  (link_hold),
    .reset      (reset),
    .open       (open),
    .hold       (hold)
  );

  // Argument input
  bfu_hub_input u_input (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .open         (open),
    .arg_valid    (arg_valid),
    .arg_ready    (arg_ready),
    .arg_data     (arg_data),
    .take         (take),
    .packet_valid (packet_valid),
    .packet       (packet)
  );

  // Dispatch
  bfu_hub_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .hold           (hold),
    .packet_valid   (packet_valid),
    .packet         (packet),
    .lane_enable    (lane_enable),
    .switch_update  (switch_update),
    .switch_value   (switch_value),
    .result_write   (capture_write),
    .take           (take),
    .station_load   (station_load),
    .station_packet (station_packet),
    .register_write (register_write),
    .register_read  (register_read)
  );

  // Configuration registers
  bfu_hub_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .hold          (hold),
    .write         (register_write),
    .address       (packet[75:68]),
    .value         (packet[63:0]),
    .result_write  (capture_write),
    .switch_update (switch_update),
    .switch_value  (switch_value),
    .lane_enable   (lane_enable),
    .read_value    (read_value)
  );

  // Stations of every link
  for (genvar k = 0; k < LANES; k++) begin : g_link
    bfu_hub_dispatch_station u_dispatch_station (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset          (reset),
      .hold           (hold),
      .load           (station_load[k]),
      .packet         (station_packet),
      .link_arg_valid (link_arg_valid[k]),
      .link_arg_data  (link_arg_data[78*k +: 78])
    );

    bfu_hub_capture_station u_capture_station (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset          (reset),
      .hold           (hold),
      .link_res_valid (link_res_valid[k]),
      .link_res_data  (link_res_data[294*k +: 294]),
      .valid          (capture_valid[k]),
      .data           (capture_data[588*k +: 588])
    );
  end

  // Collect results in dispatch order
  bfu_hub_collector #(
    .LANES (LANES)
  ) u_collector (
    .capture_valid (capture_valid),
    .capture_data  (capture_data),
    .hold          (hold),
    .read          (register_read),
    .read_address  (packet[75:68]),
    .read_value    (read_value),
    .write         (result_write),
    .write_data    (result_data)
  );

  assign capture_write = result_write & ~register_read;

  // Result FIFO
  bfu_hub_result_fifo u_result_fifo (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (reset),
    .open       (open),
    .write      (result_write),
    .write_data (result_data),
    .res_ready  (res_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .occupancy  (occupancy)
  );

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

  // Check that results never meet in the collector
  always_ff @(posedge clk) begin
    if (checking && !scan_en && !reset) begin
      assert ($onehot0(capture_valid))
        else $error("more than one capture station is valid");
      assert (!(register_read && (capture_valid != '0)))
        else $error("register read meets a lane result");
    end
  end
`endif

endmodule
