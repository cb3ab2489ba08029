--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -47,6 +47,9 @@
 # Slot start delay after which a read or write is clear of the previous slot's commit and node update
 SETTLED = 150
 
+# Marks a listen slot whose report pen_detected_only drops; bits [47:45] of a real report are 0
+DROPPED = 1 << 47
+
 FRAME_WORDS = 64
 MAX_FRAMES = 64
 MAX_PATCHES = 24
@@ -213,7 +216,7 @@
         config.write(address, data)
     buffers = tm.FrameBuffers()
     recalibrate = False
-    result = dict(frames=[], deltas=[], pens=[], retried=0, timeouts=0, raws=[], state=[])
+    result = dict(frames=[], deltas=[], pens=[], dropped=0, retried=0, timeouts=0, raws=[], state=[])
     ops = {}
     for op in case.ops:
         ops.setdefault((op["frame"], op["slot"]), []).append(op)
@@ -279,7 +282,11 @@
                         updated.add(pair)
                 elif kind == tm.KIND_LISTEN:
                     position, peak, glob, detected = frontend.listen_slot(sets, slot_config, config.pen_threshold)
-                    result["pens"].append(tm.pen_report(position, peak, glob, key, detected, frame))
+                    report = tm.pen_report(position, peak, glob, key, detected, frame)
+                    if not tm.report_given(detected, config.pen_detected_only):
+                        report |= DROPPED
+                        result["dropped"] += 1
+                    result["pens"].append(report)
                 slot_index += 1
         complete = len(updated) == tm.PAIRS
         outcome = buffers.frame_end(complete, seed)
@@ -764,6 +771,110 @@
     return case
 
 
