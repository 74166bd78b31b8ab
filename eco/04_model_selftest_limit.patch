--- a/tests/model_selftest.py
+++ b/tests/model_selftest.py
@@ -61,6 +61,15 @@
     model.FIFO_DEPTH = 17
 
 
+def break_limit():
+    original = model.interpolate
+    model.interpolate = lambda grid, position, limits=None: original(grid, position, (0, 1023))
+
+
+def break_pass_through():
+    model.limit_pair = lambda data: data
+
+
 FAULTS = {
     "coefficients": break_coefficients,
     "fit": break_fit,
@@ -68,6 +77,8 @@
     "rebuild": break_rebuild,
     "view_map": break_view_map,
     "fifo": break_fifo,
+    "limit": break_limit,
+    "pass_through": break_pass_through,
 }
 
 
@@ -211,6 +222,42 @@
     check("half-pixel luma sample on a ramp is the midpoint", sample == 100 + 40 * 5 + 20, "got %d" % sample)
 
 
+def test_sample_limit():
+    print("sample limit")
+    cases = [
+        # (grid, phase, sample before the limit)
+        ([30, 4, 4, 4], 1, 3),
+        ([19, 4, 4, 4], 2, 3),
+        ([993, 1019, 1019, 1019], 1, 1020),
+        ([4, 1019, 1019, 1019], 8, 1082),
+        ([1019, 4, 4, 4], 8, -59),
+        ([500, 4, 4, 500], 0, 4),
+        ([4, 1019, 4, 4], 0, 1019),
+    ]
+    for grid, phase, before in cases:
+        position = np.array([16 + phase])
+        got = int(model.interpolate(grid, position)[0])
+        expected = min(max(before, 4), 1019)
+        check("grid %s at phase %d gives %d, limited to %d" % (grid, phase, before, expected), got == expected,
+              "got %d" % got)
+
+    # Test the eyes with limited samples: release 1.1 took the nearer eye at these values
+    chroma = np.full(16, 512)
+    zero = np.zeros(16, dtype=np.int64)
+    settings = model.Settings(64, 8, 96, 1, 1)
+    left = model.join_pixel(np.full(16, 1021), chroma)
+    right = model.join_pixel(np.full(16, 1016), chroma)
+    out = model.view_synthesis(left, right, zero, zero, 64, settings)
+    check("luma 1021 and 1016 at threshold code 1 blend to 1018", np.all(out == model.join_pixel(1018, 512)),
+          "got %s" % [hex(value) for value in out[:2]])
+    luma = np.full(16, 512)
+    left = model.join_pixel(luma, np.full(16, 3))
+    right = model.join_pixel(luma, np.full(16, 8))
+    out = model.view_synthesis(left, right, zero, zero, 64, settings)
+    check("chroma 3 and 8 at threshold code 1 blend to 5", np.all(out == model.join_pixel(512, 5)),
+          "got %s" % [hex(value) for value in out[:2]])
+
+
 def scalar_row(left_rows, right_rows, m, settings):
     """Every stage of one row again, in plain scalar Python, to cross-check the array code."""
     height = len(left_rows)
@@ -295,7 +342,7 @@
         for tap in range(4):
             index = min(max(base - 1 + tap, 0), len(grid) - 1)
             total += int(model.COEFFICIENTS[phase][tap]) * grid[index]
-        return min(max((total + 128) >> 8, 0), 1023)
+        return min(max((total + 128) >> 8, 4), 1019)
 
     def eye(pixels, u, position):
         luma = [int(pixel) & 0x3FF for pixel in pixels]
@@ -361,6 +408,30 @@
     check("reset drops older outputs, discards to edge e2+3 and needs a frame start",
           forwarded == [207], "forwarded %s" % forwarded)
 
+    # Close the last word of row 2 100 cycles late, so that row 1 leaves as its input
+    codes = [0, 1, 2, 3, 4, 5, 1018, 1019, 1020, 1021, 1022, 1023]
+    beats = []
+    for row in range(3):
+        tick = 1000 + row * model.SHORTEST_LINE
+        for x in range(16):
+            if row == 1:
+                components = [codes[(x + 3 * part) % len(codes)] for part in range(4)]
+            else:
+                components = [512, 300, 512, 700]
+            data = sum(component << (10 * part) for part, component in enumerate(components))
+            arrival = 48 * 2 + model.ON_TIME_SLACK + 100 if row == 2 and x == 15 else 7 * x
+            beats.append(model.Beat(tick + arrival, data, frame_start=row == 0 and x == 0, line_start=x == 0,
+                                    line_end=x == 15))
+    stream = model.run_stream(beats)
+    passed = [output for output in stream.outputs if output.row is not None and output.row.index == 1]
+    wrong = 0
+    for output in passed:
+        limited = sum(min(max((output.beat.data >> shift) & 0x3FF, 4), 1019) << shift for shift in range(0, 40, 10))
+        wrong += int(output.kind != 1 or output.data != limited)
+    check("the row before a late row leaves as its input pair limited to 4-1019",
+          [row.outcome for row in stream.frames[0].rows] == ["render", "input", "open"] and len(passed) == 16
+          and wrong == 0, "%d of %d beats wrong" % (wrong, len(passed)))
+
 
 def main():
     parser = argparse.ArgumentParser(description="Check the reference model against worked values.")
@@ -378,6 +449,7 @@
     test_fill()
     test_view_map()
     test_synthesis()
+    test_sample_limit()
     test_scalar_cross_check()
     test_synthesis_cross_check()
     test_stream()
