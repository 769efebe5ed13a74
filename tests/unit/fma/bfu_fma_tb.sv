// FMA unit testbench

module bfu_fma_tb;

  localparam int STAGES = 5;
  localparam int LATENCY = STAGES + 1;
  localparam int MAX_VECTORS = 65536;

  logic         clk;
  logic [63:0]  a;
  logic [63:0]  b;
  logic [63:0]  c;
  logic [63:0]  result;
  logic [319:0] vectors [0:MAX_VECTORS];
  string        path;
  int           count;
  int           issued = 0;
  int           compared = 0;
  int           checked = 0;
  int           errors = 0;
  int           unknown = 0;

  bfu_fma dut (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .result(result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fma/fma_vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $display("fma_tb: no vectors in %s", path);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("fma_tb: %0d vectors from %s", count, path);
  end

  // Issue one operation a cycle, playing the operand registers of the lane
  always @(posedge clk) begin
    if (issued < count) begin
      a <= vectors[issued + 1][255:192];
      b <= vectors[issued + 1][191:128];
      c <= vectors[issued + 1][127:64];
    end else begin
      a <= 64'd0;
      b <= 64'd0;
      c <= 64'd0;
    end
    issued <= issued + 1;
  end

  // Compare the result of the operation issued LATENCY edges earlier
  always @(posedge clk) begin
    automatic int index = issued - LATENCY;
    if (index >= 0 && index < count) begin
      compared <= compared + 1;
      if ($isunknown(result)) begin
        unknown <= unknown + 1;
        if (unknown < 10) begin
          $display("fma_tb: vector %0d result has unknown bits %h", index, result);
        end
      end else if (vectors[index + 1][256]) begin
        checked <= checked + 1;
        if (result !== vectors[index + 1][63:0]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("fma_tb: vector %0d a %h b %h c %h got %h expected %h", index,
                     vectors[index + 1][255:192], vectors[index + 1][191:128],
                     vectors[index + 1][127:64], result, vectors[index + 1][63:0]);
          end
        end
      end
      if (index > 0 && index % 5000 == 0) begin
        $display("fma_tb: %0d compared, %0d mismatches", index, errors);
      end
    end
  end

  // Report
  initial begin
    wait (count > 0 && compared == count);
    @(negedge clk);
    $display("fma_tb: %0d compared, %0d checked bit-exact, %0d mismatches, %0d with unknown bits",
             compared, checked, errors, unknown);
    if (errors == 0 && unknown == 0 && checked > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // Stop a run that hangs
  initial begin
    #10000000;
    $display("fma_tb: watchdog expired");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
