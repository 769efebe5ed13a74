--- a/tb/bfu_tb.sv
+++ b/tb/bfu_tb.sv
@@ -75,11 +75,17 @@
   int results_expected = 0;
   int count_base = 0;
   int count_reads = 0;
+  int clears = 0;
+  int clears_with_result = 0;
+  int results_after_clear = 0;
+  int evaluations_accepted = 0;
+  int evaluations_left = 0;
   longint first_result_cycle = 0;
   longint last_result_cycle = 0;
   bit watching = 1'b0;
   bit pressure = 1'b0;
   bit sweep = 1'b0;
+  bit jitter = 1'b0;
   logic arg_taken = 1'b0;
 
   logic [79:0] arg_words [0:MAX_WORDS];
@@ -127,6 +133,8 @@
     int results;
     int exacts;
     int base;
+    int result;
+    logic [587:0] word;
     needed = 0;
     for (int i = 1; i <= last; i++)
       if (arg_words[i][77:76] == 2'd0 || arg_words[i][77:76] == 2'd3) needed++;
@@ -142,16 +150,25 @@
       return;
     end
 
-    // Add the evaluations of earlier streams since reset to each RESULT_COUNT read, because the model
-    // counts from the start of each stream
+    // Add the evaluations of earlier streams since reset to each RESULT_COUNT read ahead of the stream's
+    // first clear, because the model counts from the start of each stream. A write to address 3 clears
+    // the count in the model and in the unit alike.
     base = count_base;
