--- a/design.json
+++ b/design.json
@@ -61,7 +61,8 @@
       "+test=subpixel",
       "+test=late",
       "+test=edges",
-      "+test=lowbits"
+      "+test=lowbits",
+      "+test=limits"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -118,6 +118,52 @@
         return [int(l) | int(r) << 20 for l, r in zip(left, right)]
 
 
+class StepScene:
+    """Runs of the lowest and highest sample with edges at fractional columns, one plane at one disparity."""
+
+    def __init__(self, seed, width, rows, disparity, luma_runs=(1.5, 6.0), chroma_runs=(3.0, 10.0)):
+        self.rng = np.random.default_rng(seed)
+        self.width = width
+        self.rows = rows
+        self.disparity = disparity
+        span = width + disparity + 16
+        self.edges = [[self.draw_edges(span, runs) for runs in (luma_runs, chroma_runs, chroma_runs)]
+                      for _ in range(rows)]
+        self.reserved_rows = set()
+
+    def draw_edges(self, span, runs):
+        edges = [-self.rng.uniform(0, runs[1])]
+        while edges[-1] < span:
+            edges.append(edges[-1] + self.rng.uniform(*runs))
+        return np.array(edges)
+
+    def level(self, edges, position):
+        count = np.searchsorted(edges, position, side="right")
+        return np.where(count % 2 == 0, model.SAMPLE_LOW, model.SAMPLE_HIGH)
+
+    def reserve(self, values):
+        """Replace the low level with a code from 0 to 5 and the high level with one from 1018 to 1023."""
+        low = self.rng.integers(0, 6, size=len(values))
+        high = self.rng.integers(1018, 1024, size=len(values))
+        return np.where(values == model.SAMPLE_LOW, low, high)
+
+    def eye(self, row, shift):
+        columns = np.arange(self.width)
+        source = columns + shift * self.disparity
+        luma_edges, blue_edges, red_edges = self.edges[row]
+        luma = self.level(luma_edges, source)
+        chroma = np.where(columns % 2 == 0, self.level(blue_edges, source), self.level(red_edges, source))
+        if row in self.reserved_rows:
+            luma = self.reserve(luma)
+            chroma = self.reserve(chroma)
+        return model.join_pixel(luma, chroma)
+
+    def beats(self, row):
+        left = self.eye(row, 0)
+        right = self.eye(row, 1)
+        return [int(l) | int(r) << 20 for l, r in zip(left, right)]
+
+
 # Timing
 
 def cadence(clock):
@@ -195,8 +241,8 @@
     return entry.cycle << 64 | ENTRY_BEAT << 60 | entry.flags << 44 | entry.data
 
 
-def write_case(name, stimulus, stream):
-    folder = os.path.join(CASES, name)
+def write_case(cases, name, stimulus, stream):
+    folder = os.path.join(cases, name)
     os.makedirs(folder, exist_ok=True)
     entries = stimulus.ordered()
     last_input = max(entry.cycle for entry in entries)
@@ -500,6 +546,92 @@
     return stimulus
 
 
