Test vectors of metal revision 1: header bit 17 from the patched model, the ID in tests/cases/id.hex, and
cases 15 to 21, each saturating in one place.
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-21 08:57:19.803752570 +0000
+++ b/model/make_cases.py	2026-12-21 08:57:19.806276384 +0000
@@ -142,9 +142,158 @@
 
     add("header_pattern", "payload words equal to header words, -32768 in several fields",
         header_pattern_block(block_from_matrix(crosstalk(rng)), len(cases)), block_from_matrix(crosstalk(rng)))
+
+    for case in flag_cases():
+        check_sources(case)
+        cases.append(case)
     return cases
 
 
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
+# b of 0.1 and x_16 to x_63 of 0.05. Column 30 is zero in every flag case, so a clamped x_30 meets only zeros.
+CLAMP_COLUMN = 30
+
+
+def flag_vector(b_last=None, clamp=False, clamp_first=False):
+    b = [(410, 0)] * model.ROWS
+    if b_last is not None:
+        b[model.ROWS - 1] = b_last
+    if clamp_first:
+        b[0] = (-32768, 0)
+    known = [(205, 0)] * (model.COLUMNS - model.ROWS)
+    if clamp:
+        known[CLAMP_COLUMN - model.ROWS] = (-32768, 0)
+    return model.vector_words(b, known)
+
+
+def flag_cases():
+    """Cases 15 to 22, each saturating in one unit, so that a header flag can be traced to its source.
+
+    =====  ==================  ==========================================  ===============================
+    case   name                tone saturates in (merge off, merge on)     host vectors
+    =====  ==================  ==========================================  ===============================
+    15     input_clamp         stream receiver, both                       clean, then its own clamp
+    16     pivot_magnitude     generation cell: local step, then also      clean, clean
+                               at the merge's column starts
+    17     rotation_cell       rotation cell in the local step, both       clean, clean
+    18     phase_multiplier    phase multiplier: finishing pass, merge     clean, clean
+    19     merge_rotation      nothing, rotation cell in the merge         clean, then its own clamp
+    20     merge_generation    nothing, generation cell in the merge       clean, clean
+    21     solve_saturation    nothing                                     x_15 saturates, then clean
+    22     vector_word0_clamp  nothing                                     its own clamp in payload word 0,
+                                                                           then clean
+    =====  ==================  ==========================================  ===============================
+
+    Each case's sources are given as (step, unit) pairs and checked against the model before it is written. None of
+    them has an a_channel.hex. Cases 19 and 20 bring peer blocks of their own. The others have a zero peer block, so
+    their merge skips every rotation and only starts each column again. The phase multiplier acts only on finished
+    rows, and the finishing pass forms only reciprocals, which never saturate. So no input can raise a phase
+    multiplier event in the local step, or a generation or rotation cell event in the finishing pass, and no case
+    tries.
+    """
+    clean = [flag_vector(), flag_vector()]
+    own_clamp = [flag_vector(), flag_vector(clamp=True)]
+    cases = []
+
+    def add(name, description, channel, peer, vectors, off, on, vector_sources):
+        cases.append({
+            "name": name,
+            "description": description,
+            "channel": channel,
+            "a_channel": None,
+            "peer": peer,
+            "vectors": vectors,
+            "sources": {False: set(off), True: set(on)},
+            "vector_sources": vector_sources,
+        })
+
+    channel = unit_rows()
+    channel[3][40] = (-32768, 0)
+    add("input_clamp", "one input field of -32768 and nothing else saturating, a vector with its own",
+        channel, zero_rows(), own_clamp, [("load", "clamp")], [("load", "clamp")], [set(), {"clamp"}])
+
+    # A pivot of magnitude 42,426 saturates m at column 0. In column 2 a pivot of 28,284 meets y = 25,000, and the
+    # next m of 37,749 saturates while the rotated pivot entry stays at (26,693, 26,693). The merge starts both
+    # columns again from those entries and saturates m once more.
+    channel = unit_rows()
+    channel[0][0] = (30000, 30000)
+    channel[2][2] = (20000, 20000)
+    channel[3][2] = (25000, 0)
+    add("pivot_magnitude", "pivot magnitude saturated at a column start and after a rotation",
+        channel, zero_rows(), clean, [("local", "generation")],
+        [("local", "generation"), ("merge", "generation")], [set(), set()])
+
+    # Rows 0 and 1 meet at 45 degrees and their column 1 entries add to 35,355 in the pivot row.
+    channel = unit_rows()
+    channel[0][1] = (30000, 0)
+    channel[1][0] = (4096, 0)
+    channel[1][1] = (20000, 0)
+    add("rotation_cell", "rotation cell saturated in the local step",
+        channel, zero_rows(), clean, [("local", "rotation")], [("local", "rotation")], [set(), set()])
+
+    # conj(p) of a pivot at 45 degrees turns (30000, 30000) into a real part of 42,422. With the merge on, rows
+    # are finished on their way out of the merge.
+    channel = unit_rows()
+    channel[0][0] = (20000, 20000)
+    channel[0][1] = (30000, 30000)
+    add("phase_multiplier", "phase multiplier saturated on a finished row",
+        channel, zero_rows(), clean, [("finish", "phase")], [("merge", "phase")], [set(), set()])
+
+    # Local row 0 and peer row 0 meet at 45 degrees in the merge, and their column 20 entries add to 35,355.
+    channel = unit_rows()
+    channel[0][20] = (20000, 0)
+    peer = unit_rows()
+    peer[0][20] = (30000, 0)
+    add("merge_rotation", "clean local step, rotation cell saturated in the merge, a vector with its own clamp",
+        channel, peer, own_clamp, [], [("merge", "rotation")], [set(), {"clamp"}])
+
+    # A pivot of 28,284 meets peer row 0's 20,000 at column 0 of the merge. The next m of 34,641 saturates, and
+    # the rotated pivot entry stays at (24,495, 24,495).
+    channel = unit_rows()
+    channel[0][0] = (20000, 20000)
+    peer = zero_rows()
+    peer[0][0] = (20000, 0)
+    add("merge_generation", "clean local step, pivot magnitude saturated in the merge",
+        channel, peer, clean, [], [("merge", "generation")], [set(), set()])
+
+    # A diagonal of 0.1 in row 15 turns b_15 of 0.98 into x_15 of 9.8, over the range.
+    channel = unit_rows()
+    channel[15][15] = (409, 0)
+    add("solve_saturation", "clean tone, a vector whose solve saturates, then a clean vector",
+        channel, zero_rows(), [flag_vector(b_last=(4000, 0)), flag_vector()], [], [], [{"solve"}, set()])
+
+    # b_0 is the I0 field of payload word 0, so its clamp comes with the vector's first data word. Over a unit diagonal
+    # the clamped b_0 of -32767 gives x_0 of -32766, inside the range, so the clamp is the vector's only event.
+    add("vector_word0_clamp", "clean tone, a vector with -32768 in its first payload word, then a clean vector",
+        unit_rows(), zero_rows(), [flag_vector(clamp_first=True), flag_vector()], [], [], [{"clamp"}, set()])
+    return cases
+
+
+def check_sources(case):
+    """Refuses a flag case whose model events are not the ones that it is meant to exercise."""
+    for merge_enable in (False, True):
+        result = model.run_tone(case["channel"], merge_enable, True, case["peer"], case["vectors"])
+        setting = "on" if merge_enable else "off"
+        if result.events.sources != case["sources"][merge_enable]:
+            sys.exit(f"case {case['name']}, merge {setting}: model sources {sorted(result.events.sources)}, "
+                     f"expected {sorted(case['sources'][merge_enable])}")
+        if result.result_sources != case["vector_sources"]:
+            sys.exit(f"case {case['name']}, merge {setting}: vector sources {result.result_sources}, "
+                     f"expected {case['vector_sources']}")
+
+
 def header_pattern_block(rows, number):
     """Channel rows with some payload words that read exactly as header words."""
     tone = number
@@ -171,12 +320,10 @@
 
 def expected(case, merge_enable, tone, sequence):
     result = model.run_tone(case["channel"], merge_enable, True, case["peer"], case["vectors"])
-    finished = model.finished_stream_block(result, tone, sequence)
+    blocks = model.output_blocks(result, tone, sequence)
     forward = model.link_block(result.forwarded, tone, sequence)
-    results = []
-    for x in result.results:
-        results.extend(model.results_stream_block(x, tone, sequence))
-    return result, finished, forward, results
+    results = [word for block in blocks[1:] for word in block]
+    return result, blocks[0], forward, results
 
 
 def float_check(case, result, merge_enable):
@@ -243,6 +390,8 @@
         })
 
     write_hex(CASES / "index.hex", index)
+    # The ID of one rotation cell. The testbench takes every digit but the lowest, which is the cell count.
+    write_hex(CASES / "id.hex", [model.id_register(1)])
     write_manifest(manifest)
     for entry in manifest:
         off_gram, off_qr = entry["checks"]["off"]
