// Feedthrough buffer

module bfu_feed_buffer (
  input  logic a,
  output logic y
);

  logic middle;

  // Drive the wire from the input edge
  BUFx12f_ASAP7_75t_R u_cell (
    .A(a),
    .Y(middle)
  );

  // Repeat it halfway across the lane
  BUFx12f_ASAP7_75t_R u_repeat (
    .A(middle),
    .Y(y)
  );

endmodule
