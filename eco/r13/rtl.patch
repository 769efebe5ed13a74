--- a/rtl/bfu_hub_registers.sv
+++ b/rtl/bfu_hub_registers.sv
@@ -19,7 +19,7 @@
 
   localparam logic [63:0] SWITCH_MAX = 64'h4038000000000000;
   localparam logic [63:0] SWITCH_MIN = 64'h4037000000000000;
-  localparam logic [7:0]  VERSION = 8'd2;
+  localparam logic [7:0]  VERSION = 8'd3;
 
   logic [63:0]      switchover;
   logic             value_nan;
@@ -28,6 +28,7 @@
   logic             lane_enable_enable;
   logic             switch_clock;
   logic             lane_enable_clock;
+  logic             count_clear;
   logic             count_enable;
   logic             count_clock;
   logic [31:0]      result_count;
@@ -88,8 +89,13 @@
     end
   end
 
+  // Clear the count on a write to address 3
+  // A register write is taken only with no evaluation in flight, so it never meets a result write. Were both
+  // to come in one cycle, the clear would win and the result would not be counted.
+  assign count_clear = write & (address == 8'd3);
+
   // Count evaluation results as they enter the result FIFO
-  assign count_enable = result_write | reset;
+  assign count_enable = result_write | reset | count_clear;
 
   bfu_clock_gate u_count_gate (
     .clk       (clk),
@@ -106,7 +112,7 @@
   end
 
   always_ff @(posedge count_clock) begin
-    if (reset) begin
+    if (reset | count_clear) begin
       result_count <= 32'd0;
     end else begin
       result_count <= result_count ^ count_carry;
