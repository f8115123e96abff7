Reference model of metal revision 1: bit 17 of each finished-row and results header, the ID with the metal revision, and the STATUS of a tone dropped at the merge check.
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py	2026-12-21 05:56:55.999719169 +0000
+++ b/model/check_model.py	2026-12-21 06:13:25.774557526 +0000
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
-# Self-checks of the reference model: table accuracy, directed rotations and the floating-point bounds
+# Self-checks of the reference model: table accuracy, directed rotations, the floating-point bounds and the
+# saturation flags of metal revision 1
 
 import math
 import random
@@ -73,7 +74,7 @@
     result = model.run_tone([[(0, 0)] * 64] * 16, True, True, [[(0, 0)] * 64] * 16,
                             sequence=8, tone=8, peer_sequence=9, peer_tone=8)
     check(result.dropped == "drop_local" and result.finished is None, "mismatch drops the tone")
-    check(result.status == model.STATUS_TONE_MISMATCH, "mismatch status")
+    check(result.status == model.STATUS_TONE_MISMATCH | model.STATUS_ZERO, "mismatch status after a local step of zeros")
 
     # update restart with the peer block of tone 2 lost
     start = 0xFFFE
@@ -118,6 +119,7 @@
     for case in make_cases.build_cases():
         for merge_enable in (False, True):
             result = model.run_tone(case["channel"], merge_enable, True, case["peer"], case["vectors"])
+            flags_agree(result, case["channel"], case["vectors"], f"{case['name']} merge {merge_enable}")
             inputs = [case["channel"], case["peer"]] if merge_enable else [case["channel"]]
             outputs = [result.finished, result.residual] if merge_enable else [result.finished]
             if result.events.saturation:
@@ -135,12 +137,152 @@
           f"worst QR error {worst_qr:.2e} (bound {model.QR_BOUND:.0e})")
 
 