+# pen_detected_only (CONTROL[2])
+
+PEN_HIGH = 1000
+PEN_LOW = 80
+
+
+def control(detected_only, run=1):
+    return (detected_only << 2) | run
+
+
+def listen_peak(case, frame, entry, length):
+    """Peak of one listen slot at the base settings, before any threshold."""
+    config = tm.Config(pen_freq=0x8000, mag_shift=6)
+    sets = case.stimulus.slice_sets(frame, L, entry, length)
+    return tm.Frontend(case.channels).listen_slot(sets, config, 0)[1]
+
+
+def case_gate(channels):
+    case = Case("gate", channels, 6)
+    base_config(case)
+    # Listen entries stand apart, since the bench tells a repeated slot from the next one by the AFE outputs
+    case.table([(2, L), (1, B), (2, L), (1, B)])
+    moving_pen(case, [0], level=PEN_HIGH)
+    moving_pen(case, [2], level=PEN_LOW, start=60)
+    # Frames 2 and 3 see the same pen, with the field at 1 and then at 0
+    for entry in (0, 2):
+        case.stimulus.frames[3].pen_level[entry] = case.stimulus.frames[2].pen_level[entry]
+        case.stimulus.frames[3].pen_position[entry] = case.stimulus.frames[2].pen_position[entry]
+    # The field for each frame is written in the last beacon slot of the frame before. The bench clears run in
+    # the last frame, which therefore has no CONTROL write.
+    fields = [0, 1, 1, 0, 1, 1]
+    for frame in range(1, case.frames):
+        if fields[frame] != fields[frame - 1]:
+            case.op(frame - 1, 3, 20, OP_WRITE, CONTROL, control(fields[frame]))
+        case.op(frame - 1, 3, 20, OP_READ, CONTROL, control(fields[frame]), mask=0x5)
+    # A peak equal to PEN_THRESHOLD is not detected, one above it is
+    case.op(3, 3, 20, OP_WRITE, PEN_THRESHOLD, listen_peak(case, 4, 0, 2))
+    case.op(4, 3, 20, OP_WRITE, PEN_THRESHOLD, listen_peak(case, 5, 0, 2) - 1)
+    return case
+
+
+def case_switch(channels):
+    case = Case("switch", channels, 6)
+    base_config(case)
+    case.table([(2, L), (1, B), (2, L), (1, B)])
+    moving_pen(case, [0, 2], level=PEN_LOW, speed=17)
+    case.stimulus.frames[3].pen_level[2] = PEN_HIGH
+    # Slots: listen 0, beacon 1, listen 2, beacon 3. The field changes in the beacon slots between listens, and
+    # not in the last frame, in which the bench clears run.
+    for frame, slot, detected_only in ((0, 1, 1), (1, 1, 0), (1, 3, 1), (2, 1, 1), (3, 3, 0), (4, 1, 1)):
+        case.op(frame, slot, 20, OP_WRITE, CONTROL, control(detected_only))
+        case.op(frame, slot, 90, OP_READ, CONTROL, control(detected_only), mask=0x5)
+    return case
+
+
+# The bench writes CONTROL during the reports of two listen slots in each frame, at one delay of its sweep
+RACE_STEPS = 40
+
+
+def case_race(channels):
+    case = Case("race", channels, RACE_STEPS + 2)
+    base_config(case)
+    case.table([(1, L), (1, B)] * 4)
+    moving_pen(case, [0, 2, 4, 6], level=PEN_LOW, speed=29)
+    return case
+
+
+def case_filtered(channels, detected_only=1):
+    """The faults case with pens above and below the threshold; the same frames and counters at either field value."""
+    case = case_faults(channels)
+    case.name = "filtered" if detected_only else "unfiltered"
+    if detected_only:
+        case.write(CONTROL, control(1, run=0))
+    for frame, record in enumerate(case.stimulus.frames):
+        record.pen_level[1] = PEN_HIGH if frame % 2 else PEN_LOW
+        record.pen_level[5] = PEN_LOW if frame % 2 else PEN_HIGH
+    return case
+
+
+def case_unfiltered(channels):
+    return case_filtered(channels, detected_only=0)
+
+
+def check_gate(case, result):
+    reports = {(report >> 48, (report >> 40) & 0xF): report for report in result["pens"]}
+    frame_bits = ~(0xFFFF << 48)
+    if reports[(2, 0)] & frame_bits != reports[(3, 0)] & frame_bits or reports[(2, 0)] & DROPPED:
+        raise ValueError("gate: the pen of frames 2 and 3 gives different reports")
+    if not reports[(4, 0)] & DROPPED or reports[(5, 0)] & DROPPED or not reports[(5, 2)] & DROPPED:
+        raise ValueError("gate: a peak at PEN_THRESHOLD must be dropped and one above it kept")
+    check_drops(case, result)
+
+
+def check_drops(case, result):
+    given = [report for report in result["pens"] if not report & DROPPED]
+    if not result["dropped"] or not any(report >> 44 & 1 for report in given) or not any(not report >> 44 & 1 for report in given):
+        raise ValueError(f"{case.name}: {result['dropped']} reports dropped, and reports given need both values of detected")
+
+
+def check_filtered(case, result):
+    if not result["dropped"] or any(not report >> 44 & 1 for report in result["pens"] if not report & DROPPED):
+        raise ValueError(f"filtered: {result['dropped']} dropped, and every report given must be detected")
+
+
 def check_still(case, result):
     """Every node keeps its seed word, so results do not depend on which frames completed."""
     first = result["state"][0]
@@ -914,9 +1025,10 @@
     print(f"gen_cases: C = {channels}")
     total = write_common_tables()
     checks = {"still": check_still, "xtalk": check_xtalk, "decay": check_decay, "settle": check_settle,
-              "tables": check_tables, "limits": check_limits, "timing": check_timing}
+              "tables": check_tables, "limits": check_limits, "timing": check_timing, "gate": check_gate,
+              "switch": check_drops, "filtered": check_filtered}
     for build in (case_workload, case_still, case_faults, case_xtalk, case_decay, case_settle, case_order, case_tables,
-                  case_writes, case_limits, case_timing):
+                  case_writes, case_limits, case_timing, case_gate, case_switch, case_race, case_filtered, case_unfiltered):
         case = build(channels)
         result = simulate(case)
         if case.name in checks:
