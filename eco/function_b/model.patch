# ----------------------------------------------------------------------
# model.patch                  Function B in the reference model
# ----------------------------------------------------------------------

--- a/model/genk_model.py
+++ b/model/genk_model.py
@@ -53,7 +53,7 @@
 RESET_SHIFT = 3
 RESET_AMB_TIMEOUT = 1024
 RESET_SHOT_LEN = 256
-ID_VALUE = 0x4754_0100 | NUM_BREAKPOINTS
+ID_VALUE = 0x4754_0200 | NUM_BREAKPOINTS
 
 
 # ----------------------------------------------------------------------
@@ -270,7 +270,7 @@
                 self.count(OUTSIDE)
                 continue
             self.count(CHECKED)
-            if count < self.thresholds[address]:
+            if count == 0 or count < self.thresholds[address]:
                 continue
             self.count(QUALIFIED)
             group = range(lane * LANE_CONVERTERS, (lane + 1) * LANE_CONVERTERS)
--- a/tests/model_test.py
+++ b/tests/model_test.py
@@ -268,6 +268,36 @@
     assert counters[model.OUTSIDE] == 1
 
 
+def test_count_zero_checked_but_never_qualified():
+    strip = model.Strip()
+    strip.thresholds[5] = 3
+    strip.load_quota(10)
+    grants, outcomes = strip.allocate(0, True, [(1, 0, 0), (1, 0, 5), (1, 15, 8), (1, 1, 16)])
+    assert [code for code, _ in outcomes] == [model.NONE, model.NONE, model.GRANT, model.GRANT]
+    assert [converter for converter, _ in grants] == [8, 12]
+    assert strip.remaining == 8
+    assert strip.rotation == 1
+    counters = strip.counters
+    assert counters[model.CHECKED] == 4
+    assert counters[model.QUALIFIED] == 2
+    assert counters[model.QUALIFIED] == (counters[model.GRANTED] + counters[model.DROPPED_BUSY]
+                                         + counters[model.DROPPED_QUOTA])
+
+
+def test_count_zero_takes_no_quota_at_its_end():
+    strip = model.Strip()
+    strip.load_quota(1)
+    _, outcomes = strip.allocate(0, True, [(1, 0, 0), (1, 15, 8), (1, 15, 16), (1, 0, 24)])
+    assert [code for code, _ in outcomes] == [model.NONE, model.GRANT, model.QUOTA, model.NONE]
+    assert strip.counters[model.CHECKED] == 4
+    assert strip.counters[model.QUALIFIED] == 2
+    assert strip.counters[model.DROPPED_QUOTA] == 1
+
+
+def test_id_gives_version_2():
+    assert model.ID_VALUE == 0x4754_020F
+
+
 # ----------------------------------------------------------------------
 # Case tables
 # ----------------------------------------------------------------------