+# saturation flags
+
+def unit_rows(diagonal=4096):
+    rows = [[(0, 0)] * model.COLUMNS for _ in range(model.ROWS)]
+    for r in range(model.ROWS):
+        rows[r][r] = (diagonal, 0)
+    return rows
+
+
+def zero_rows():
+    return [[(0, 0)] * model.COLUMNS for _ in range(model.ROWS)]
+
+
+def flag_vector(b=(410, 0), known=(205, 0), b_last=None, clamp_at=None):
+    entries_b = [b] * model.ROWS
+    if b_last is not None:
+        entries_b[model.ROWS - 1] = b_last
+    entries_known = [known] * (model.COLUMNS - model.ROWS)
+    if clamp_at is not None:
+        entries_known[clamp_at] = (-32768, 0)
+    return model.vector_words(entries_b, entries_known)
+
+
+def header_flags(block):
+    return model.parse_header(block[0])[3]
+
+
+def flag_inputs():
+    """Tones that each saturate in one unit only. A zero peer block skips every rotation of the merge."""
+    clamp = unit_rows()
+    clamp[3][40] = (-32768, 0)
+
+    # |x| of 42,426 saturates the pivot magnitude at the column start, and no rotation follows.
+    generation = unit_rows()
+    generation[0][0] = (30000, 30000)
+
+    # Rows 0 and 1 meet at 45 degrees and their column 1 entries add to 35,355 in the pivot row.
+    rotation = unit_rows()
+    rotation[0][1] = (30000, 0)
+    rotation[1][0] = (4096, 0)
+    rotation[1][1] = (20000, 0)
+
+    # conj(p) of a pivot at 45 degrees turns (30000, 30000) into a real part of 42,422.
+    phase = unit_rows()
+    phase[0][0] = (20000, 20000)
+    phase[0][1] = (30000, 30000)
+
+    return [
+        ("input clamp", clamp, {"load": "clamp"}, {"load": "clamp"}),
+        ("generation cell", generation, {"local": "generation"}, {"local": "generation", "merge": "generation"}),
+        ("rotation cell", rotation, {"local": "rotation"}, {"local": "rotation"}),
+        ("phase multiplier", phase, {"finish": "phase"}, {"merge": "phase"}),
+        ("clean", unit_rows(), {}, {}),
+    ]
+
+
+def check_flag_sources():
+    # A clamped x_20 meets only zeros. A diagonal of 0.1 in row 15 makes x_15 = 4000 / 0.1 LSB saturate.
+    clean_vectors = [flag_vector(), flag_vector(clamp_at=4)], [set(), {"clamp"}]
+    small = unit_rows()
+    small[15][15] = (409, 0)
+    solve_vectors = [flag_vector(b_last=(4000, 0)), flag_vector()], [{"solve"}, set()]
+
+    tones = [entry + clean_vectors for entry in flag_inputs()] + [("solve", small, {}, {}) + solve_vectors]
+    for name, channel, sources_off, sources_on, vectors, expected_vectors in tones:
+        for merge_enable, expected in ((False, sources_off), (True, sources_on)):
+            result = model.run_tone(channel, merge_enable, True, zero_rows(), vectors, sequence=0x0200, tone=2)
+            where = f"{name}, merge {merge_enable}"
+            check(result.events.sources == set(expected.items()),
+                  f"{where}: sources {sorted(result.events.sources)}, expected {sorted(expected.items())}")
+            blocks = model.output_blocks(result, 2, 0x0200)
+            flags = [header_flags(block) for block in blocks]
+            expected_flags = [model.FLAG_SATURATED if expected else 0]
+            expected_flags += [model.FLAG_SATURATED if units else 0 for units in expected_vectors]
+            check(flags == expected_flags, f"{where}: header flags {flags}, expected {expected_flags}")
+            check(result.result_sources == expected_vectors, f"{where}: vector sources {result.result_sources}")
+
+
+def check_flag_sequences():
+    phase = flag_inputs()[3][1]
+    first = model.run_tone(phase, False, True, vectors=[flag_vector()])
+    second = model.run_tone(unit_rows(), False, True, vectors=[flag_vector()])
+    flags = [header_flags(block) for result in (first, second) for block in model.output_blocks(result, 1, 1)]
+    check(flags == [model.FLAG_SATURATED, 0, 0, 0], f"saturating tone, then a clean one: flags {flags}")
+
+    small = unit_rows()
+    small[15][15] = (409, 0)
+    result = model.run_tone(small, False, True, vectors=[flag_vector(b_last=(4000, 0)), flag_vector()])
+    flags = [header_flags(block) for block in model.output_blocks(result, 1, 1)]
+    check(flags == [0, model.FLAG_SATURATED, 0], f"saturating solve, then a clean one: flags {flags}")
+
+    # example of the interface document: a rotation cell saturates in tone 5's merge, tone 6 is clean
+    # and its second vector has a clamped field
+    channel = unit_rows()
+    channel[0][20] = (20000, 0)
+    peer = unit_rows()
+    peer[0][20] = (30000, 0)
+    tone_5 = model.run_tone(channel, True, True, peer, [flag_vector(), flag_vector()], sequence=0x0105, tone=5)
+    tone_6 = model.run_tone(unit_rows(), True, True, unit_rows(), [flag_vector(), flag_vector(clamp_at=4)],
+                            sequence=0x0106, tone=6)
+    headers = [block[0] for block in model.output_blocks(tone_5, 5, 0x0105) + model.output_blocks(tone_6, 6, 0x0106)]
+    documented = [0x8000_0105_0302_0005, 0x8000_0105_0400_0005, 0x8000_0105_0400_0005,
+                  0x8000_0106_0300_0006, 0x8000_0106_0400_0006, 0x8000_0106_0402_0006]
+    check(headers == documented, "interface example: " + " ".join(f"{word:016x}" for word in headers))
+    check(model.error_result_block(6)[0] == 0x8000_0000_0401_0006, "error result flags")
+
+    # a saturated tone dropped at the merge check shows in STATUS alone
+    clamp = flag_inputs()[0][1]
+    dropped = model.run_tone(clamp, True, True, zero_rows(), [flag_vector()], sequence=8, tone=8,
+                             peer_sequence=9, peer_tone=8)
+    check(dropped.finished is None and not dropped.saturated, "dropped tone has no finished rows or flag")
+    check(dropped.status == model.STATUS_TONE_MISMATCH | model.STATUS_SATURATION,
+          f"dropped tone status {dropped.status:#x}")
+
+    check(model.id_register(1) == 0x5152_D011, f"ID {model.id_register(1):08x}")
+    check(model.id_register(1, revision=0) == 0x5152_D001, "ID of the base")
+    check(model.id_register(3) == 0x5152_D013, "ID with three rotation cells")
+
+
+def flags_agree(result, channel, vectors, where):
+    """Each event sets STATUS bit 0 and exactly one header's bit 17."""
+    tone_units = {unit for _, unit in result.events.sources}
+    check(result.saturated == bool(tone_units), f"{where}: tone flag against its sources")
+    check(tone_units <= {"clamp", "generation", "rotation", "phase"}, f"{where}: tone sources {tone_units}")
+    clamped = any(-32768 in entry for row in channel for entry in row)
+    check(result.saturated or not clamped, f"{where}: clamped input field without the flag")
+    for number, (vector, units) in enumerate(zip(vectors, result.result_sources)):
+        vector_clamped = any(-32768 in entry for entry in model.words_to_entries(vector))
+        check(bool(units) or not vector_clamped, f"{where}: vector {number} clamped without the flag")
+    flagged = result.saturated or any(result.result_sources)
+    check(flagged == bool(result.status & model.STATUS_SATURATION), f"{where}: flags against STATUS bit 0")
+
+
+def expected_flags(case, merge_enable):
+    """Flags of a case's finished-row header and of each results header."""
+    result = model.run_tone(case["channel"], merge_enable, True, case["peer"], case["vectors"])
+    return model.saturation_flags(result.saturated), [model.saturation_flags(units) for units in result.result_sources]
+
+
 def read_hex(path):
     return [int(line, 16) for line in path.read_text().split()]
 
 
 def check_case_files():
     index = read_hex(make_cases.CASES / "index.hex")
