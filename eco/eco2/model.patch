diff -ruN a/model/mve_model.py b/model/mve_model.py
--- a/model/mve_model.py
+++ b/model/mve_model.py
@@ -1,6 +1,7 @@
 from mve_numerics import (
     bf16_to_fp32,
     fp32_add,
+    fp32_add_overflows,
     fp32_mul_bf16,
     int16_saturating_add,
     int16_to_fp32,
@@ -18,7 +19,7 @@
 CODEBOOK_BEATS = 512
 MAX_LENGTH = 4096
 COUNTER_LIMIT = 0xFFFF
-REVISION = 1
+REVISION = 2
 
 TOKENS = {BF16: 2, INT8: 4}
 WORDS_PER_CHANNEL = {BF16: 1, INT8: 2}
@@ -87,9 +88,10 @@
 
     # STAGE ONE
 
-    # Each beat leaves one mask of clipped lanes for every tile, lane l of
-    # tile t at bit l. A tile's SAT_COUNT is cleared before the events of the
-    # beats in clears, numbered over the whole stream, are added.
+    # Each beat leaves one mask for every tile of the lanes that clipped an
+    # INT8 sum or overflowed a BF16 sum, lane l of tile t at bit l. A tile's
+    # SAT_COUNT is cleared before the events of the beats in clears,
+    # numbered over the whole stream, are added.
     def accumulate(self, mode, length, beats, clears=None):
         if mode not in TOKENS:
             raise ValueError(f"block {self.blocks} has mode {mode}")
@@ -108,11 +110,11 @@
                 words = self.banks[lane][bank]
                 address = channel * INDICES + index
                 if mode == BF16:
-                    words[address] = self.add_bf16(words[address], activation)
+                    words[address], counted = self.add_bf16(words[address], activation)
                 else:
-                    words[address], clipped = self.add_int8(words[address], activation)
-                    if clipped:
-                        masks[lane // self.lanes] |= 1 << (lane % self.lanes)
+                    words[address], counted = self.add_int8(words[address], activation)
+                if counted:
+                    masks[lane // self.lanes] |= 1 << (lane % self.lanes)
             for tile in range(TILES):
                 clear = tile in clears.get(self.beats, ())
                 self.saturation[tile] = count_step(self.saturation[tile], mask_events(masks[tile]), clear)
@@ -122,11 +124,13 @@
     @staticmethod
     def add_bf16(word, activation):
         result = 0
+        overflowed = False
         for token in range(2):
             total = (word >> (32 * token)) & 0xFFFFFFFF
             value = bf16_to_fp32(activation >> (16 * token))
             result |= fp32_add(total, value) << (32 * token)
-        return result
+            overflowed |= fp32_add_overflows(total, value)
+        return result, overflowed
 
     @staticmethod
     def add_int8(word, activation):
diff -ruN a/model/mve_numerics.py b/model/mve_numerics.py
--- a/model/mve_numerics.py
+++ b/model/mve_numerics.py
@@ -88,6 +88,12 @@
     return _round(int(total < 0), abs(total), scale - 150)
 
 
+# The add's own overflow: two finite operands, an infinite result.
+def fp32_add_overflows(a, b):
+    finite = all((bits >> 23) & 0xFF != 0xFF for bits in (a, b))
+    return finite and fp32_add(a, b) & ~SIGN == INFINITY
+
+
 def fp32_mul_bf16(a, weight):
     kind_a, sign_a, significand_a, exponent_a = _decode(a)
     kind_b, sign_b, significand_b, exponent_b = _decode(bf16_to_fp32(weight))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -146,13 +146,32 @@
         assert results[0] == plain_block(BF16, length, beats, codebook), f"N = {length}"
 
 
+def block_counts(engine, blocks):
+    counts = []
+    first = 0
+    for mode, length, beats in blocks:
+        events = engine.events[first:first + 4 * length]
+        counts.append([sum(mve_model.mask_events(masks[tile]) for masks in events) for tile in range(8)])
+        first += 4 * length
+    return counts
+
+
 def test_saturation_count():
     blocks, sets, lanes = read_case("special")
-    results, saturation = mve_model.run(blocks, sets, lanes=lanes)
+    engine, results = mve_model.simulate(blocks, sets, lanes=lanes)
+    counts = block_counts(engine, blocks)
     # tile t keeps 300 - 5t steps of every channel on one index, and the sums
     # of tokens 0 and 1 clip from the 259th and 257th step on
-    assert saturation == [4 * lanes * (44 - 5 * tile) for tile in range(8)]
-    assert saturation == read_hex("special", "status.hex")
+    assert counts[3] == [4 * lanes * (44 - 5 * tile) for tile in range(8)]
+    # Every lane of tiles 0 and 1 adds the largest finite BF16 value twice
+    # into one sum of channel 2, and its negation twice into one of channel
+    # 3, so each sum overflows once and its next add has an infinite operand.
+    # Tiles 2 and 3 never repeat an index in that block.
+    assert counts[0][:4] == [2 * lanes, 2 * lanes, 0, 0]
+    # In the last block every large value meets an infinity.
+    assert counts[5] == [0] * 8
+    assert engine.saturation == [sum(block[tile] for block in counts) for tile in range(8)]
+    assert engine.saturation == read_hex("special", "status.hex")
 
 
 def test_counter_sticks():
@@ -166,8 +185,78 @@
 
 
 def test_tile_id_revision():
-    assert [mve_model.tile_id(tile) for tile in range(8)] == [0x140 + tile for tile in range(8)]
-    assert mve_model.tile_id(5, lanes=3) == 0x135
+    assert [mve_model.tile_id(tile) for tile in range(8)] == [0x240 + tile for tile in range(8)]
+    assert mve_model.tile_id(5, lanes=3) == 0x235
+
+
+# BF16 OVERFLOW
+
+# One BF16 beat of channel 0 into index 0 of every lane, whose sum word
+# starts at word, or at word in the lanes of lane_mask only. Channels 1 to 3
+# follow with zeros.
+def overflow_beat(word, activation, lane_mask=None, saturation=0):
+    engine = mve_model.Engine()
+    for lane in range(engine.global_lanes):
+        if lane_mask is None or lane_mask >> lane & 1:
+            engine.banks[lane][0][0] = word
+    engine.saturation = [saturation] * 8
+    engine.accumulate(BF16, 1, [(0, activation)] + [(0, 0)] * 3)
+    return engine
+
+
+def test_bf16_overflow_rounding():
+    # 0x7F7FFFFF + 2**103 is a tie, and the odd significand rounds up
+    engine = overflow_beat(0x7F7FFFFF, 0x7300)
+    assert engine.banks[5][0][0] == 0x7F800000
+    assert engine.saturation == [4] * 8
+    engine = overflow_beat(0x7F7FFFFF, 0x7280)
+    assert engine.banks[5][0][0] == 0x7F7FFFFF
+    assert engine.saturation == [0] * 8
+    engine = overflow_beat(0xFF7FFFFF, 0xF300)
+    assert engine.banks[5][0][0] == 0xFF800000
+    assert engine.saturation == [4] * 8
+    engine = overflow_beat(0x7F7F0000, 0x7F7F)
+    assert engine.saturation == [4] * 8
+
+
+def test_bf16_overflow_tokens():
+    assert overflow_beat(0x7F7FFFFF << 32, 0x7300 << 16).saturation == [4] * 8
+    assert overflow_beat(0x7F7FFFFF << 32, 0x7300).saturation == [0] * 8
+    engine = overflow_beat(0x7F7FFFFF << 32 | 0xFF7FFFFF, 0x7300F300)
+    assert engine.banks[9][0][0] == 0x7F800000FF800000
+    assert engine.saturation == [4] * 8
+
+
+def test_bf16_overflow_special_operands():
+    for word, activation in [
+        (0x7F800000, 0x7F7F),
+        (0x7F800000, 0xFF7F),
+        (0x7F7FFFFF, 0x7F80),
+        (0xFF800000, 0x7F80),
+        (0x7FC00000, 0x7F7F),
+        (0x7F7FFFFF, 0x7FC0),
+        (0x7F7FFFFF, 0x7F81),
+    ]:
+        engine = overflow_beat(word, activation)
+        assert engine.saturation == [0] * 8, f"{word:#010x} + {activation:#06x}"
+        assert engine.banks[5][0][0] & 0x7F800000 == 0x7F800000
+
+
+def test_bf16_overflow_lanes():
+    engine = overflow_beat(0x7F7FFFFF, 0x7300, lane_mask=0b0110 << 8 | 0b1000)
+    assert engine.saturation == [1, 0, 2, 0, 0, 0, 0, 0]
+    assert engine.events[0] == [0b1000, 0, 0b0110, 0, 0, 0, 0, 0]
+    assert engine.events[1:] == [[0] * 8] * 3
+
+
+def test_bf16_overflow_held():
+    assert overflow_beat(0x7F7FFFFF, 0x7300, saturation=0xFFFE).saturation == [0xFFFF] * 8
+    assert overflow_beat(0x7F7FFFFF, 0x7300, saturation=0xFFFF).saturation == [0xFFFF] * 8
+    engine = mve_model.Engine()
+    engine.saturation = [0xFFFF] * 8
+    engine.banks[0][0][0] = 0x7F7FFFFF
+    engine.accumulate(BF16, 1, [(0, 0x7300)] + [(0, 0)] * 3, clears={0: {0}, 1: {1}})
+    assert engine.saturation == [1, 0] + [0xFFFF] * 6
 
 
 def test_clear_then_add():
diff -ruN a/model/test_numerics.py b/model/test_numerics.py
--- a/model/test_numerics.py
+++ b/model/test_numerics.py
@@ -5,6 +5,7 @@
 from mve_numerics import (
     bf16_to_fp32,
     fp32_add,
+    fp32_add_overflows,
     fp32_mul_bf16,
     int16_saturating_add,
     int16_to_fp32,
@@ -54,6 +55,28 @@
     ])
 
 
+def test_add_overflow_flag():
+    cases = [
+        (MAX_FINITE, MAX_FINITE, True, "overflow"),
+        (0xFF7FFFFF, 0xFF7FFFFF, True, "negative overflow"),
+        (MAX_FINITE, 0x73000000, True, "tie rounds to even, up"),
+        (MAX_FINITE, 0x72800000, False, "below the tie"),
+        (MAX_FINITE, 0x72FFFFFF, False, "just below the tie"),
+        (0x7F000000, 0x7F000000, True, "exact sum of 2**128"),
+        (MAX_FINITE, 0xFF7FFFFF, False, "cancellation"),
+        (PLUS_INFINITY, ONE, False, "infinite operand"),
+        (MAX_FINITE, PLUS_INFINITY, False, "infinite operand with a large one"),
+        (PLUS_INFINITY, PLUS_INFINITY, False, "two infinities"),
+        (PLUS_INFINITY, MINUS_INFINITY, False, "inf - inf"),
+        (NAN, MAX_FINITE, False, "NaN operand"),
+        (MAX_FINITE, 0x7F800001, False, "signaling NaN operand"),
+        (0x007FFFFF, MAX_FINITE, False, "subnormal operand"),
+    ]
+    for a, b, expected, label in cases:
+        assert fp32_add_overflows(a, b) == expected, label
+        assert fp32_add_overflows(b, a) == expected, label
+
+
 def test_add_special_values():
     check(fp32_add, [
         (0x7FC00000, ONE, NAN, "quiet NaN"),
