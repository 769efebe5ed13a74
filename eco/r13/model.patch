--- a/model/unit.py
+++ b/model/unit.py
@@ -14,7 +14,7 @@
 UNIT_INFO = 2
 RESULT_COUNT = 3
 
-VERSION = 2
+VERSION = 3
 SWITCHOVER_RESET = 0x4038000000000000
 SWITCHOVER_MAX = 0x4038000000000000
 SWITCH_MIN = 0x4037000000000000
@@ -47,7 +47,8 @@
     left, so applying packets one at a time gives the unit's results. The
     lane that evaluates an argument never changes its result. A read of
     RESULT_COUNT leaves after every earlier result, so it returns the number
-    of evaluations processed since reset.
+    of evaluations processed since reset or since the last write to
+    RESULT_COUNT, which waits for the same drain and clears it.
     """
 
     def __init__(self, table, lanes=8):
@@ -81,6 +82,8 @@
             enable = value & ((1 << self.lanes) - 1)
             if enable:
                 self.lane_enable = enable
+        elif address == RESULT_COUNT:
+            self.result_count = 0
 
     def process(self, packet):
         """Apply one argument packet and return its result, or None."""
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -441,7 +441,7 @@
         stream.evaluate(value, order)
         read_count()
 
-    # Write the count, which is ignored, and write other registers and a table word
+    # Write the count, which clears it, and write other registers and a table word
     stream.add(write(unit.RESULT_COUNT, 0))
     read_count()
     evaluations(3)
@@ -463,6 +463,149 @@
     return stream
 
 
+def count_clear_boot(rng):
+    stream = Stream()
+    stream.add(write(unit.RESULT_COUNT, 0))
+    for address in (unit.RESULT_COUNT, unit.UNIT_INFO):
+        stream.add(read(address))
+    stream.add(write(unit.RESULT_COUNT, 1))
+    stream.add(write(unit.RESULT_COUNT, 0xFFFFFFFF))
+    stream.add(read(unit.RESULT_COUNT))
+    return stream
+
+
+class CountStream(Stream):
+    """Evaluations, RESULT_COUNT reads and clearing writes."""
+
+    def __init__(self, rng):
+        super().__init__()
+        self.rng = rng
+
+    def evaluations(self, count):
+        for _ in range(count):
+            self.evaluate(bits(mixed_argument(self.rng)), self.rng.randrange(9))
+
+    def read_count(self):
+        self.add(read(unit.RESULT_COUNT))
+
+    def clear(self, value=None):
+        self.add(write(unit.RESULT_COUNT, self.rng.getrandbits(64) if value is None else value))
+
+
+def count_clear_load(rng):
+    stream = CountStream(rng)
+
+    # Clear in the middle of long bursts, and read only at the end of each
+    for _ in range(12):
+        stream.evaluations(rng.randrange(16, 48))
+        stream.clear()
+        stream.evaluations(rng.randrange(1, 48))
+        stream.read_count()
+
+    # Clear twice in one burst, then clear with no evaluation behind it
+    stream.evaluations(40)
+    stream.clear()
+    stream.evaluations(20)
+    stream.clear()
+    stream.evaluations(30)
+    stream.read_count()
+    stream.evaluations(40)
+    stream.clear()
+    stream.read_count()
+
+    # Clear at random points of a long run, with a read ahead of some clears
+    for _ in range(24):
+        stream.evaluations(rng.randrange(24))
+        if rng.random() < 0.5:
+            stream.read_count()
+        stream.clear()
+        stream.evaluations(rng.randrange(24))
+        stream.read_count()
+    return stream
+
+
+def count_clear_result(rng):
+    stream = CountStream(rng)
+
+    # Clear right behind bursts long enough that their results still leave when the clear is accepted
+    for count in list(range(24, 64, 2)) + [rng.randrange(24, 64) for _ in range(20)]:
+        stream.evaluations(count)
+        stream.clear()
+        if rng.random() < 0.5:
+            stream.evaluations(rng.randrange(1, 8))
+        stream.read_count()
+    return stream
+
+
+def count_clear_read(rng):
+    stream = CountStream(rng)
+
+    # Read right behind a clear, once and twice, with evaluations ahead of the clear
+    stream.clear()
+    stream.read_count()
+    for count in (1, 2, 5, 8, 23):
+        stream.evaluations(count)
+        stream.clear()
+        stream.read_count()
+        stream.read_count()
+
+    # Clear back to back, then read every register
+    stream.evaluations(6)
+    stream.clear()
+    stream.clear()
+    stream.read_count()
+    stream.evaluations(6)
+    stream.clear()
+    for address in (unit.UNIT_INFO, unit.SWITCHOVER, unit.LANE_ENABLE, unit.RESULT_COUNT):
+        stream.add(read(address))
+
+    # Read after a clear and a few evaluations
+    for count in (1, 3):
+        stream.clear()
+        stream.evaluations(count)
+        stream.read_count()
+
+    # Clear with any value
+    for value in (0, 1, 0xFFFFFFFF, 1 << 32, 1 << 63, (1 << 64) - 1):
+        stream.evaluations(3)
+        stream.clear(value)
+        stream.read_count()
+
+    # Write the other registers and addresses that share bits with 3, which leave the count alone
+    stream.evaluations(4)
+    stream.add(write(unit.SWITCHOVER, unit.SWITCHOVER_RESET))
+    stream.add(write(unit.LANE_ENABLE, 0xFF))
+    stream.add(write(unit.UNIT_INFO, 0))
+    for address in (0x07, 0x0B, 0x13, 0x23, 0x43, 0x83, 0xFF):
+        stream.add(write(address, 0))
+    stream.read_count()
+
+    # Read behind clears at random points
+    for _ in range(20):
+        stream.evaluations(rng.randrange(12))
+        stream.clear()
+        stream.read_count()
+        stream.evaluations(rng.randrange(12))
+        stream.read_count()
+    return stream
+
+
+def count_clear_post(rng):
+    stream = CountStream(rng)
+    stream.clear()
+    for address in (unit.RESULT_COUNT, unit.UNIT_INFO, unit.SWITCHOVER, unit.LANE_ENABLE):
+        stream.add(read(address))
+    stream.evaluations(20)
+    stream.read_count()
+    stream.clear()
+    stream.evaluations(1)
+    stream.read_count()
+    stream.evaluations(40)
+    stream.clear()
+    stream.read_count()
+    return stream
+
+
 def table2(rng):
     stream = Stream()
     for value in (0, bits(0.0625), bits(12.5), below(24.0), bits(24.0), bits(30.0625), bits(39.875),
@@ -490,6 +633,11 @@
     ("config", config, 0, 14),
     ("result_count_boot", result_count_boot, 0, 17),
     ("result_count", result_count, 0, 18),
+    ("count_clear_boot", count_clear_boot, 0, 19),
+    ("count_clear_load", count_clear_load, 0, 20),
+    ("count_clear_result", count_clear_result, 0, 21),
+    ("count_clear_read", count_clear_read, 0, 22),
+    ("count_clear_post", count_clear_post, 0, 23),
     ("table2", table2, TABLE2_POWER, 15),
     ("reset_post", reset_post, 0, 16),
 ]