+    cases = make_cases.build_cases()
     lengths = {"channel": 513, "peer": 513, "a_channel": 513, "finished": 465, "forward": 513}
     kinds = {"channel": model.KIND_CHANNEL, "peer": model.KIND_LINK, "a_channel": model.KIND_CHANNEL,
              "finished": model.KIND_FINISHED, "forward": model.KIND_LINK}
@@ -148,8 +290,11 @@
         folder = make_cases.CASES / f"case_{number:02d}"
         tone = (index[number + 1] >> 32) & 0xFFFF
         sequence = make_cases.SEQUENCE_BASE + number
+        flags = {setting: expected_flags(cases[number], merge_enable)
+                 for setting, merge_enable in (("off", False), ("on", True))}
         for path in sorted(folder.glob("*.hex")):
             words = read_hex(path)
+            setting = path.stem.split("_", 1)[0]
             name = path.stem.split("_", 1)[1] if path.stem.startswith(("on_", "off_")) else path.stem
             if name in lengths:
                 blocks = [words]
@@ -158,9 +303,15 @@
                 size = 33 if name == "vectors" else 9
                 check(len(words) % size == 0, f"{path}: {len(words)} words")
                 blocks = [words[i:i + size] for i in range(0, len(words), size)]
-            for block in blocks:
+            for number_in_file, block in enumerate(blocks):
                 kind = kinds.get(name, model.KIND_VECTOR if name == "vectors" else model.KIND_RESULTS)
