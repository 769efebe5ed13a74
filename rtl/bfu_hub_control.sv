// Hub reset and hold registers

module bfu_hub_control #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       occupancy,
  output logic [LANES-1:0] link_rst_n,
  output logic [LANES-1:0] link_hold,
  output logic             reset,
  output logic             open,
  output logic             hold
);

  // Two more results can reach the FIFO after it reaches this level: one in the cycle in which
  // hold_q is loaded and one while hold_d follows it. Five keeps one entry beyond those two.
  localparam logic [3:0] HOLD_LEVEL = 4'd5;

  logic [LANES-1:0] rst_q;
  logic             rst_d;
  logic [LANES-1:0] hold_q;
  logic             hold_d;
  logic             hold_next;

  // Register reset for the links and again for the hub
  always_ff @(posedge clk) begin
    rst_q <= {LANES{rst_n}};
    rst_d <= rst_q[0];
  end

  // Raise hold from the FIFO level
  assign hold_next = rst_q[0] & rst_d & (occupancy >= HOLD_LEVEL);

  always_ff @(posedge clk) begin
    hold_q <= {LANES{hold_next}};
    hold_d <= hold_q[0];
  end

  assign link_rst_n = rst_q;
  assign link_hold = hold_q;
  assign reset = ~rst_d;
  assign hold = hold_d;

  // Keep the ports closed until every lane has left reset
  assign open = rst_n & rst_q[0] & rst_d;

endmodule
