// Result collector

module bfu_hub_collector #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0]     capture_valid,
  input  logic [588*LANES-1:0] capture_data,
  input  logic                 hold,
  input  logic                 read,
  input  logic [7:0]           read_address,
  input  logic [63:0]          read_value,
  output logic                 write,
  output logic [587:0]         write_data
);

  localparam int NORTH = 4;

  logic [587:0] north_word [NORTH+1];
  logic [587:0] south_word [LANES-NORTH+1];

  // Write a capture station only in a cycle in which the stations advance
  assign write = ((|capture_valid) & ~hold) | read;

  // Merge each row's stations, at most one of which is valid, then the two rows
  // Lanes 0 to 3 form the north row, whose stations stand half the hub column away from the result FIFO,
  // so that one merged word crosses the column in place of four.
  assign north_word[0] = 588'd0;

  for (genvar k = 0; k < NORTH; k++) begin : g_north
    assign north_word[k+1] = north_word[k] | (capture_data[588*k +: 588] & {588{capture_valid[k]}});
  end

  assign south_word[0] = read ? {4'd0, read_address, 512'd0, read_value} : 588'd0;

  for (genvar k = NORTH; k < LANES; k++) begin : g_south
    assign south_word[k-NORTH+1] = south_word[k-NORTH] | (capture_data[588*k +: 588] & {588{capture_valid[k]}});
  end

  assign write_data = north_word[NORTH] | south_word[LANES-NORTH];

endmodule
