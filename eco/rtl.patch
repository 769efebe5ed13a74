--- a/rtl/bfu_hub.sv
+++ b/rtl/bfu_hub.sv
@@ -101,6 +101,7 @@
     .write         (register_write),
     .address       (packet[75:68]),
     .value         (packet[63:0]),
+    .result_write  (capture_write),
     .switch_update (switch_update),
     .switch_value  (switch_value),
     .lane_enable   (lane_enable),
--- a/rtl/bfu_hub_registers.sv
+++ b/rtl/bfu_hub_registers.sv
@@ -10,6 +10,7 @@
   input  logic             write,
   input  logic [7:0]       address,
   input  logic [63:0]      value,
+  input  logic             result_write,
   output logic             switch_update,
   output logic [63:0]      switch_value,
   output logic [LANES-1:0] lane_enable,
@@ -18,7 +19,7 @@
 
   localparam logic [63:0] SWITCH_MAX = 64'h4038000000000000;
   localparam logic [63:0] SWITCH_MIN = 64'h4037000000000000;
-  localparam logic [7:0]  VERSION = 8'd1;
+  localparam logic [7:0]  VERSION = 8'd2;
 
   logic [63:0]      switchover;
   logic             value_nan;
@@ -27,6 +28,10 @@
   logic             lane_enable_enable;
   logic             switch_clock;
   logic             lane_enable_clock;
+  logic             count_enable;
+  logic             count_clock;
+  logic [31:0]      result_count;
+  logic [31:0]      count_carry;
 
   // Clamp a SWITCHOVER write and drop a NaN
   assign value_nan = (value[62:52] == 11'h7FF) & (value[51:0] != 52'd0);
@@ -83,12 +88,38 @@
     end
   end
 
+  // Count evaluation results as they enter the result FIFO
+  assign count_enable = result_write | reset;
+
+  bfu_clock_gate u_count_gate (
+    .clk       (clk),
+    .enable    (count_enable),
+    .scan_en   (scan_en),
+    .gated_clk (count_clock)
+  );
+
+  // Take each bit's carry from all lower bits at once, since a ripple carry misses the cycle
+  assign count_carry[0] = 1'b1;
+
+  for (genvar i = 1; i < 32; i++) begin : g_carry
+    assign count_carry[i] = &result_count[i-1:0];
+  end
+
+  always_ff @(posedge count_clock) begin
+    if (reset) begin
+      result_count <= 32'd0;
+    end else begin
+      result_count <= result_count ^ count_carry;
+    end
+  end
+
   // Select the value of a read
   always_comb begin
     case (address)
       8'd0: read_value = switchover;
       8'd1: read_value = 64'(lane_enable);
       8'd2: read_value = {48'd0, VERSION, 8'(LANES)};
+      8'd3: read_value = {32'd0, result_count};
       default: read_value = 64'd0;
     endcase
   end