-                check(model.parse_header(block[0]) == (kind, sequence, tone, 0), f"{path}: header {block[0]:016x}")
+                block_flags = 0
+                if name == "finished":
+                    block_flags = flags[setting][0]
+                elif name == "results":
+                    block_flags = flags[setting][1][number_in_file]
+                check(model.parse_header(block[0]) == (kind, sequence, tone, block_flags),
+                      f"{path}: header {block[0]:016x}")
                 sent = name in ("finished", "forward", "results", "peer")
                 entries = block[1:model.FINISHED_ROW_WORDS + 1] if name == "finished" else block[1:]
                 for word in entries:
@@ -192,6 +343,8 @@
     check_packing()
     check_rom()
     check_cases()
+    check_flag_sources()
+    check_flag_sequences()
     check_case_files()
     check_header_pattern()
     for message in failures:
diff -ruN a/model/qrd_model.py b/model/qrd_model.py
--- a/model/qrd_model.py	2026-12-21 05:56:56.000008060 +0000
+++ b/model/qrd_model.py	2026-12-21 06:13:09.754171681 +0000
@@ -21,6 +21,7 @@
 KIND_RESULTS = 0x04
 KIND_LINK = 0x05
 FLAG_ERROR = 0x01
+FLAG_SATURATED = 0x02
 
 STATUS_SATURATION = 1 << 0
 STATUS_TONE_MISMATCH = 1 << 1
@@ -29,6 +30,14 @@
 STATUS_VECTOR_DROPPED = 1 << 4
 STATUS_ZERO = 1 << 5
 
+# ID register: bits 7:4 give the metal revision, which says whether header bit 17 is meaningful
+ID_BASE = 0x5152_D000
+METAL_REVISION = 1
+
+
+def id_register(rotation_cells=1, revision=METAL_REVISION):
+    return ID_BASE | (revision << 4) | rotation_cells
+
 
 # words and blocks
 
@@ -112,13 +121,22 @@
 # local triangularization and merge
 
 class Events:
+    """Events of one tone. sources holds (step, unit) for every saturation, step being load, local, merge or finish."""
+
     def __init__(self):
         self.saturation = False
+        self.sources = set()
+        self.step = "load"
         self.zero = False
         self.rotations = 0
         self.skipped = 0
         self.pairs = 0
 
+    def saturate(self, unit, saturated):
+        if saturated:
+            self.saturation = True
+            self.sources.add((self.step, unit))
+
     def status(self):
         return (STATUS_SATURATION if self.saturation else 0) | (STATUS_ZERO if self.zero else 0)
 
@@ -126,7 +144,7 @@
 def _column_start(pivot_row, column, events):
     p, m, zero, saturated = arith.pivot_phase(pivot_row[column])
     events.zero = events.zero or zero
-    events.saturation = events.saturation or saturated
+    events.saturate("generation", saturated)
     return p, m
 
 
@@ -136,8 +154,8 @@
         events.skipped += 1
         return m
     c, s, m, saturated = arith.rotation_coefficients(m, y, p)
-    events.saturation = events.saturation or saturated
-    events.saturation = arith.rotate_rows(c, s, pivot_row, row, column) or events.saturation
+    events.saturate("generation", saturated)
+    events.saturate("rotation", arith.rotate_rows(c, s, pivot_row, row, column))
     events.rotations += 1
     events.pairs += COLUMNS - column
     return m
@@ -175,7 +193,7 @@
     recips = []
     for i in range(ROWS):
         row, saturated = arith.finish_row(phases[i], magnitudes[i], rows[i], i)
-        events.saturation = events.saturation or saturated
+        events.saturate("phase", saturated)
         finished.append(row)
         recip = arith.reciprocal(magnitudes[i])
         events.zero = events.zero or recip[2]
@@ -236,11 +254,18 @@
     return entries_to_words(list(b) + list(known))
 
 
