--- a/model/unit.py
+++ b/model/unit.py
@@ -13,6 +13,7 @@
 LANE_ENABLE = 1
 UNIT_INFO = 2
+RESULT_COUNT = 3
 
-VERSION = 1
+VERSION = 2
 SWITCHOVER_RESET = 0x4038000000000000
 SWITCHOVER_MAX = 0x4038000000000000
@@ -45,5 +46,7 @@
     Every configuration packet waits until the evaluations before it have
     left, so applying packets one at a time gives the unit's results. The
-    lane that evaluates an argument never changes its result.
+    lane that evaluates an argument never changes its result. A read of
+    RESULT_COUNT leaves after every earlier result, so it returns the number
+    of evaluations processed since reset.
     """
 
@@ -57,4 +60,5 @@
         self.switchover = SWITCHOVER_RESET
         self.lane_enable = (1 << self.lanes) - 1
+        self.result_count = 0
 
     def register_value(self, address):
@@ -65,4 +69,6 @@
         if address == UNIT_INFO:
             return (VERSION << 8) | self.lanes
+        if address == RESULT_COUNT:
+            return self.result_count
         return 0
 
@@ -81,4 +87,5 @@
         kind, tag, order, value = unpack_argument(packet)
         if kind == EVALUATE:
+            self.result_count = (self.result_count + 1) & 0xFFFFFFFF
             return lane.evaluate(value, order, tag, self.switchover, self.table)
         if kind == TABLE_WRITE:
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -403,4 +403,65 @@
 
 
+def result_count_boot(rng):
+    stream = Stream()
+    for address in (unit.RESULT_COUNT, unit.UNIT_INFO, unit.RESULT_COUNT):
+        stream.add(read(address))
+    return stream
+
+
+def result_count(rng):
+    stream = Stream()
+    image = tables.table_image()
+
+    def evaluations(count):
+        for _ in range(count):
+            stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))
+
+    def read_count():
+        stream.add(read(unit.RESULT_COUNT))
+
+    # Read after the table load, which adds nothing
+    read_count()
+
+    # Read between bursts at full load, then back to back
+    for count in (1, 2, 3, 5, 8, 13, 21, 8, 1):
+        evaluations(count)
+        read_count()
+    read_count()
+    read_count()
+
+    # Alternate evaluations and reads, so that each response follows a result
+    for _ in range(16):
+        evaluations(1)
+        read_count()
+
+    # Count invalid evaluations and T = +Inf like any other
+    for value, order in ((bits(1.0), 9), (bits(30.0), 15), (fp.QNAN, 4), (bits(-1.0), 0),
+                         (0x7FF0000000000000, 8), (0, 0)):
+        stream.evaluate(value, order)
+        read_count()
+
+    # Write the count, which is ignored, and write other registers and a table word
+    stream.add(write(unit.RESULT_COUNT, 0))
+    read_count()
+    evaluations(3)
+    stream.add(write(unit.RESULT_COUNT, 0xFFFFFFFF))
+    read_count()
+    stream.add(write(unit.SWITCHOVER, unit.SWITCHOVER_RESET))
+    stream.add(table_write(0, 0, image[0][0]))
+    read_count()
+
+    # Read the addresses above 3 and the version
+    for address in (4, 5, 0x7F, 0x80, 0xFE, 0xFF, unit.UNIT_INFO):
+        stream.add(read(address))
+    read_count()
+
+    # Read at random points of a long run, zero evaluations apart included
+    for _ in range(40):
+        evaluations(rng.randrange(24))
+        read_count()
+    return stream
+
+
 def table2(rng):
     stream = Stream()
@@ -415,8 +476,9 @@
 def reset_post(rng):
     stream = Stream()
-    for address in (unit.SWITCHOVER, unit.LANE_ENABLE, unit.UNIT_INFO):
+    for address in (unit.RESULT_COUNT, unit.SWITCHOVER, unit.LANE_ENABLE, unit.UNIT_INFO):
         stream.add(read(address))
     for _ in range(40):
         stream.evaluate(bits(mixed_argument(rng)), rng.randrange(9))
+    stream.add(read(unit.RESULT_COUNT))
     return stream
 
@@ -427,4 +489,6 @@
     ("directed", directed, 0, 13),
     ("config", config, 0, 14),
+    ("result_count_boot", result_count_boot, 0, 17),
+    ("result_count", result_count, 0, 18),
     ("table2", table2, TABLE2_POWER, 15),
     ("reset_post", reset_post, 0, 16),
