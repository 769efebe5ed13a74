module bfu_lane(clk, arg_valid, arg_data, res_valid);
  input clk;
  input arg_valid;
  input arg_data;
  output res_valid;
  wire _000001_;
  wire _000002_;
  AND2x2_ASAP7_75t_R _000101_ (
    .A(arg_valid),
    .B(arg_data),
    .Y(_000001_)
  );
  INVx1_ASAP7_75t_R _000102_ (
    .A(_000001_),
    .Y(_000002_)
  );
  DFFHQNx1_ASAP7_75t_R \u_input.arg_q[0]$_DFF_P_  (
    .QN(res_valid),
    .CLK(clk),
    .D(_000002_)
  );
  ICGx1_ASAP7_75t_R \u_input.u_valid_gate.u_cell  (
    .CLK(clk),
    .ENA(arg_valid),
    .SE(1'b0),
    .GCLK()
  );
endmodule
