--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -44,7 +44,9 @@
 24.0, every lane enabled, ``RESULT_COUNT`` = 0) and leaves ``SWITCHOVER`` and
 ``LANE_ENABLE`` there at its end. ``RESULT_COUNT`` counts the scenario's own
 evaluations, so the testbench adds the evaluations of the streams that it sent
-earlier since the last reset to the scenario's ``RESULT_COUNT`` reads.
+earlier since the last reset or write to address 3 to the scenario's
+``RESULT_COUNT`` reads. It adds nothing to the reads behind the scenario's own
+first write to address 3, which clears the count.
 
 .. list-table::
    :header-rows: 1
@@ -69,7 +71,22 @@
      - Reads of ``RESULT_COUNT`` and ``UNIT_INFO``, sent in the first cycle after reset ahead of the table load
    * - ``result_count``
      - ``table_load``
-     - Reads of ``RESULT_COUNT`` between bursts of up to 23 evaluations and back to back, after single evaluations, after invalid evaluations and T = +Inf, and after writes to address 3 (ignored), ``SWITCHOVER`` and a table word, then reads of addresses 4, 5, 127, 128, 254 and 255, which return 0
+     - Reads of ``RESULT_COUNT`` between bursts of up to 23 evaluations and back to back, after single evaluations, after invalid evaluations and T = +Inf, and after writes to address 3 (which clear the count), ``SWITCHOVER`` and a table word, then reads of addresses 4, 5, 127, 128, 254 and 255, which return 0
+   * - ``count_clear_boot``
+     - none
+     - A write to address 3 and reads of ``RESULT_COUNT`` and ``UNIT_INFO``, sent in the first cycle after reset ahead of the table load, then two more writes to address 3 and a read
+   * - ``count_clear_load``
+     - ``table_load``
+     - Writes to address 3 in the middle of bursts of up to 94 evaluations, twice in one burst and at random points of a long run, with ``RESULT_COUNT`` read at the end of each burst and ahead of some writes
+   * - ``count_clear_result``
+     - ``table_load``
+     - Writes to address 3 right behind bursts of 24 to 63 evaluations, so that their results still leave after the write is accepted, each followed by a read of ``RESULT_COUNT``, with up to 7 evaluations between them
+   * - ``count_clear_read``
+     - ``table_load``
+     - Reads of ``RESULT_COUNT`` right behind writes to address 3, once and twice, after back-to-back writes, with values 0, 1, all ones and single high bits, reads of every register after a write, and writes to ``SWITCHOVER``, ``LANE_ENABLE``, ``UNIT_INFO`` and addresses 7, 11, 19, 35, 67, 131 and 255, which leave the count alone
+   * - ``count_clear_post``
+     - ``table_load``
+     - A write to address 3 sent in the first cycle after a reset, reads of every register, then evaluations with reads and writes to address 3
    * - ``table2``
      - ``table2_load``
      - Evaluations after the second table is loaded
--- a/tests/unit/hub/bfu_hub_tb.sv
+++ b/tests/unit/hub/bfu_hub_tb.sv
@@ -35,6 +35,22 @@
   logic [63:0]  lane_switchover [LANES];
   logic         checking = 1'b0;
   logic [587:0] mask;
+  int           count = 0;
+  int           count_reads = 0;
+  int           cycle = 0;
+  int           last_result_cycle = -1000;
+  int           clears_taken = 0;
+  int           closest_clear = 1000;
+  int           held_clear_cycles = 0;
+
+  logic             block_reset = 1'b0;
+  logic             block_write = 1'b0;
+  logic [7:0]       block_address = 8'd3;
+  logic             block_result_write = 1'b0;
+  logic             block_switch_update;
+  logic [63:0]      block_switch_value;
+  logic [LANES-1:0] block_lane_enable;
+  logic [63:0]      block_read_value;
 
   always #5 clk = ~clk;
 
@@ -91,6 +107,45 @@
     end
   end
 
