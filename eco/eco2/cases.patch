--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -58,6 +58,8 @@
 
 ECO 1 adds the case ``clears`` to the 4-lane set alone, for the testbench's runs that clear SAT_COUNT and CB_WAITS. It has 4 blocks, 8256 beats and 896 result words: INT8 blocks of ``N`` = 1024, 512 and 512, and a BF16 block of ``N`` = 16 that clips nowhere. In each INT8 block every lane first adds -128 into one group of each channel for 256 steps, which takes the group to -32768 without a clip. From then on each lane picks that group or one of the other 15 in every beat, at a rate of its own between 0.2 and 0.8, and one beat in eight adds a small positive value instead, so the beats clip in any mix of lanes and tiles. Its ``events.hex`` gives, for every beat, the lanes whose sums clipped, from which the testbench works out the count of each tile on either side of a clear. It is written with ``python3 tests/cases/generate.py --lanes 4 clears``.
 
+ECO 2 also counts the BF16 lane beats whose add overflows from two finite operands, which changes ``status.hex`` of ``special`` in both sets and no other file. All of these overflows are in the first block, where a lane that adds two max-finite values of one sign into one group sum overflows it once. At 4 lanes tiles 0 to 7 count 8, 8, 0, 0, 3, 3, 1 and 2 more than before, and at 3 lanes 6, 6, 0, 0, 1, 1, 2 and 0. In ECO 2's patched copy both files are written with ``python3 tests/cases/generate.py --lanes 3 special`` and ``--lanes 4 special``.
+
 In ``workload`` each activation is held for the four beats of one step, as the stream is sent in service. Every other case draws a new activation field for every beat, so a design that reuses one field for four beats fails there. Codebook entries are normal BF16 values (0.125 to 1 in ``workload``, about 2^-9 to 2^3 elsewhere) outside ``special``.
 
 The testbench repeats ``modechange`` 24 times after ``modes`` with no reset between, each time under result back-pressure that starts at another INT8 word. A block's results depend only on its own beats and set, so the expected words stay the same, and the INT8 block never clips.
--- a/tests/cases/special/status.hex
+++ b/tests/cases/special/status.hex
@@ -1,8 +1,8 @@
-0210
-01d4
+0216
+01da
 0198
 015c
-0120
-00e4
-00a8
+0121
+00e5
+00aa
 006c
--- a/tests/cases/lanes4/special/status.hex
+++ b/tests/cases/lanes4/special/status.hex
@@ -1,8 +1,8 @@
-02c0
-0270
+02c8
+0278
 0220
 01d0
-0180
-0130
-00e0
-0090
+0183
+0133
+00e1
+0092
