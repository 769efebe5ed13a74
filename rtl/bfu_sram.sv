// Lane table SRAM

module bfu_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Block every access during scan shift, which opens the clock gate through its test enable
  fakeram_256x64 u_macro (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in & ~scan_en),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in & ~scan_en)
  );

endmodule