@@ -924,8 +1036,9 @@
         outcomes = "".join(info["outcome"][0] for info in result["frames"])
         size = write_case(case, result)
         total += size
-        print(f"  {case.name:9s} frames {case.frames:2d} ({outcomes})  deltas {len(result['deltas']):5d}  "
-              f"pen reports {len(result['pens']):3d}  retried {result['retried']}  {size / 1024:.1f} kB")
+        reports = len(result["pens"]) - result["dropped"]
+        print(f"  {case.name:10s} frames {case.frames:2d} ({outcomes})  deltas {len(result['deltas']):5d}  "
+              f"pen reports {reports:3d} ({result['dropped']} dropped)  retried {result['retried']}  {size / 1024:.1f} kB")
     print(f"gen_cases: {total / 1024:.1f} kB in {OUT}")
 
 
--- a/model/tfe_model.py
+++ b/model/tfe_model.py
@@ -72,6 +72,7 @@
         self.touch_threshold = 0xFFFF
         self.lms_threshold = 0xFFFF
         self.pen_threshold = 0
+        self.pen_detected_only = 0
         for name, value in fields.items():
             if not hasattr(self, name):
                 raise KeyError(name)
@@ -82,7 +83,9 @@
 
     def write(self, address, data):
         """Apply a register write; returns False for addresses that are not configuration."""
-        if address == 0x0009:
+        if address == 0x0001:
+            self.pen_detected_only = (data >> 2) & 1
+        elif address == 0x0009:
             self.pen_threshold = data & 0xFFFF
         elif address == 0x0010:
             self.touch_freq = data & 0xFFFF
@@ -229,6 +232,11 @@
     return position, peak, glob, peak > threshold
 
 
+def report_given(detected, detected_only):
+    """A listen slot gives a report unless only detections are wanted and the peak is not above the threshold."""
+    return detected or not detected_only
+
+
 def pen_report(position, peak, channel, entry, detected, frame):
     return ((frame & 0xFFFF) << 48) | (int(detected) << 44) | ((entry & 0xF) << 40) \
         | ((channel & 0xFF) << 32) | ((peak & 0xFFFF) << 16) | (position & 0xFFFF)
@@ -638,6 +646,29 @@
     return failures
 
 
+def case_detected_only(channels):
+    """CONTROL[2] resets to 0, follows writes, and drops exactly the reports that are not detected."""
+    failures = []
+    config = Config()
+    if config.pen_detected_only != 0:
+        failures.append(f"reset value {config.pen_detected_only}")
+    for data, wanted in ((0x4, 1), (0x3, 0), (0x7, 1), (0xFFFFFFFB, 0), (0x5, 1), (0x0, 0)):
+        config.write(0x0001, data)
+        if config.pen_detected_only != wanted:
+            failures.append(f"CONTROL write {data:#x} gives {config.pen_detected_only}")
+    rng = random.Random(channels)
+    for trial in range(200):
+        pen = [[rng.randint(0, 3000) for _ in range(channels)] for _ in range(SLICES)]
+        peaks = [peak_search(values) for values in pen]
+        threshold = rng.choice([0, 1500, 2999, 3000, max(max(values) for values in pen)])
+        position, peak, glob, detected = centroid(peaks, channels, threshold)
+        if not report_given(detected, 0):
+            failures.append(f"trial {trial}: report dropped with the field at 0")
+        if report_given(detected, 1) != (peak > threshold):
+            failures.append(f"trial {trial}: peak {peak}, threshold {threshold}, report given {report_given(detected, 1)}")
+    return failures
+
+
 def case_drop_rules(channels):
     """frame_ready held low: the first complete frame waits, later ones are dropped, incomplete ones are bad."""
     buffers = FrameBuffers()
@@ -669,6 +700,7 @@
     ("constant pen crosstalk learnt by sign-LMS", case_crosstalk),
     ("pen centroid across slices", case_centroid),
     ("frame completeness and drop rules", case_drop_rules),
+    ("pen reports with pen_detected_only", case_detected_only),
 ]
 
 
