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
@@ -118,6 +118,123 @@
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
+class WholeScene:
+    """One plane at a whole-pixel disparity, built from rows of scene codes. The right eye may take other
+    codes from a table that keeps their order, so both eyes still give the same census words."""
+
+    def __init__(self, width, disparity, rows, right_codes=None):
+        self.width = width
+        self.disparity = disparity
+        self.scene = rows
+        self.rows = len(rows)
+        self.right_codes = right_codes or {}
+
+    def recode(self, codes):
+        return np.array([self.right_codes.get(int(code), int(code)) for code in codes], dtype=np.int64)
+
+    def eye(self, row, shift):
+        luma, chroma = self.scene[row]
+        columns = np.arange(self.width) + shift * self.disparity
+        luma = luma[columns]
+        chroma = chroma[columns]
+        if shift:
+            luma = self.recode(luma)
+            chroma = self.recode(chroma)
+        return model.join_pixel(luma, chroma)
+
+    def beats(self, row):
+        left = self.eye(row, 0)
+        right = self.eye(row, 1)
+        return [int(l) | int(r) << 20 for l, r in zip(left, right)]
+
+
+def level_runs(rng, length, dress=None):
+    """Runs of 7 to 10 codes, alternately at the lowest and the highest sample; dress(run, low) edits each run."""
+    codes = []
+    low = bool(rng.integers(2))
+    while len(codes) < length:
+        run = [model.SAMPLE_LOW if low else model.SAMPLE_HIGH] * int(rng.integers(7, 11))
+        if dress:
+            dress(run, low)
+        codes += run
+        low = not low
+    return np.array(codes[:length], dtype=np.int64)
+
+
+def interleave(blue, red):
+    chroma = np.empty(len(blue) + len(red), dtype=np.int64)
+    chroma[0::2] = blue
+    chroma[1::2] = red
+    return chroma
+
+
+def outer_tap_code(target, level, phases):
+    """Code of an outer tap beside three taps at level that interpolates to target before the limit.
+
+    The code is taken from those that fit every outer tap at every phase given, or, where none does, from
+    those that fit the tap of largest weight at each phase."""
+    codes = np.arange(1024)
+    fits = {}
+    for phase in phases:
+        for tap in (0, 3):
+            grid = [np.full(1024, level)] * 4
+            grid[tap] = codes
+            total = sum(model.COEFFICIENTS[phase, index] * grid[index] for index in range(4))
+            fits[phase, tap] = set(codes[(total + 128) >> 8 == target].tolist())
+    common = set.intersection(*fits.values())
+    if not common:
+        strongest = [(phase, max((0, 3), key=lambda tap: abs(model.COEFFICIENTS[phase, tap]))) for phase in phases]
+        common = set.intersection(*(fits[key] for key in strongest))
+    common = sorted(common)
+    return common[len(common) // 2]
+
+
 # Timing
 
 def cadence(clock):
@@ -195,8 +312,8 @@
     return entry.cycle << 64 | ENTRY_BEAT << 60 | entry.flags << 44 | entry.data
 
 
-def write_case(name, stimulus, stream):
-    folder = os.path.join(CASES, name)
+def write_case(cases, name, stimulus, stream):
+    folder = os.path.join(cases, name)
     os.makedirs(folder, exist_ok=True)
     entries = stimulus.ordered()
     last_input = max(entry.cycle for entry in entries)
@@ -500,6 +617,179 @@
     return stimulus
 
 
+def case_limits():
+    """Sharp edges between 4 and 1,019, a late row after one with reserved codes, samples that land on 1 to 3
+    and 1,020 to 1,022, and pixels whose threshold test the limit turns."""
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
+
+    # Place one bump in the middle of every run, so that both eyes interpolate 1 to 3 and 1,020 to 1,022
+    # beside it. At 10 pixels and B = 64, luma is sampled at phase 8 and chroma at phases 4 and 12.
+    rng = np.random.default_rng(122)
+    width = 384
+    span = width + 10
+    targets = {True: (3, 2, 1), False: (1020, 1021, 1022)}
+
+    def bumps(phases):
+        codes = {low: [outer_tap_code(target, model.SAMPLE_LOW if low else model.SAMPLE_HIGH, phases)
+                       for target in targets[low]] for low in (True, False)}
+        placed = {True: 0, False: 0}
+
+        def dress(run, low):
+            run[3] = codes[low][placed[low] % 3]
+            placed[low] += 1
+        return dress
+
+    rows = [(level_runs(rng, span, bumps((8,))),
+             interleave(level_runs(rng, span // 2, bumps((4, 12))), level_runs(rng, span // 2, bumps((4, 12)))))
+            for _ in range(3)]
+    line = next_frame_line(line + 3)
+    stimulus.frame(WholeScene(width, 10, rows), line)
+
+    # Turn the threshold tests at threshold code 1. The codes 24 and 1,003 on both outer taps of two codes
+    # at 4 or 1,019 give left-eye samples of 2 and 1,021. The right eye takes 7, 10, 1,014 and 1,016 in
+    # their place and gives 7 and 1,016, so release 1.1 finds the eyes 5 apart and the limited samples are
+    # 3 apart. Even rows carry these in luma over flat chroma, odd rows in chroma over plain luma runs.
+    def outer_pair(run, low):
+        run[2] = run[5] = 24 if low else 1003
+
+    rows = []
+    for row in range(4):
+        if row % 2 == 0:
+            rows.append((level_runs(rng, span, outer_pair), np.full(span, 512, dtype=np.int64)))
+        else:
+            rows.append((level_runs(rng, span),
+                         interleave(level_runs(rng, span // 2, outer_pair), level_runs(rng, span // 2, outer_pair))))
+    line = next_frame_line(line + 2)
+    stimulus.config(stimulus.line_tick(line) - 3000, baseline=64, threshold_luma=1, threshold_chroma=1)
+    stimulus.frame(WholeScene(width, 10, rows, {4: 7, 24: 10, 1003: 1014, 1019: 1016}), line)
+    return stimulus
+
+
+NEAR_LIMITS = (1, 2, 3, 1020, 1021, 1022)
+RESERVED_NEIGHBOURS = set(range(0, 6)) | set(range(1018, 1024))
+
+
+def limit_counts(stream):
+    """What the sample range changes, per view, and the codes of the pass-through row."""
+    unlimited = (-1 << 20, 1 << 20)
+    release11 = (0, 1023)
+    counts = {}
+    for frame in stream.frames:
+        settings = frame.settings
+        for row in frame.rows:
+            if row.outcome == "input":
+                entry = counts.setdefault("pass-through", {"components": 0, "raised": 0, "lowered": 0})
+                for pixel in row.pixels:
+                    for shift in range(0, 40, 10):
+                        value = (pixel >> shift) & 0x3FF
+                        entry["components"] += 1
+                        entry["raised"] += int(value < model.SAMPLE_LOW)
+                        entry["lowered"] += int(value > model.SAMPLE_HIGH)
+
+                # Count the codes 0 to 5 and 1,018 to 1,023 that each component of each eye carries
+                entry = counts.setdefault("pass-through codes 0-5 and 1018-1023 carried", {})
+                columns = np.arange(row.width)
+                for eye in ("left", "right"):
+                    shift = 0 if eye == "left" else 20
+                    luma, chroma = model.split_pixel([(pixel >> shift) & 0xFFFFF for pixel in row.pixels])
+                    for name, codes in (("luma", luma), ("Cb", chroma[columns % 2 == 0]),
+                                        ("Cr", chroma[columns % 2 == 1])):
+                        carried = RESERVED_NEIGHBOURS & set(codes.tolist())
+                        entry["%s %s" % (eye, name)] = "%d of %d" % (len(carried), len(RESERVED_NEIGHBOURS))
+            if row.outcome != "render":
+                continue
+            left_luma, left_chroma = model.split_pixel([pixel & 0xFFFFF for pixel in row.pixels])
+            right_luma, right_chroma = model.split_pixel([pixel >> 20 for pixel in row.pixels])
+            base = 16 * np.arange(row.width, dtype=np.int64)
+            for view in (0, 1):
+                weight = model.view_weight(settings.baseline, view)
+                disparity, kind = row.stages.maps[view]
+                left_position = base + (weight * disparity + 32) // 64
+                right_position = base - ((256 - weight) * disparity + 32) // 64
+
+                # Take the samples with and without the limit, and the choice that the limited ones make
+                def samples(limits):
+                    return (model.eye_samples(left_luma, left_chroma, left_position, limits)
+                            + model.eye_samples(right_luma, right_chroma, right_position, limits))
+                limited = samples((model.SAMPLE_LOW, model.SAMPLE_HIGH))
+                raw = samples(unlimited)
+                old = samples(release11)
+
+                def tests(eyes):
+                    return (np.abs(eyes[0] - eyes[2]) > 4 * settings.threshold_luma,
+                            np.abs(eyes[1] - eyes[3]) > 4 * settings.threshold_chroma)
+                luma_differs, chroma_differs = tests(limited)
+                differs = luma_differs | chroma_differs
+                normal = kind == model.KIND_NORMAL
+                blend = normal & ~differs
+                right_only = (kind == model.KIND_HOLE) | (normal & differs & (weight > 128))
+                left_only = ~blend & ~right_only
+                used = (left_only | blend, left_only | blend, right_only | blend, right_only | blend)
+
+                # Count the used samples below and above the range, and the blends that land on a limit
+                entry = counts.setdefault("view %d" % view, dict.fromkeys(
+                    ("pixels", "luma raised", "luma lowered", "chroma raised", "chroma lowered",
+                     "blended pixels", "blended components at 4", "blended components at 1019",
+                     "luma flips", "chroma flips"), 0))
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
+
+                # Count the blends that release 1.1's samples would have sent to the nearer eye, where one
+                # component's test alone turned and the nearer eye's limited pixel is another output
+                old_luma, old_chroma = tests(old)
+                nearer = (0, 1) if weight <= 128 else (2, 3)
+                changed = np.zeros(row.width, dtype=bool)
+                for component in (0, 1):
+                    mixed = ((256 - weight) * limited[component] + weight * limited[component + 2] + 128) >> 8
+                    changed |= mixed != limited[nearer[component]]
+                turned = blend & changed
+                entry["luma flips"] += int((turned & old_luma & ~old_chroma).sum())
+                entry["chroma flips"] += int((turned & old_chroma & ~old_luma).sum())
+
+                # Count the used samples that release 1.1 put at 1 to 3 and 1,020 to 1,022
+                entry = counts.setdefault("view %d samples at %s" % (view, "/".join(map(str, NEAR_LIMITS))), {})
+                for index, (sample, mask) in enumerate(zip(old, used)):
+                    name = "%s %s" % (("left", "right")[index // 2], ("luma", "chroma")[index % 2])
+                    found = entry.setdefault(name, [0] * len(NEAR_LIMITS))
+                    for position, value in enumerate(NEAR_LIMITS):
+                        found[position] += int((mask & (sample == value)).sum())
+    return counts
+
+
 CASE_BUILDERS = {
     "workload": case_workload,
     "frames": case_frames,
@@ -512,19 +802,30 @@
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
+            progress("case %s: %s: %s" % (name, group, ", ".join(
+                "%s %s" % (key, "/".join(map(str, value)) if isinstance(value, list) else value)
+                for key, value in counts.items())))
     return stream
 
 
@@ -532,9 +833,10 @@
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
