// Range select unit testbench

module range_select_tb;

  parameter int LATENCY = 5;
  localparam int LINE_BITS = 880;
  localparam int MAX_VECTORS = 65536;
  localparam int MAX_REPORTS = 10;

  logic                 clk = 1'b0;
  logic [63:0]          value;
  logic [3:0]           order;
  logic [63:0]          switchover;
  logic                 invalid;
  logic                 is_inf;
  logic                 asymptotic;
  logic [3:0]           order_out;
  logic [63:0]          t;
  logic [63:0]          y1;
  logic [63:0]          y3;
  logic [63:0]          y5;
  logic [63:0]          y7;
  logic [63:0]          seed;
  logic [7:0]           window_word;
  logic                 exp_valid;
  logic [3:0]           exp_sram;
  logic [7:0]           exp_word;

  logic [LINE_BITS-1:0] vectors [0:MAX_VECTORS];
  string                path;
  int                   count;
  int                   errors = 0;
  int                   checked = 0;

  bfu_range_select u_dut (
    .clk(clk),
    .value(value),
    .order(order),
    .switchover(switchover),
    .invalid(invalid),
    .is_inf(is_inf),
    .asymptotic(asymptotic),
    .order_out(order_out),
    .t(t),
    .y1(y1),
    .y3(y3),
    .y5(y5),
    .y7(y7),
    .seed(seed),
    .window_word(window_word),
    .exp_valid(exp_valid),
    .exp_sram(exp_sram),
    .exp_word(exp_word)
  );

  always #500 clk = ~clk;

  // Compare one field and report the first mismatches
  task automatic expect_field(input int index, input string name, input logic [63:0] actual, input logic [63:0] wanted);
    if (actual !== wanted) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("MISMATCH vector %0d T=%016h %s: got %016h, expected %016h",
                 index, vectors[index + 1][871:808], name, actual, wanted);
      end
    end
  endtask

  // Check the aligned outputs against one vector
  task automatic check_outputs(input int index);
    logic [LINE_BITS-1:0] line;
    line = vectors[index + 1];
    expect_field(index, "invalid", 64'(invalid), 64'(line[740]));
    expect_field(index, "is_inf", 64'(is_inf), 64'(line[736]));
    expect_field(index, "order_out", 64'(order_out), 64'(line[731:728]));
    if (line[876]) begin
      expect_field(index, "asymptotic", 64'(asymptotic), 64'(line[732]));
      expect_field(index, "window_word", 64'(window_word), 64'(line[727:720]));
      expect_field(index, "exp_valid", 64'(exp_valid), 64'(line[716]));
      expect_field(index, "exp_sram", 64'(exp_sram), 64'(line[715:712]));
      expect_field(index, "exp_word", 64'(exp_word), 64'(line[711:704]));
      expect_field(index, "t", t, line[703:640]);
      expect_field(index, "y1", y1, line[575:512]);
      expect_field(index, "y3", y3, line[447:384]);
      expect_field(index, "y5", y5, line[319:256]);
      expect_field(index, "y7", y7, line[191:128]);
      expect_field(index, "seed", seed, line[63:0]);
    end
    checked++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    vectors[0] = 'x;
    $readmemh(path, vectors);
    if ($isunknown(vectors[0]) || vectors[0] > LINE_BITS'(MAX_VECTORS)) begin
      count = 0;
    end else begin
      count = int'(vectors[0]);
    end
    if (count == 0) begin
      $display("cannot read vectors from %s", path);
    end else begin
      $display("running %0d vectors from %s", count, path);
    end

    // Apply one vector per cycle and check each output stage as it arrives
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check_outputs(cycle - LATENCY);
      end
      if (cycle < count) begin
        order = vectors[cycle + 1][875:872];
        value = vectors[cycle + 1][871:808];
        switchover = vectors[cycle + 1][807:744];
      end
      if (cycle % 5000 == 0 && cycle > 0) begin
        $display("checked %0d vectors, %0d mismatches", checked, errors);
      end
    end

    // Report the verdict
    $display("checked %0d vectors, %0d mismatches", checked, errors);
    if (count > 0 && errors == 0 && checked == count) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