-def solve(finished, recips, vector):
-    """Results of one host vector (32 payload words). Returns (x_0..x_15, saturated)."""
+def solve_sources(finished, recips, vector):
+    """Results of one host vector (32 payload words). Returns (x_0..x_15, set of clamp and solve)."""
     (entries,), clamped = clamp_input([words_to_entries(vector)])
     x, saturated = arith.back_substitute(finished, recips, entries[:ROWS], entries[ROWS:])
-    return x, saturated or clamped
+    sources = {unit for unit, flag in (("clamp", clamped), ("solve", saturated)) if flag}
+    return x, sources
+
+
+def solve(finished, recips, vector):
+    """Results of one host vector (32 payload words). Returns (x_0..x_15, saturated)."""
+    x, sources = solve_sources(finished, recips, vector)
+    return x, bool(sources)
 
 
 # engine behaviour for one tone
@@ -280,6 +305,8 @@
         self.recips = None
         self.forwarded = None
         self.results = []
+        self.saturated = False
+        self.result_sources = []
         self.status = 0
         self.events = None
         self.residual = None
@@ -301,44 +328,72 @@
         if outcome != "merge":
             result.dropped = outcome
             result.status = STATUS_TONE_MISMATCH
+            # A local tone is dropped after its local step, whose events reach STATUS but no header.
+            if outcome != "drop_peer":
+                events = Events()
+                rows, clamped = clamp_input(channel_rows)
+                events.saturate("clamp", clamped)
+                events.step = "local"
+                triangularize(rows, events)
+                result.events = events
+                result.status |= events.status()
             return result
 
     events = Events()
-    rows, saturated = clamp_input(channel_rows)
-    events.saturation = saturated
+    rows, clamped = clamp_input(channel_rows)
+    events.saturate("clamp", clamped)
 
+    events.step = "local"
     phases, magnitudes = triangularize(rows, events)
     result.local_rows = copy_rows(rows)
     result.local_events = (events.rotations, events.skipped, events.pairs)
 
     if merge_enable:
+        events.step = "merge"
         peer = copy_rows(peer_rows)
         phases, magnitudes = merge(rows, peer, events)
         result.residual = peer
         forwarded = peer
     else:
+        events.step = "finish"
         forwarded = copy_rows(rows)
 
+    # With the merge on, rows are finished on their way out of the merge step.
     result.finished, result.recips = finish(rows, phases, magnitudes, events)
+    result.saturated = events.saturation
     if forward_enable:
         result.forwarded = forwarded
 
     for vector in vectors:
-        x, saturated = solve(result.finished, result.recips, vector)
-        events.saturation = events.saturation or saturated
+        x, sources = solve_sources(result.finished, result.recips, vector)
+        events.saturation = events.saturation or bool(sources)
         result.results.append(x)
+        result.result_sources.append(sources)
 
     result.events = events
     result.status = events.status()
     return result
 
 
+def saturation_flags(saturated):
+    return FLAG_SATURATED if saturated else 0
+
+
 def finished_stream_block(result, tone, sequence):
-    return [header(KIND_FINISHED, tone, sequence)] + finished_block_words(result.finished, result.recips)
+    flags = saturation_flags(result.saturated)
+    return [header(KIND_FINISHED, tone, sequence, flags)] + finished_block_words(result.finished, result.recips)
+
+
+def results_stream_block(x, tone, sequence, saturated=False):
+    return [header(KIND_RESULTS, tone, sequence, saturation_flags(saturated))] + entries_to_words(x)
 
 
-def results_stream_block(x, tone, sequence):
-    return [header(KIND_RESULTS, tone, sequence)] + entries_to_words(x)
+def output_blocks(result, tone, sequence):
+    """A tone's blocks on m_axis in their order: finished rows, then one results block for each vector."""
+    blocks = [finished_stream_block(result, tone, sequence)]
+    for x, sources in zip(result.results, result.result_sources):
+        blocks.append(results_stream_block(x, tone, sequence, bool(sources)))
+    return blocks
 
 
 def error_result_block(tone):
