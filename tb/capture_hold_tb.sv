// Capture station fed a result word that changes after its valid

module capture_hold_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         reset = 1'b1;
  logic         hold = 1'b0;
  logic         link_res_valid = 1'b0;
  logic [587:0] link_res_data = '0;
  logic         valid;
  logic [587:0] data;

  bfu_hub_capture_station dut (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .hold           (hold),
    .link_res_valid (link_res_valid),
    .link_res_data  (link_res_data),
    .valid          (valid),
    .data           (data)
  );

  always #1 clk = ~clk;

  // Offer one word, then change it in the cycle after its valid
  initial begin
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    link_res_valid <= 1'b1;
    link_res_data <= {588{1'b1}};
    @(posedge clk);
    link_res_valid <= 1'b0;
    link_res_data <= '0;
    repeat (3) @(posedge clk);
    $display("capture hold: end of stimulus");
    $finish;
  end

endmodule
