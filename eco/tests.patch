--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,5 +42,8 @@
 
 Each scenario starts from the reset state of the registers (``SWITCHOVER`` =
-24.0, every lane enabled) and leaves them there at its end.
+24.0, every lane enabled, ``RESULT_COUNT`` = 0) and leaves ``SWITCHOVER`` and
+``LANE_ENABLE`` there at its end. ``RESULT_COUNT`` counts the scenario's own
+evaluations, so the testbench adds the evaluations of the streams that it sent
+earlier since the last reset to the scenario's ``RESULT_COUNT`` reads.
 
 .. list-table::
@@ -62,4 +65,10 @@
      - ``table_load``
      - Evaluations between register reads of every address, ``SWITCHOVER`` writes at, inside and beyond its limits (NaN included), ``LANE_ENABLE`` writes (one enabling no lane), writes to read-only and unknown addresses, and table writes of a word's own value
+   * - ``result_count_boot``
+     - none
+     - Reads of ``RESULT_COUNT`` and ``UNIT_INFO``, sent in the first cycle after reset ahead of the table load
+   * - ``result_count``
+     - ``table_load``
+     - Reads of ``RESULT_COUNT`` between bursts of up to 23 evaluations and back to back, after single evaluations, after invalid evaluations and T = +Inf, and after writes to address 3 (ignored), ``SWITCHOVER`` and a table word, then reads of addresses 4, 5, 127, 128, 254 and 255, which return 0
    * - ``table2``
      - ``table2_load``
@@ -67,5 +76,5 @@
    * - ``reset_post``
      - ``table_load``
-     - Reads of ``SWITCHOVER``, ``LANE_ENABLE`` and ``UNIT_INFO`` that show reset values, then 40 evaluations
+     - Reads of ``RESULT_COUNT``, ``SWITCHOVER``, ``LANE_ENABLE`` and ``UNIT_INFO`` that show reset values, then 40 evaluations and a read of ``RESULT_COUNT``
 
 The second table holds every word of the first multiplied by 0.5, which is
--- a/tests/unit/hub/bfu_hub_tb.sv
+++ b/tests/unit/hub/bfu_hub_tb.sv
@@ -213,5 +213,5 @@
     fork
       for (int i = 0; i < 24; i++) begin
-        read_register(8'd2, {48'd0, 8'd1, 8'(LANES)});
+        read_register(8'd2, {48'd0, 8'd2, 8'(LANES)});
       end
     join_none
@@ -269,8 +269,8 @@
     write_register(8'd1, 64'd0);
     read_register(8'd1, 64'((1 << LANES) - 1));
-    read_register(8'd2, {48'd0, 8'd1, 8'(LANES)});
+    read_register(8'd2, {48'd0, 8'd2, 8'(LANES)});
     read_register(8'd9, 64'd0);
     write_register(8'd2, 64'h1234);
-    read_register(8'd2, {48'd0, 8'd1, 8'(LANES)});
+    read_register(8'd2, {48'd0, 8'd2, 8'(LANES)});
     wait_drained();
     if (lane_switchover[LANES-1] != 64'h4037400000000000) begin
