--- a/tb/bfu_tb.sv
+++ b/tb/bfu_tb.sv
@@ -21,5 +21,4 @@
   localparam int REPORT_EVERY = 250;
   localparam int ERROR_LIMIT = 40;
-  localparam string CASES = "tests/cases/";
 
   // Packets taken from the start of each stream
@@ -34,4 +33,5 @@
   localparam int RESET_PRE_PACKETS = 48;
   localparam int RESET_STALL_CYCLES = 160;
+  localparam int COUNT_STALL_CYCLES = 400;
   localparam int SWEEP_LOW = 128 / LANES + 8;
 
@@ -67,4 +67,5 @@
 
   string test = "workload";
+  string cases = "tests/cases/";
   real period_ns = 0.9;
   longint cycle = 0;
@@ -73,4 +74,6 @@
   int results_checked = 0;
   int results_expected = 0;
+  int count_base = 0;
+  int count_reads = 0;
   longint first_result_cycle = 0;
   longint last_result_cycle = 0;
@@ -109,8 +112,8 @@
     int count;
     arg_words[0] = '0;
-    $readmemh({CASES, file}, arg_words);
+    $readmemh({cases, file}, arg_words);
     count = int'(arg_words[0]);
     if (count <= 0 || count > MAX_WORDS) begin
-      stop_run($sformatf("%s%s missing or its count %0d out of range", CASES, file, count));
+      stop_run($sformatf("%s%s missing or its count %0d out of range", cases, file, count));
       return;
     end
@@ -124,4 +127,5 @@
     int results;
     int exacts;
+    int base;
     needed = 0;
     for (int i = 1; i <= last; i++)
@@ -130,6 +134,6 @@
     result_words[0] = '0;
     exact_words[0] = '0;
-    $readmemh({CASES, name, ".results.hex"}, result_words);
-    $readmemh({CASES, name, ".exact.hex"}, exact_words);
+    $readmemh({cases, name, ".results.hex"}, result_words);
+    $readmemh({cases, name, ".exact.hex"}, exact_words);
     results = int'(result_words[0]);
     exacts = int'(exact_words[0]);
@@ -138,5 +142,13 @@
       return;
     end
+
+    // Add the evaluations of earlier streams since reset to each RESULT_COUNT read, because the model
+    // counts from the start of each stream
+    base = count_base;
     for (int i = 1; i <= needed; i++) begin
+      if (result_words[i][587:584] == 4'd0 && result_words[i][583:576] == 8'd3)
+        result_words[i][31:0] = result_words[i][31:0] + 32'(base);
+      else if (result_words[i][587:584] != 4'd0)
+        count_base++;
       expect_queue.push_back(result_words[i]);
       exact_queue.push_back(exact_words[i]);
@@ -182,4 +194,5 @@
     exact = exact_queue.pop_front();
     results_checked++;
+    if (want[587:584] == 4'd0 && want[583:576] == 8'd3) count_reads++;
     if (results_checked == 1) first_result_cycle = cycle;
     last_result_cycle = cycle;
@@ -305,6 +318,10 @@
     int sent;
     int dropped;
+    string stream;
+    int stall;
 
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
+    if (cases.getc(cases.len() - 1) != "/") cases = {cases, "/"};
     $display("bfu_tb: test %s, %0d lanes, clock period %0.3f ns", test, LANES, period_ns);
 
@@ -316,4 +333,11 @@
     else reset_unit(BOOT_RESET_CYCLES);
     watching = 1'b1;
+
+    // Offer register reads in the first cycle after reset, ahead of the table load
+    if (test == "result_count" || test == "result_count_pressure" || test == "result_count_reset") begin
+      load_packets("result_count_boot.args.hex", MAX_WORDS, packets);
+      expect_results("result_count_boot", packets);
+      send_packets(1, packets, 1'b0, 0, sent);
+    end
     load_packets("table_load.hex", MAX_WORDS, packets);
     send_packets(1, packets, 1'b0, 0, sent);
@@ -321,4 +345,11 @@
 
     case (test)
+      "result_count", "result_count_pressure": begin
+        pressure = test == "result_count_pressure";
+        load_packets("result_count.args.hex", MAX_WORDS, packets);
+        expect_results("result_count", packets);
+        send_packets(1, packets, 1'b0, 0, sent);
+      end
+
       "workload": begin
         load_packets("workload.args.hex", WORKLOAD_PACKETS, packets);
@@ -377,12 +408,16 @@
       end
 
-      "reset": begin
-        load_packets("workload.args.hex", MAX_WORDS, packets);
-        expect_results("workload", packets);
+      "reset", "result_count_reset": begin
+        // Choose the stream before the reset. The count stream's reads drain the lanes, so its stall
+        // lasts a whole lane latency to leave results in the FIFO.
+        stream = (test == "reset") ? "workload" : "result_count";
+        stall = (test == "reset") ? RESET_STALL_CYCLES : COUNT_STALL_CYCLES;
+        load_packets({stream, ".args.hex"}, MAX_WORDS, packets);
+        expect_results(stream, packets);
         send_packets(1, RESET_PRE_PACKETS, 1'b0, 0, sent);
 
         // Stall the result port so that the FIFO fills and hold freezes the lanes
         res_ready = 1'b0;
-        send_packets(RESET_PRE_PACKETS + 1, packets, 1'b0, RESET_STALL_CYCLES, sent);
+        send_packets(RESET_PRE_PACKETS + 1, packets, 1'b0, stall, sent);
         $display("reset at cycle %0d: res_valid %b, arg_ready %b, %0d results checked before it",
                  cycle, res_valid, arg_ready, results_checked);
@@ -395,4 +430,5 @@
         expect_queue.delete();
         exact_queue.delete();
+        count_base = 0;
         results_expected -= dropped;
         load_packets("reset_post.args.hex", RESET_POST_PACKETS, packets);
@@ -432,8 +468,9 @@
                        last_result_cycle - first_result_cycle, LANES));
     end
-    if (test == "backpressure")
+    if (test == "backpressure" || test == "result_count_pressure")
       $display("res_ready low for %0d cycles, with %0d long stretches", low_cycles, low_stretches);
     if (test == "hold_phases")
       $display("res_ready low in %0d stretches of %0d cycles", low_stretches, SWEEP_LOW);
+    if (count_reads > 0) $display("%0d RESULT_COUNT reads checked", count_reads);
     $display("FIGURE cycles %0d", cycle);
     $display("bfu_tb: %0d packets sent, %0d of %0d results checked, %0d errors",
