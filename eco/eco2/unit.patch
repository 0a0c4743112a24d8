diff -ruN a/tests/unit/lane_vectors.py b/tests/unit/lane_vectors.py
--- a/tests/unit/lane_vectors.py
+++ b/tests/unit/lane_vectors.py
@@ -82,9 +82,13 @@
     return (byte | 0xFF00) if byte & 0x80 else byte
 
 
+# In FP mode the flag is the add's own overflow, an infinite result from two
+# finite operands.
 def adder_reference(int_mode, sum_word, addend_word):
     if not int_mode:
-        return fp32_add(sum_word, addend_word), False
+        result = fp32_add(sum_word, addend_word)
+        finite = all((word >> 23) & 0xFF != 0xFF for word in (sum_word, addend_word))
+        return result, finite and result & 0x7FFFFFFF == 0x7F800000
     low, low_clipped = int16_add(sum_word & 0xFFFF, addend_word & 0xFFFF)
     high, high_clipped = int16_add(sum_word >> 16, addend_word >> 16)
     return (high << 16) | low, low_clipped or high_clipped
@@ -115,6 +119,7 @@
     0x00800001, 0x01000000, 0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF,
     0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000,
     0x7F800001, 0xFFFFFFFF, 0x33800000, 0x33000000, 0x4B800000, 0xCB7FFFFF,
+    0x73000000, 0xF3000000, 0x72800000, 0x72FFFFFF, 0x7F7F0000, 0xFF7F0000,
 ]
 
 