-    for (int i = 1; i <= needed; i++) begin
-      if (result_words[i][587:584] == 4'd0 && result_words[i][583:576] == 8'd3)
-        result_words[i][31:0] = result_words[i][31:0] + 32'(base);
-      else if (result_words[i][587:584] != 4'd0)
-        count_base++;
-      expect_queue.push_back(result_words[i]);
-      exact_queue.push_back(exact_words[i]);
+    result = 0;
+    for (int i = 1; i <= last; i++) begin
+      if (arg_words[i][77:76] == 2'd2 && arg_words[i][75:68] == 8'd3) begin
+        base = 0;
+        count_base = 0;
+      end else if (arg_words[i][77:76] == 2'd0 || arg_words[i][77:76] == 2'd3) begin
+        result++;
+        word = result_words[result];
+        if (arg_words[i][77:76] == 2'd3 && arg_words[i][75:68] == 8'd3)
+          word[31:0] = word[31:0] + 32'(base);
+        else if (arg_words[i][77:76] == 2'd0)
+          count_base++;
+        expect_queue.push_back(word);
+        exact_queue.push_back(exact_words[result]);
+      end
     end
     results_expected += needed;
     $display("expect %s: %0d of %0d results", name, needed, results);
@@ -224,6 +241,28 @@
     if (rst_n && res_valid === 1'b1 && res_ready) check_result(res_data);
   end
 
+  // Count clearing writes at the ports, with the results of earlier evaluations that leave in the same
+  // cycle or later. Register read responses carry count 0 and are left out.
+  logic evaluation_leaves;
+  assign evaluation_leaves = rst_n && res_valid === 1'b1 && res_ready && res_data[587:584] != 4'd0;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      evaluations_accepted <= 0;
+      evaluations_left <= 0;
+    end else begin
+      if (arg_valid && arg_ready === 1'b1) begin
+        if (arg_data[77:76] == 2'd2 && arg_data[75:68] == 8'd3) begin
+          clears <= clears + 1;
+          clears_with_result <= clears_with_result + int'(evaluation_leaves);
+          results_after_clear <= results_after_clear + evaluations_accepted - evaluations_left;
+        end
+        if (arg_data[77:76] == 2'd0) evaluations_accepted <= evaluations_accepted + 1;
+      end
+      if (evaluation_leaves) evaluations_left <= evaluations_left + 1;
+    end
+  end
+
   // Check the result port holds while stalled
   logic stalled = 1'b0;
   logic stalled_reset = 1'b0;
@@ -267,6 +306,8 @@
   // Drop res_ready for single cycles and long stretches, or in the sweep for the time of four results and
   // 8 cycles more after a random wait. Each hold shifts the lanes' frames against the bench's cycles, so
   // the wait is drawn from a whole frame to let hold start in every cycle in which lanes read their tables.
+  // The jitter drops it for single cycles alone, to move results against the slots in which packets are
+  // accepted.
   int low_left = 0;
   int high_left = 0;
   int low_stretches = 0;
@@ -288,6 +329,9 @@
         end
       end
       if (!res_ready) low_cycles++;
+    end else if (jitter) begin
+      res_ready = $urandom_range(0, 3) != 0;
+      if (!res_ready) low_cycles++;
     end else if (sweep) begin
       if (low_left > 0) begin
         res_ready = 1'b0;
@@ -339,6 +383,13 @@
       expect_results("result_count_boot", packets);
       send_packets(1, packets, 1'b0, 0, sent);
     end
+
+    // Offer a clear and reads in the first cycle after reset
+    if (test == "count_clear_reset") begin
+      load_packets("count_clear_boot.args.hex", MAX_WORDS, packets);
+      expect_results("count_clear_boot", packets);
+      send_packets(1, packets, 1'b0, 0, sent);
+    end
     load_packets("table_load.hex", MAX_WORDS, packets);
     send_packets(1, packets, 1'b0, 0, sent);
     $display("table loaded at cycle %0d", cycle);
@@ -351,6 +402,15 @@
         send_packets(1, packets, 1'b0, 0, sent);
       end
 
+      "count_clear_load", "count_clear_result", "count_clear_read": begin
+        pressure = test == "count_clear_load";
+        jitter = test == "count_clear_result";
+        stream = test;
+        load_packets({stream, ".args.hex"}, MAX_WORDS, packets);
+        expect_results(stream, packets);
+        send_packets(1, packets, 1'b0, 0, sent);
+      end
+
       "workload": begin
         load_packets("workload.args.hex", WORKLOAD_PACKETS, packets);
         expect_results("workload", packets);
@@ -407,10 +467,11 @@
         send_packets(1, packets, 1'b0, 0, sent);
       end
 
-      "reset", "result_count_reset": begin
-        // Choose the stream before the reset. The count stream's reads drain the lanes, so its stall
-        // lasts a whole lane latency to leave results in the FIFO.
+      "reset", "result_count_reset", "count_clear_reset": begin
+        // Choose the stream before the reset. The count streams' reads and clears drain the lanes, so
+        // their stall lasts a whole lane latency to leave results in the FIFO.
         stream = (test == "reset") ? "workload" : "result_count";
+        if (test == "count_clear_reset") stream = "count_clear_load";
         stall = (test == "reset") ? RESET_STALL_CYCLES : COUNT_STALL_CYCLES;
         load_packets({stream, ".args.hex"}, MAX_WORDS, packets);
         expect_results(stream, packets);
@@ -431,8 +492,9 @@
         exact_queue.delete();
         count_base = 0;
         results_expected -= dropped;
-        load_packets("reset_post.args.hex", RESET_POST_PACKETS, packets);
-        expect_results("reset_post", packets);
+        stream = (test == "count_clear_reset") ? "count_clear_post" : "reset_post";
+        load_packets({stream, ".args.hex"}, RESET_POST_PACKETS, packets);
+        expect_results(stream, packets);
         repeat (MIN_RESET_CYCLES) @(posedge clk);
         @(negedge clk);
         rst_n = 1'b1;
@@ -455,6 +517,7 @@
     while (expect_queue.size() != 0) @(negedge clk);
     pressure = 1'b0;
     sweep = 1'b0;
+    jitter = 1'b0;
     res_ready = 1'b1;
     watching = 1'b0;
     repeat (64) @(negedge clk);
@@ -467,10 +530,19 @@
         fail($sformatf("%0d results took %0d cycles, more than one every 32/%0d cycles", results_checked,
                        last_result_cycle - first_result_cycle, LANES));
     end
-    if (test == "backpressure" || test == "result_count_pressure")
+    if (test == "backpressure" || test == "result_count_pressure" || test == "count_clear_load")
       $display("res_ready low for %0d cycles, with %0d long stretches", low_cycles, low_stretches);
+    if (test == "count_clear_result")
+      $display("res_ready low for %0d single cycles", low_cycles);
     if (test == "hold_phases")
       $display("res_ready low in %0d stretches of %0d cycles", low_stretches, SWEEP_LOW);
+
+    // Show that clears met results leaving at the result port, which the count must leave out
+    if (clears > 0 && test != "count_clear_reset")
+      $display("%0d clears accepted, %0d in a cycle with a result transfer, %0d earlier results left after them",
+               clears, clears_with_result, results_after_clear);
+    if (test == "count_clear_result" && (clears_with_result == 0 || results_after_clear == 0))
+      fail("no clear met a result transfer");
     if (count_reads > 0) $display("%0d RESULT_COUNT reads checked", count_reads);
     $display("FIGURE cycles %0d", cycle);
     $display("bfu_tb: %0d packets sent, %0d of %0d results checked, %0d errors",