+def case_limits():
+    """Sharp edges between 4 and 1,019 at a fractional disparity, and a late row after one with reserved codes."""
+    stimulus = Stimulus()
+    stimulus.config(stimulus.line_tick(1) - 3000, baseline=64, threshold_luma=32, threshold_chroma=32)
+
+    # Send two full rows first. The census of the row before the late row reads the late row's last
+    # word before it is written, so that line store word (ring word 271 of running row 4) must hold
+    # an earlier row's pixels, or a four-state simulator reads it as unknown and the row's output is lost.
+    wide = StepScene(120, 1920, 2, 10.25)
+    stimulus.frame(wide, 1)
+
+    # Give row 1 codes in and next to the reserved ones, and close the last word of row 2 250 cycles late
+    line = next_frame_line(2)
+    width = 96
+    scene = StepScene(121, width, 4, 10.25)
+    scene.reserved_rows.add(1)
+    last_word = (width - 1) // 6
+
+    def late_row(row, line):
+        arrivals = cadence_arrivals(line, width)
+        if row == 2:
+            for x in range(6 * last_word, width):
+                arrivals[x] = (48 * last_word + model.ON_TIME_SLACK + model.LATE_LIMIT
+                               - 7 * (width - 1 - x))
+        return arrivals
+
+    stimulus.frame(scene, line, arrivals=late_row)
+    return stimulus
+
+
+def limit_counts(stream):
+    """Output samples that the sample range moved, per view, and the pass-through components it moved."""
+    unlimited = (-1 << 20, 1 << 20)
+    counts = {}
+    for frame in stream.frames:
+        for row in frame.rows:
+            if row.outcome == "input":
+                entry = counts.setdefault("pass-through", {"components": 0, "raised": 0, "lowered": 0})
+                for pixel in row.pixels:
+                    for shift in range(0, 40, 10):
+                        value = (pixel >> shift) & 0x3FF
+                        entry["components"] += 1
+                        entry["raised"] += int(value < model.SAMPLE_LOW)
+                        entry["lowered"] += int(value > model.SAMPLE_HIGH)
+            if row.outcome != "render":
+                continue
+            left_luma, left_chroma = model.split_pixel([pixel & 0xFFFFF for pixel in row.pixels])
+            right_luma, right_chroma = model.split_pixel([pixel >> 20 for pixel in row.pixels])
+            base = 16 * np.arange(row.width, dtype=np.int64)
+            for view in (0, 1):
+                weight = model.view_weight(frame.settings.baseline, view)
+                disparity, kind = row.stages.maps[view]
+                left_position = base + (weight * disparity + 32) // 64
+                right_position = base - ((256 - weight) * disparity + 32) // 64
+
+                # Take the samples with and without the limit, and the choice that the limited ones make
+                limited = (model.eye_samples(left_luma, left_chroma, left_position)
+                           + model.eye_samples(right_luma, right_chroma, right_position))
+                raw = (model.eye_samples(left_luma, left_chroma, left_position, unlimited)
+                       + model.eye_samples(right_luma, right_chroma, right_position, unlimited))
+                differs = ((np.abs(limited[0] - limited[2]) > 4 * frame.settings.threshold_luma)
+                           | (np.abs(limited[1] - limited[3]) > 4 * frame.settings.threshold_chroma))
+                blend = (kind == model.KIND_NORMAL) & ~differs
+                right_only = (kind == model.KIND_HOLE) | ((kind == model.KIND_NORMAL) & differs & (weight > 128))
+                left_only = ~blend & ~right_only
+                used = (left_only | blend, left_only | blend, right_only | blend, right_only | blend)
+
+                # Count the used samples below and above the range, and the blends that land on a limit
+                entry = counts.setdefault("view %d" % view, dict.fromkeys(
+                    ("pixels", "luma raised", "luma lowered", "chroma raised", "chroma lowered",
+                     "blended pixels", "blended components at 4", "blended components at 1019"), 0))
+                entry["pixels"] += row.width
+                entry["blended pixels"] += int(blend.sum())
+                for index, (sample, mask) in enumerate(zip(raw, used)):
+                    component = ("luma", "chroma")[index % 2]
+                    entry[component + " raised"] += int((mask & (sample < model.SAMPLE_LOW)).sum())
+                    entry[component + " lowered"] += int((mask & (sample > model.SAMPLE_HIGH)).sum())
+                outside = [(sample < model.SAMPLE_LOW) | (sample > model.SAMPLE_HIGH) for sample in raw]
+                output = row.stages.output >> (20 * view)
+                for component, left, right in ((output & 0x3FF, 0, 2), ((output >> 10) & 0x3FF, 1, 3)):
+                    moved = blend & (outside[left] | outside[right])
+                    entry["blended components at 4"] += int((moved & (component == model.SAMPLE_LOW)).sum())
+                    entry["blended components at 1019"] += int((moved & (component == model.SAMPLE_HIGH)).sum())
+    return counts
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "frames": case_frames,
@@ -512,19 +644,28 @@
     "late": case_late,
     "edges": case_edges,
     "lowbits": case_lowbits,
+    "limits": case_limits,
+}
+
+# Counts that show what a case reaches
+CASE_COUNTS = {
+    "limits": limit_counts,
 }
 
 
-def build(name, progress=print):
+def build(name, cases=CASES, progress=print):
     started = time.time()
     progress("case %s: building the stimulus" % name)
     stimulus = CASE_BUILDERS[name]()
     progress("case %s: running the model on %d entries" % (name, len(stimulus.entries)))
     stream = model.run_stream(stimulus.ordered(), progress=lambda text: progress("case %s: %s" % (name, text)))
