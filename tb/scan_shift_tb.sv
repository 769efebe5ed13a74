// Scan shift through every chain of the unit

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain count, lengths and polarity, written for the netlists under test
  `include "scan_chains.svh"

  localparam int PATTERN = 64;
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic arg_valid = 1'b0;
  logic [77:0] arg_data = '0;
  logic res_ready = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire arg_ready;
  wire res_valid;
  wire [587:0] res_data;
  wire [CHAINS-1:0] scan_out;

  bfu dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .arg_valid(arg_valid),
    .arg_ready(arg_ready),
    .arg_data (arg_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data (res_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [PATTERN-1:0] pattern [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int longest = 0;
  int seed = 1;
  int errors = 0;
  logic expected;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom());
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits each", CHAINS, longest, PATTERN);

    // Shift with scan_en held high; each output is read just before the next rising edge
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (errors < 20) begin
              $display("scan shift: chain %0d bit %0d: scan_out = %b, expected %b",
                       chain, cycle - LENGTH[chain], scan_out[chain], expected);
            end
            errors++;
          end
        end
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d, %0d mismatches so far", cycle, errors);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || checked[chain] != PATTERN) begin
        $display("scan shift: chain %0d (%0d flops, %s): %0d of %0d bits wrong", chain, LENGTH[chain],
                 INVERT[chain] ? "inverting" : "true", wrong[chain], checked[chain]);
      end
    end
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
