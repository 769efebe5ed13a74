// Feedthrough buffer

module bfu_feed_buffer (
  input  logic a,
  output logic y
);

  BUFx12f_ASAP7_75t_R u_cell (
    .A(a),
    .Y(y)
  );

endmodule
