diff -ruN a/model/bwf_model.py b/model/bwf_model.py
--- a/model/bwf_model.py
+++ b/model/bwf_model.py
@@ -80,6 +80,14 @@
     return tuple(sat((p0[i] + p1[i] + 1024) >> 11, 16) for i in range(2))
 
 
+def matrix_clips(x0, x1, w0, w1):
+    # True for each of I and Q where sat16 changed the rounded sum
+    p0 = cmul(x0, w0)
+    p1 = cmul(x1, w1)
+    rounded = [(p0[i] + p1[i] + 1024) >> 11 for i in range(2)]
+    return tuple(sat(value, 16) != value for value in rounded)
+
+
 def sample_words(tdata, row):
     x0 = unpack_pair(tdata, 16)
     x1 = unpack_pair(tdata >> 32, 16)
@@ -92,6 +100,37 @@
     return words
 
 
+def sample_clips(tdata, row):
+    # One flag per subcarrier, set when its I part, its Q part or both clipped
+    x0 = unpack_pair(tdata, 16)
+    x1 = unpack_pair(tdata >> 32, 16)
+    weights = unpack_row(row)
+    flags = []
+    for k in range(8):
+        clips = matrix_clips(x0, x1, weights[weight_index(0, k)], weights[weight_index(1, k)])
+        flags.append(int(clips[0] or clips[1]))
+    return flags
+
+
+# Saturation count
+
+SATURATION_LIMIT = 0xFFFF
+
+
+def edge_clips(flags, p):
+    # Clipped samples launched together: subcarrier p on lane 0 and 4 + p on lane 1
+    return flags[p] + flags[4 + p]
+
+
+def saturation_update(count, clips, clear=False):
+    # A clearing write keeps the samples of its own edge
+    if clips < 0 or clips > 2:
+        raise ValueError(f"an edge launches 0 to 2 samples, not {clips}")
+    if clear:
+        return clips
+    return min(SATURATION_LIMIT, count + clips)
+
+
 # Fold
 
 def fold_weight(w, c):
@@ -241,6 +280,49 @@
                          pack_row([(2048 - 1, 0)] * 16))
     check("sample words", words, [pack_pair((300, -300), 16)] * 8, failures)
 
+    print("selftest: matrix clipping")
+    check("clip none", matrix_clips((1000, -2000), (0, 0), (2048 - 1, 0), (0, 0)), (False, False), failures)
+    check("clip I high", matrix_clips((32767, 0), (32767, 0), (2047, 0), (2047, 0)), (True, False), failures)
+    check("clip Q high", matrix_clips((32767, 0), (32767, 0), (0, 2047), (0, 2047)), (False, True), failures)
+    check("clip both", matrix_clips((32767, 0), (32767, 0), (2047, 2047), (2047, 2047)), (True, True), failures)
+    check("clip I low", matrix_clips((-32768, 0), (-32768, 0), (2047, 0), (2047, 0)), (True, False), failures)
+    check("clip Q low", matrix_clips((-32768, 0), (-32768, 0), (0, 2047), (0, 2047)), (False, True), failures)
+    check("exact high word", matrix_word((-32767, 0), (0, 0), (-2048, 0), (0, 0)), (32767, 0), failures)
+    check("exact high no clip", matrix_clips((-32767, 0), (0, 0), (-2048, 0), (0, 0)), (False, False), failures)
+    check("just above high", matrix_clips((-32767, 0), (-1, 0), (-2048, 0), (-2048, 0)), (True, False), failures)
+    check("exact low word", matrix_word((-32768, 0), (-16, 0), (2047, 0), (2047, 0)), (-32768, 0), failures)
+    check("exact low no clip", matrix_clips((-32768, 0), (-16, 0), (2047, 0), (2047, 0)), (False, False), failures)
+    check("just below low", matrix_clips((-32768, 0), (-17, 0), (2047, 0), (2047, 0)), (True, False), failures)
+    check("exact low Q no clip", matrix_clips((0, -32768), (0, -16), (2047, 0), (2047, 0)), (False, False), failures)
+    check("just below low Q", matrix_clips((0, -32768), (0, -17), (2047, 0), (2047, 0)), (False, True), failures)
+    check("most negative square", matrix_clips((-32768, 0), (0, 0), (-2048, 0), (0, 0)), (True, False), failures)
+    row = pack_row([(2047, 0) if n in (0, 4) else (0, 0) for n in range(16)])
+    check("sample clips", sample_clips(pack_pair((32767, 0), 16) | pack_pair((32767, 0), 16) << 32, row),
+          [1, 0, 0, 0, 0, 0, 0, 0], failures)
+    row = pack_row([(0, 2047) if n in (3, 7, 11, 15) else (0, 0) for n in range(16)])
+    check("sample clips Q", sample_clips(pack_pair((-32768, 0), 16) | pack_pair((-32768, 0), 16) << 32, row),
+          [0, 0, 0, 1, 0, 0, 0, 1], failures)
+
+    print("selftest: saturation count")
+    check("edge clips lane pair", edge_clips([1, 0, 0, 0, 1, 0, 0, 0], 0), 2, failures)
+    check("edge clips lane 1", edge_clips([0, 0, 0, 0, 0, 0, 0, 1], 3), 1, failures)
+    check("count step 0", saturation_update(7, 0), 7, failures)
+    check("count step 1", saturation_update(7, 1), 8, failures)
+    check("count step 2", saturation_update(7, 2), 9, failures)
+    check("count to limit", saturation_update(0xFFFD, 2), 0xFFFF, failures)
+    check("count from 0xFFFE by 2", saturation_update(0xFFFE, 2), 0xFFFF, failures)
+    check("count from 0xFFFE by 1", saturation_update(0xFFFE, 1), 0xFFFF, failures)
+    check("count stays at limit", saturation_update(0xFFFF, 2), 0xFFFF, failures)
+    check("count stays at limit by 1", saturation_update(0xFFFF, 1), 0xFFFF, failures)
+    check("clear with none", saturation_update(0x1234, 0, clear=True), 0, failures)
+    check("clear with one", saturation_update(0xFFFF, 1, clear=True), 1, failures)
+    check("clear with two", saturation_update(5, 2, clear=True), 2, failures)
+    try:
+        saturation_update(0, 3)
+        failures.append("count step 3: accepted")
+    except ValueError:
+        pass
+
     print("selftest: fold")
     check("fold unit", fold_weight((1000, -1000), (ONE, 0)), (1000, -1000), failures)
     check("fold half", fold_weight((1001, 3), (8192, 0)), (501, 2), failures)
