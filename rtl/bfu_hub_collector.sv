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

  logic [587:0] selected [LANES+1];

  // Write a capture station only in a cycle in which the stations advance
  assign write = ((|capture_valid) & ~hold) | read;

  // Merge the stations, at most one of which is valid
  assign selected[0] = read ? {4'd0, read_address, 512'd0, read_value} : 588'd0;

  for (genvar k = 0; k < LANES; k++) begin : g_merge
    assign selected[k+1] = selected[k] | (capture_data[588*k +: 588] & {588{capture_valid[k]}});
  end

  assign write_data = selected[LANES];

endmodule
