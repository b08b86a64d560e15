diff --git a/model/rate.py b/model/rate.py
index 5ea029f..8af290c 100644
--- a/model/rate.py
+++ b/model/rate.py
@@ -1,7 +1,9 @@
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 STREAMS = 4
 X_LIMIT = (1 << 24) - 1
+ROWS_MIN = 2
+ROWS_MAX = 34
 
 
 def log2q(value):
@@ -91,8 +93,9 @@ class RateController:
         self.overflow = [False] * STREAMS
         self.v_trace = [[] for _ in range(STREAMS)]
 
+    # RC_ROWS stores its six-bit field held to ROWS_MIN..ROWS_MAX.
     def write_settings(self, stream, settings):
-        self.registers[stream] = settings
+        self.registers[stream] = replace(settings, rows=clip3(ROWS_MIN, ROWS_MAX, settings.rows & 0x3F))
 
     def restart(self, stream):
         self.streams[stream].restart()
diff --git a/tests/test_model.py b/tests/test_model.py
index 2002b50..c2f74fb 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -438,6 +438,25 @@ def test_rate_control_without_extra_bits_drifts():
     assert channel - controller.streams[0].v > settings.buffer // 4
 
 
+def test_rc_rows_write_is_clamped():
+    controller = RateController()
+    for value in list(range(64)) + [0xFFFFFFC1]:
+        controller.write_settings(value % 4, Settings(rows=value))
+        assert controller.registers[value % 4].rows == min(max(value & 0x3F, 2), 34)
+
+
+# Frames of two rows with RC_ROWS written as 0 and 1: the second frame takes the previous-frame correction.
+@pytest.mark.parametrize("written", [0, 1])
+def test_rc_rows_clamped_count_closes_the_frame(written):
+    controller = RateController()
+    controller.write_settings(0, Settings(1000, 0, written, 20 | 51 << 16, 0))
+    for frame in range(2):
+        for row in range(2):
+            controller.complexity(0, row, 1000)
+            controller.row_bits(0, row, 1000, 0)
+    assert [(result >> 4) & 63 for result in controller.results[0]] == [28, 28, 36, 36]
+
+
 def test_rate_control_first_rows_and_statistics():
     controller = RateController()
     settings = Settings(1000, 8000, 2, 32 | 20 << 8 | 40 << 16, 100)