-    end_cycle = write_case(name, stimulus, stream)
+    end_cycle = write_case(cases, name, stimulus, stream)
     kinds = [output.kind for output in stream.outputs]
     progress("case %s: %d output beats (%d unspecified), %d discarded inputs, end cycle %d, %.1f s"
              % (name, len(kinds), kinds.count(3), len(stream.discarded), end_cycle, time.time() - started))
+    if name in CASE_COUNTS:
+        for group, counts in CASE_COUNTS[name](stream).items():
+            progress("case %s: %s: %s" % (name, group, ", ".join("%s %d" % item for item in counts.items())))
     return stream
 
 
@@ -532,9 +673,10 @@
     parser = argparse.ArgumentParser(description="Write tests/cases/NAME/stimulus.hex and expected.hex.")
     parser.add_argument("--case", action="append", choices=sorted(CASE_BUILDERS),
                         help="build only this case (repeatable)")
+    parser.add_argument("--out", default=CASES, help="folder to write the cases into, tests/cases by default")
     arguments = parser.parse_args()
     for name in arguments.case or list(CASE_BUILDERS):
-        build(name)
+        build(name, arguments.out)
     print("done")
 
 
--- a/model/sre_model.py
+++ b/model/sre_model.py
@@ -16,6 +16,10 @@
 ON_TIME_SLACK = 640
 LATE_LIMIT = 250
 
+# Sample range, clear of the codes 0-3 and 1020-1023 that the display link reserves
+SAMPLE_LOW = 4
+SAMPLE_HIGH = 1019
+
 KIND_NORMAL = 0
 KIND_FILLED = 1
 KIND_HOLE = 2
@@ -87,6 +91,15 @@
     return (np.asarray(chroma, dtype=np.int64) << 10) | np.asarray(luma, dtype=np.int64)
 
 
+def limit_pair(data):
+    """A 40-bit pixel pair with each 10-bit component limited to the sample range."""
+    result = 0
+    for shift in range(0, 40, 10):
+        component = (data >> shift) & 0x3FF
+        result |= min(max(component, SAMPLE_LOW), SAMPLE_HIGH) << shift
+    return result
+
+
 # Census
 
 def census(above, centre, below):
@@ -323,8 +336,8 @@
 
 # View synthesis
 
-def interpolate(grid, position):
-    """4-tap polyphase sample of a grid at positions given in sixteenths."""
+def interpolate(grid, position, limits=(SAMPLE_LOW, SAMPLE_HIGH)):
+    """4-tap polyphase sample of a grid at positions given in sixteenths, limited to the sample range."""
     grid = np.asarray(grid, dtype=np.int64)
     position = np.asarray(position, dtype=np.int64)
     base = position // 16
@@ -333,16 +346,16 @@
     for tap in range(4):
         index = np.clip(base - 1 + tap, 0, len(grid) - 1)
         total += COEFFICIENTS[phase, tap] * grid[index]
-    return np.clip((total + 128) >> 8, 0, 1023)
+    return np.clip((total + 128) >> 8, *limits)
 
 
-def eye_samples(luma, chroma, position):
+def eye_samples(luma, chroma, position, limits=(SAMPLE_LOW, SAMPLE_HIGH)):
     """Luma and chroma samples of one eye for output pixels u at positions P (sixteenths)."""
     width = len(luma)
     columns = np.arange(width)
-    luma_sample = interpolate(luma, position)
-    blue = interpolate(chroma[0::2], position // 2)
-    red = interpolate(chroma[1::2], (position - 16) // 2)
+    luma_sample = interpolate(luma, position, limits)
+    blue = interpolate(chroma[0::2], position // 2, limits)
+    red = interpolate(chroma[1::2], (position - 16) // 2, limits)
     chroma_sample = np.where(columns % 2 == 0, blue, red)
     return luma_sample, chroma_sample
 
@@ -745,7 +758,7 @@
             output.data = int(row.stages.output[output.position])
         elif row.outcome == "input":
             output.kind = 1
-            output.data = output.beat.data
+            output.data = limit_pair(output.beat.data)
         else:
             output.kind = 3
             output.data = 0