+  // A second register block, driven alone with inputs that the hub never gives it together
+  bfu_hub_registers #(
+    .LANES (LANES)
+  ) u_block (
+    .clk           (clk),
+    .scan_en       (scan_en),
+    .reset         (block_reset),
+    .hold          (1'b0),
+    .write         (block_write),
+    .address       (block_address),
+    .value         (64'hFFFFFFFFFFFFFFFF),
+    .result_write  (block_result_write),
+    .switch_update (block_switch_update),
+    .switch_value  (block_switch_value),
+    .lane_enable   (block_lane_enable),
+    .read_value    (block_read_value)
+  );
+
+  // Watch the hub's clearing writes against its result writes
+  always @(negedge clk) begin
+    cycle++;
+    if (dut.u_registers.result_write) begin
+      last_result_cycle = cycle;
+    end
+    if (checking && dut.u_registers.write && dut.u_registers.address == 8'd3) begin
+      clears_taken++;
+      if (cycle - last_result_cycle < closest_clear) begin
+        closest_clear = cycle - last_result_cycle;
+      end
+      if (dut.u_registers.result_write) begin
+        $error("clear and result write in one cycle");
+        errors++;
+      end
+    end
+    if (checking && dut.hold && dut.packet_valid && dut.packet[77:76] == 2'd2 && dut.packet[75:68] == 8'd3) begin
+      held_clear_cycles++;
+    end
+  end
+
   // Check results in order, with res_ready chosen at random
   always @(negedge clk) begin
     res_ready = $urandom_range(99) < ready_percent;
@@ -117,6 +172,8 @@
         end
         if (expected[0][587:584] != 4'd0) begin
           lane_results[int'(res_data[95:64])]++;
+        end else if (expected[0][583:576] == 8'd3) begin
+          count_reads++;
         end
         void'(expected.pop_front());
       end
@@ -137,10 +194,14 @@
   // Send an evaluation and expect its result
   task automatic evaluate(input logic [7:0] tag, input logic [3:0] order, input logic [63:0] value);
     expected.push_back({order + 4'd1, tag, 448'd0, 64'd0, value});
+    count++;
     send({2'd0, tag, order, value});
   endtask
 
   task automatic write_register(input logic [7:0] address, input logic [63:0] value);
+    if (address == 8'd3) begin
+      count = 0;
+    end
     send({2'd2, address, 4'd0, value});
   endtask
 
@@ -163,6 +224,7 @@
     repeat (cycles) @(negedge clk);
     rst_n = 1'b1;
     expected.delete();
+    count = 0;
     checking = 1'b1;
   endtask
 
@@ -173,10 +235,58 @@
     end
   endtask
 
+  // Compare the block's count with the expected value, once the read mux has followed the address
+  task automatic check_block(input int value, input string step);
+    #1;
+    if (block_read_value != 64'(value)) begin
+      $error("register block: %s gives count %0d, expected %0d", step, block_read_value, value);
+      errors++;
+    end
+  endtask
+
   initial begin
     int start;
     int taken;
 
+    // Drive the register block alone: count, then clear, reset and other writes against a result write
+    $display("hub: register block alone");
+    block_reset = 1'b1;
+    @(negedge clk);
+    block_reset = 1'b0;
+    check_block(0, "reset");
+    block_result_write = 1'b1;
+    repeat (3) @(negedge clk);
+    check_block(3, "three results");
+    block_write = 1'b1;
+    @(negedge clk);
+    block_write = 1'b0;
+    check_block(0, "a clear with a result");
+    @(negedge clk);
+    check_block(1, "the next result");
+    block_write = 1'b1;
+    block_address = 8'd2;
+    @(negedge clk);
+    block_write = 1'b0;
+    block_address = 8'd3;
+    check_block(2, "a write to address 2 with a result");
+    block_reset = 1'b1;
+    @(negedge clk);
+    block_reset = 1'b0;
+    check_block(0, "a reset with a result");
+    repeat (2) @(negedge clk);
+    block_result_write = 1'b0;
+    check_block(2, "two results");
+    block_write = 1'b1;
+    @(negedge clk);
+    block_write = 1'b0;
+    check_block(0, "a clear alone");
+    block_address = 8'd2;
+    @(negedge clk);
+    if (block_read_value != {48'd0, 8'd3, 8'(LANES)}) begin
+      $error("register block: UNIT_INFO %h", block_read_value);
+      errors++;
+    end
+
     // Start from reset at the stated minimum length
     $display("hub: reset, 4 cycles");
     reset(4);
@@ -212,7 +322,7 @@
     ready_percent = 0;
     fork
       for (int i = 0; i < 24; i++) begin
-        read_register(8'd2, {48'd0, 8'd2, 8'(LANES)});
+        read_register(8'd2, {48'd0, 8'd3, 8'(LANES)});
       end
     join_none
     repeat (40) @(negedge clk);
@@ -268,10 +378,10 @@
     write_register(8'd0, 64'h4037400000000000);
     write_register(8'd1, 64'd0);
     read_register(8'd1, 64'((1 << LANES) - 1));
-    read_register(8'd2, {48'd0, 8'd2, 8'(LANES)});
+    read_register(8'd2, {48'd0, 8'd3, 8'(LANES)});
     read_register(8'd9, 64'd0);
     write_register(8'd2, 64'h1234);
-    read_register(8'd2, {48'd0, 8'd2, 8'(LANES)});
+    read_register(8'd2, {48'd0, 8'd3, 8'(LANES)});
     wait_drained();
     if (lane_switchover[LANES-1] != 64'h4037400000000000) begin
       $error("lane SWITCHOVER copy %h", lane_switchover[LANES-1]);
@@ -295,6 +405,32 @@
       end
     end
 
+    // Clear the count right behind results, in mid-traffic and under backpressure
+    $display("hub: RESULT_COUNT clears");
+    ready_percent = 100;
+    write_register(8'd3, 64'd0);
+    read_register(8'd3, 64'd0);
+    stream(10, 0);
+    read_register(8'd3, 64'd10);
+    for (int i = 0; i < 24; i++) begin
+      ready_percent = (i % 3 == 0) ? 5 : 100;
+      stream((i % 3 == 0) ? $urandom_range(10, 16) : $urandom_range(1, 12), i % 2);
+      write_register(8'd3, {$urandom, $urandom});
+      stream($urandom_range(0, 3), 0);
+      read_register(8'd3, 64'(count));
+    end
+    wait_drained();
+    $display("hub: %0d clears taken, the closest %0d cycles after a result write, %0d cycles waiting in hold",
+             clears_taken, closest_clear, held_clear_cycles);
+    if (closest_clear != 1) begin
+      $error("no clear was taken in the first cycle after a result write");
+      errors++;
+    end
+    if (held_clear_cycles == 0) begin
+      $error("no clear waited in hold");
+      errors++;
+    end
+
     // Reset in mid-traffic while hold is up, at two cycles
     $display("hub: reset in mid-traffic during hold, 2 cycles");
     ready_percent = 0;
@@ -317,7 +453,7 @@
     wait_drained();
 
     repeat (LATENCY + 20) @(negedge clk);
-    $display("hub: %0d results", received);
+    $display("hub: %0d results, %0d RESULT_COUNT reads checked", received, count_reads);
     if (errors == 0 && expected.size() == 0) begin
       $display("HUB PASS");
     end else begin
