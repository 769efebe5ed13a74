// Edge testbench at another lane count

module bfu_edge_lanes_tb #(
  parameter int LANES = 5
);

  timeunit 1ns;
  timeprecision 1ps;

  bfu_edge_tb #(.LANES(LANES)) bench ();

  // Size the unit from here, so that the bench itself keeps the design's default
  defparam bench.dut.LANES = LANES;

endmodule
