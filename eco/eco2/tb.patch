--- a/tb/README.rst
+++ b/tb/README.rst
@@ -160,6 +160,42 @@
    * - clears
      - clears, built-in
      - The six runs above in turn, each after a core reset, in one simulation of about 113 us, for a bench that has room for one more run. Its time-out is 400 us unless ``+timeout_us`` gives another.
+   * - overflow_token0
+     - built-in
+     - Token 0 alone rounds up to infinity. The largest finite sum ``0x7f7fffff`` plus 1.5 x 2^103 in lane 0 of tile 0 and lane 2 of tile 1, and the largest BF16 value added twice in lane 3 of tile 2. Tiles 3 to 5 add parts of the same steps and stay finite.
+   * - overflow_token1
+     - built-in
+     - The same in token 1, with every value negated, in lane 0 of tile 0, lane 3 of tile 1 and lane 1 of tile 2.
+   * - overflow_both
+     - built-in
+     - Both tokens overflow in one beat of a lane, which counts once, in tiles 0 and 1. In tile 2 they overflow in two beats of a lane, which counts twice.
+   * - overflow_lanes
+     - built-in
+     - Token 0, token 1 or both overflow in 1 to 4 lanes of every tile, all in the same beat.
+   * - overflow_tie
+     - built-in
+     - ``0x7f7fffff`` plus 2^103 (BF16 ``0x7300``), a tie that rounds to even and so to infinity, in token 0 of tiles 0 to 3 and token 1 of tiles 4 to 7. Every tile counts one.
+   * - overflow_near
+     - built-in
+     - ``0x7f7fffff`` plus 2^102 (BF16 ``0x7280``), plus the value just below the tie (``0x72ff``), and plus both in turn, in both tokens. Every sum rounds to ``0x7f7fffff`` and nothing counts.
+   * - overflow_infinite
+     - built-in
+     - Adds with an infinite operand of either sign, to zero, to the largest BF16 value and to infinity, and of a finite value to infinity. Nothing counts.
+   * - overflow_nan
+     - built-in
+     - Adds with a quiet or signalling NaN operand, to zero, to 2^125, to the largest BF16 value and to infinity, and of finite values to NaN. Nothing counts.
+   * - overflow_hold
+     - built-in
+     - Clipping blocks take SAT_COUNT to 65120. Two BF16 blocks then add 256 overflows each in every tile, so the count reaches 65535 in the second and holds there while 97 more events arrive.
+   * - overflow_clears
+     - built-in
+     - Three BF16 blocks of ``N`` = 128 in which every lane adds 2^127 or the largest BF16 value, of either sign, to a random group, so the beats overflow in any mix of lanes. Two rounds of clears to all 8 tiles, in ring order and against it, each checked at the third ``clk`` edge after its request, as in ``clear_sweep``.
+   * - clear_pending_reset
+     - built-in
+     - Two clears to one tile 4 ring cycles apart in a clipping stream, so that the second sets the pending flag, and a ring reset that reaches the tile's node 5 ring edges after the first request, before the pending request would rise. A second round on another tile has the reset 6 edges after the request, at the edge where the pending request would rise. The first clear must land at the third ``clk`` edge after its request and the pending one must be dropped, so the count keeps every later event. The other tiles count on through the ring reset.
+   * - ring_overflows
+     - built-in
+     - The run ``ring``, then the eleven runs above in turn, each after a core reset, in one simulation of about 69 us, for a bench that has room for one more run. Its time-out is 400 us unless ``+timeout_us`` gives another.
 
 The workload at 4 lanes
 -----------------------
@@ -169,7 +205,7 @@
 Counter clears
 --------------
 
-ECO 1 lets a ring write clear SAT_COUNT or CB_WAITS, and gives TILE_ID a revision field, 1 in ``TILE_ID[11:8]``. The testbench expects that revision in every run. The runs named ``clear_*`` check the clears against the timing of the interface specification, in its section on ECO 1. They read the case ``clears``, whose ``events.hex`` gives the lanes that clip in every beat, or use the built-in clipping blocks.
+ECO 1 lets a ring write clear SAT_COUNT or CB_WAITS, and gives TILE_ID a revision field in ``TILE_ID[11:8]``. The runs named ``clear_*`` check the clears against the timing of the interface specification, in its section on ECO 1. They read the case ``clears``, whose ``events.hex`` gives the lanes that clip in every beat, or use the built-in clipping blocks.
 
 The testbench records the ``clk`` edge that samples every operand beat at the port, and the number of ``clk`` edges before every ``ring_clk`` edge. A write whose header is sampled at ``ring_in`` at ring edge ``E`` raises the request of the tile at ring position ``k`` at ring edge ``E + 4 + k``, and the core clears at the third ``clk`` edge after it. A beat's saturations count 11 ``clk`` edges after the beat was sampled at the port, as the specification states. The count after a clear must then hold exactly the events of the beats from the split on. The specification also allows the fourth ``clk`` edge, for a synchronizer that resolves late. RTL simulation has no such synchronizer, so that edge is accepted only where a ``clk`` edge meets the ring edge, which the clocks here never do. A clear that dropped the events of its own cycle would otherwise pass as a late one. A failed split reports the ``clk`` edges after the request from which the value counts.
 
@@ -177,7 +213,16 @@
 
 A second write 4 ring cycles after the first always finds the acknowledge seen, so it cannot merge into the request in flight. The third write of three can, because it comes 2 ring cycles after the pending request rose. The three clears to CB_WAITS therefore hold back the last beat of the BF16 block and send it so that the drain's wait is counted between the clear of the pending request and the earliest clear of the third write, which must remove it. The wait is counted 12 ``clk`` edges after the last beat with the drain idle, a latency that the specification does not give. A single clear to tile 1, whose request rises with the pending one, must leave the wait, and fails if the latency changes so that the wait comes too early.
 
-Counters are read with TILE_ID in one burst of 24 frames, from a process of its own, as are the clear frames and the releases of blocks. Verilator builds every task inline at each of its calls, so these are built once. ``+count_latency=N`` sets another port-to-count latency, and ``+cases=FOLDER`` reads the case set from another folder, such as ``build/eco1/src/tests/cases/lanes4``.
+Counters are read with TILE_ID in one burst of 24 frames, from a process of its own, as are the clear frames and the releases of blocks. Verilator builds every task inline at each of its calls, so these are built once. ``+count_latency=N`` sets another port-to-count latency, and ``+cases=FOLDER`` names another case set, such as ``build/eco1/src/tests/cases/lanes4``. A case that it holds is read from it, and any other from the testbench's own set.
+
+BF16 overflow counts
+--------------------
+
+ECO 2 counts a BF16 lane beat in SAT_COUNT when the add of either token rounds to infinity from two finite operands, once for the beat, and sets ``TILE_ID[11:8]`` to 2. The testbench expects revision 2 in every run, and ``+revision=N`` sets another, such as 1 for the spare base. The built-in blocks count their BF16 overflows as well, though none has one. ``status.hex`` of ``special`` holds those of the case, so a bench that runs from the project's root reads that case from the patched copy, with ``+cases=build/eco2/src/tests/cases/lanes4``.
+
+The runs named ``overflow_*`` send BF16 blocks in which every lane of the engine takes indices of its own. The testbench adds their sums in FP32 with rounding to nearest even, keeps the lanes that overflow in each beat as the events of a case, and works out the result words. The values of a block are zero or lie within 28 binary places of each other, so every sum and product is exact in a double before it is rounded, and a sum outside that range fails the run. Each run first checks that its sums give the counts that it was made for, and then reads SAT_COUNT and TILE_ID of every tile after the last result word. The overflow counts take the 11 ``clk`` edges of the saturation counts, which ``overflow_clears`` checks at every clear.
+
+The runs are seen to fail by ``eco/eco2/bench_faults.sh``, each on its own build of the testbench. Every run that expects a count fails on the spare base's RTL with ``+revision=1``, which counts nothing in BF16, and ``ring`` fails there without it. ``overflow_infinite`` and ``overflow_nan`` fail on an adder that counts every add taking its infinity path, ``overflow_near`` on one that counts an exact sum above ``0x7f7fffff`` before rounding, and ``clear_pending_reset`` on a clear crossing whose pending flag outlives a ring reset.
 
 Built-in blocks
 ---------------
--- a/tb/mve_tb.sv
+++ b/tb/mve_tb.sv
@@ -29,7 +29,7 @@
   localparam logic [2:0] SAT_COUNT_REGISTER = 3'd1;
   localparam logic [2:0] CB_WAITS_REGISTER = 3'd2;
   localparam logic [15:0] STATUS_IN_RESET = 16'h0001;
-  localparam logic [3:0] REVISION = 4'd1;  // TILE_ID[11:8] after ECO 1
+  logic [3:0] revision = 4'd2;   // TILE_ID[11:8] after ECO 2, +revision=N for another
 
   // CLOCKS
 
@@ -190,7 +190,7 @@
   int codebook_base [MAX_BLOCKS];
   int result_base [MAX_BLOCKS];
   int result_words [MAX_BLOCKS];
-  int block_saturation [MAX_BLOCKS];  // per tile, for built-in blocks when scheduled
+  int block_saturation [MAX_BLOCKS][TILES];  // for built-in blocks when scheduled
   int block_total = 0;
   int operand_total = 0;
   int result_total = 0;
@@ -215,19 +215,20 @@
     return $sformatf("tests/cases/lanes%0d/", LANES);
   endfunction
 
-  // A case that the set does not hold is read from +cases=FOLDER, such as
-  // the set of a patched copy of the sources, seen from the project's root.
+  // +cases=FOLDER names another case set, such as that of a patched copy of
+  // the sources, seen from the project's root. A case that it holds is read
+  // from it, and any other from the set above.
   string case_set = "";
 
   function automatic string case_folder(string name);
-    int file = $fopen({case_root(), name, "/counts.hex"}, "r");
+    int file = 0;
 
+    if (case_set != "")
+      file = $fopen({case_set, "/", name, "/counts.hex"}, "r");
     if (file != 0) begin
       $fclose(file);
-      return {case_root(), name, "/"};
-    end
-    if (case_set != "")
       return {case_set, "/", name, "/"};
+    end
     return {case_root(), name, "/"};
   endfunction
 
@@ -279,7 +280,8 @@
       block_length[block] = int'(block_mem[block][15:0]);
       operand_base[block] = operand_total + beats;
       operand_period[block] = 4 * block_length[block];
-      block_saturation[block] = 0;
+      for (int tile = 0; tile < TILES; tile++)
+        block_saturation[block][tile] = 0;
       codebook_base[block] = SET_BEATS * block;
       result_base[block] = result_total + words;
       result_words[block] = block_mode[block] == 1 ? BLOCK_WORDS_INT8 : BLOCK_WORDS_BF16;
@@ -357,6 +359,36 @@
     return fp32_value(fp32_bits(value));
   endfunction
 
+  function automatic bit fp32_finite(logic [31:0] bits);
+    return bits[30:23] != 8'hff;
+  endfunction
+
+  function automatic bit fp32_nan(logic [31:0] bits);
+    return bits[30:23] == 8'hff && bits[22:0] != 23'd0;
+  endfunction
+
+  // Subnormals count as zero, as in the lanes.
+  function automatic bit fp32_zero(logic [31:0] bits);
+    return bits[30:23] == 8'h00;
+  endfunction
+
+  // A BF16 add of two finite operands that rounds to infinity. ECO 2 counts
+  // it in SAT_COUNT, once for a lane beat.
+  function automatic bit overflowed(logic [31:0] sum, logic [31:0] addend, logic [31:0] result);
+    return fp32_finite(sum) && fp32_finite(addend) && !fp32_finite(result) && !fp32_nan(result);
+  endfunction
+
+  // Codebook set, entry e of beat j in bits 16e + 15 to 16e
+  function automatic void uniform_codebook(int block);
+    for (int beat = 0; beat < SET_BEATS; beat++) begin
+      int row = beat / TILES;
+      int channel = (row / 4) % 4;
+      for (int entry = 0; entry < 4; entry++)
+        codebook_mem[codebook_base[block] + beat][16 * entry +: 16] =
+          uniform_weight[16 * channel + 4 * (row % 4) + entry];
+    end
+  endfunction
+
   // Adds the staged beats as a block of the given mode and length. Fewer
   // beats than the block needs repeat in turn.
   function automatic void add_uniform_block(int mode, int length);
@@ -386,15 +418,7 @@
     result_words[block] = mode == 1 ? BLOCK_WORDS_INT8 : BLOCK_WORDS_BF16;
     for (int beat = 0; beat < period; beat++)
       operand_mem[operand_total + beat] = {uniform_act[beat], {(INDEX_WIDTH / 4){uniform_index[beat]}}};
-
-    // codebook set, entry e of beat j in bits 16e + 15 to 16e
-    for (int beat = 0; beat < SET_BEATS; beat++) begin
-      int row = beat / TILES;
-      int channel = (row / 4) % 4;
-      for (int entry = 0; entry < 4; entry++)
-        codebook_mem[codebook_base[block] + beat][16 * entry +: 16] =
-          uniform_weight[16 * channel + 4 * (row % 4) + entry];
-    end
+    uniform_codebook(block);
 
     // group sums
     for (int slot = 0; slot < 256; slot++) begin
@@ -417,7 +441,10 @@
           end
           integer_sum[group + token] = value;
         end else begin
+          logic [31:0] previous = fp32_bits(float_sum[group + token]);
           float_sum[group + token] = fp32_round(float_sum[group + token] + fp32_value({act[16 * token +: 16], 16'd0}));
+          if (overflowed(previous, {act[16 * token +: 16], 16'd0}, fp32_bits(float_sum[group + token])))
+            clipped = 1'b1;
         end
       lane_saturations += int'(clipped);
       beat_clipped.push_back(clipped);
@@ -450,7 +477,8 @@
         result_mem[result_total + word] = {result[tile_word % 4][1], result[tile_word % 4][0]};
     end
 
-    block_saturation[block] = LANES * lane_saturations;
+    for (int tile = 0; tile < TILES; tile++)
+      block_saturation[block][tile] = LANES * lane_saturations;
     operand_total += period;
     result_total += result_words[block];
     block_total++;
@@ -646,6 +674,223 @@
     end
   endfunction
 
+  // LANE BLOCKS
+
+  // BF16 blocks in which every lane of the engine takes indices of its own,
+  // for the overflow runs. The testbench rounds their sums to nearest even,
+  // so a sum need not be exact in FP32, and keeps the lanes that overflow
+  // in each beat as the events of a case.
+  logic [INDEX_WIDTH-1:0] lane_indices [$];
+  logic [31:0]            lane_acts [$];
+
+  localparam logic [15:0] BF16_MAX = 16'h7f7f;        // largest finite
+  localparam logic [15:0] BF16_INFINITY = 16'h7f80;
+  localparam logic [15:0] BF16_NAN = 16'h7fc0;
+  localparam logic [15:0] BF16_SIGN = 16'h8000;
+
+  function automatic void lane_beat(logic [INDEX_WIDTH-1:0] indices, logic [31:0] act);
+    lane_indices.push_back(indices);
+    lane_acts.push_back(act);
+  endfunction
+
+  // Nearest FP32 value, ties to even, of a value that a double holds
+  // exactly. Values below the normal range flush to zero, as in the lanes.
+  function automatic logic [31:0] fp32_nearest(real value);
+    logic [63:0] double = $realtobits(value);
+    int          exponent = int'(double[62:52]) - BIAS_DIFFERENCE;
+    logic [24:0] kept = {2'b01, double[51:29]};
+    logic [28:0] dropped = double[28:0];
+
+    if (double[62:52] == 11'h7ff)
+      return double[51:0] != 52'd0 ? QUIET_NAN : {double[63], 8'hff, 23'd0};
+    if (double[62:52] == 11'd0)
+      return {double[63], 31'd0};
+    if (dropped > 29'h1000_0000 || (dropped == 29'h1000_0000 && kept[0]))
+      kept++;
+    if (kept[24]) begin
+      kept >>= 1;
+      exponent++;
+    end
+    if (exponent >= 255)
+      return {double[63], 8'hff, 23'd0};
+    if (exponent <= 0)
+      return {double[63], 31'd0};
+    return {double[63], 8'(exponent), kept[22:0]};
+  endfunction
+
+  // Operands more than 28 places apart would make the double inexact, and
+  // the lane blocks never need them.
+  function automatic logic [31:0] fp32_sum(logic [31:0] a, logic [31:0] b);
+    int distance = int'(a[30:23]) - int'(b[30:23]);
+
+    if (fp32_nan(a) || fp32_nan(b))
+      return QUIET_NAN;
+    if (!fp32_finite(a) && !fp32_finite(b))
+      return a[31] == b[31] ? a : QUIET_NAN;
+    if (!fp32_finite(a) || fp32_zero(b))
+      return fp32_zero(a) && fp32_zero(b) ? {a[31] & b[31], 31'd0} : a;
+    if (!fp32_finite(b) || fp32_zero(a))
+      return b;
+    if (distance > 28 || distance < -28)
+      fail($sformatf("lane block sum of %h and %h is not exact in a double", a, b));
+    return fp32_nearest(fp32_value(a) + fp32_value(b));
+  endfunction
+
+  function automatic logic [31:0] fp32_product(logic [31:0] value, logic [15:0] weight);
+    logic [31:0] factor = {weight, 16'd0};
+    logic        sign = value[31] ^ weight[15];
+
+    if (fp32_nan(value) || fp32_nan(factor))
+      return QUIET_NAN;
+    if (!fp32_finite(value) || !fp32_finite(factor))
+      return fp32_zero(value) || fp32_zero(factor) ? QUIET_NAN : {sign, 8'hff, 23'd0};
+    if (fp32_zero(value) || fp32_zero(factor))
+      return {sign, 31'd0};
+    return fp32_nearest(fp32_value(value) * fp32_value(factor));
+  endfunction
+
+  // Lane of a tile at a place of its result order: one lane of each
+  // multiply-accumulate unit in turn, the first unit's lanes first.
+  function automatic int result_lane(int place);
+    return place % 2 == 0 ? place / 2 : (LANES + 1) / 2 + place / 2;
+  endfunction
+
+  // Adds the staged beats as a BF16 block, with the weights that
+  // uniform_weights set. The loops run to a variable, which keeps the
+  // simulator from unrolling them around the inlined FP32 functions.
+  logic [31:0] lane_sums [TILES * LANES][64][2];   // by lane, 16 channel + index, and token
+
+  function automatic void add_lane_block(int length);
+    int          block = block_total;
+    int          beats = 4 * length;
+    int          lanes = TILES * LANES;
+    int          entries = 16;
+    logic [31:0] total;
+
+    if (block + 1 > MAX_BLOCKS || operand_total + beats > MAX_BEATS || result_total + BLOCK_WORDS_BF16 > MAX_RESULTS ||
+        SET_BEATS * (block + 1) > MAX_CODEBOOK || lane_acts.size() != beats) begin
+      fail($sformatf("lane block %0d does not fit the testbench tables", block));
+      end_run();
+      return;
+    end
+
+    block_mode[block] = 0;
+    block_length[block] = length;
+    operand_base[block] = operand_total;
+    operand_period[block] = beats;
+    codebook_base[block] = SET_BEATS * block;
+    result_base[block] = result_total;
+    result_words[block] = BLOCK_WORDS_BF16;
+    block_events[block] = EVENTS_LOADED;
+    uniform_codebook(block);
+    for (int tile = 0; tile < TILES; tile++)
+      block_saturation[block][tile] = 0;
+    for (int slot = 0; slot < 128 * lanes; slot++)
+      lane_sums[slot / 128][(slot / 2) % 64][slot % 2] = 32'd0;
+
+    // group sums and the lanes that overflow
+    for (int beat = 0; beat < beats; beat++) begin
+      logic [8*LANES+3:0] overflows = '0;
+
+      operand_mem[operand_total + beat] = {lane_acts[beat], lane_indices[beat]};
+      for (int slot = 0; slot < 2 * lanes; slot++) begin
+        int          lane = slot / 2;
+        int          token = slot % 2;
+        int          group = 16 * (beat % 4) + int'(lane_indices[beat][4 * lane +: 4]);
+        logic [31:0] addend = {lane_acts[beat][16 * token +: 16], 16'd0};
+        logic [31:0] result = fp32_sum(lane_sums[lane][group][token], addend);
+
+        overflows[lane] |= overflowed(lane_sums[lane][group][token], addend, result);
+        lane_sums[lane][group][token] = result;
+      end
+      event_mem[operand_total + beat] = overflows;
+      for (int lane = 0; lane < lanes; lane++)
+        block_saturation[block][lane / LANES] += int'(overflows[lane]);
+    end
+
+    // products added in index order, words in port order
+    for (int slot = 0; slot < 2 * BLOCK_WORDS_BF16; slot++) begin
+      int word = slot / 2;
+      int token = slot % 2;
+      int tile = word % TILES;
+      int place = (word / TILES) / 4;
+      int channel = (word / TILES) % 4;
+      int lane = LANES * tile + result_lane(place);
+
+      total = 32'd0;
+      for (int index = 0; index < entries; index++)
+        total = fp32_sum(total, fp32_product(lane_sums[lane][16 * channel + index][token], uniform_weight[16 * channel + index]));
+      result_mem[result_total + word][32 * token +: 32] = total;
+    end
+
+    operand_total += beats;
+    result_total += BLOCK_WORDS_BF16;
+    block_total++;
+    lane_indices.delete();
+    lane_acts.delete();
+  endfunction
+
+  // Blocks are added by a process of their own, so that the simulator
+  // builds the sums once, and not at every call.
+  int lane_block_length;
+  bit lane_block_busy = 1'b0;
+
+  task automatic build_lane_block(input int length);
+    lane_block_length = length;
+    lane_block_busy = 1'b1;
+    wait (!lane_block_busy);
+  endtask
+
+  initial
+    forever begin
+      wait (lane_block_busy);
+      add_lane_block(lane_block_length);
+      lane_block_busy = 1'b0;
+    end
+
+  // One step for each act, in channel 0, and zeros in the other channels.
+  // Lane l of tile t adds the steps whose bits are set in together[t][l]
+  // to group 0 of the channel, and every other step to a group of its own.
+  task automatic stage_steps(input logic [31:0] acts [$], input logic [15:0] together [TILES][LANES]);
+    int lanes = TILES * LANES;
+
+    for (int beat = 0; beat < 4 * acts.size(); beat++) begin
+      logic [INDEX_WIDTH-1:0] indices = '0;
+
+      if (beat % 4 == 0)
+        for (int lane = 0; lane < lanes; lane++)
+          indices[4 * lane +: 4] = together[lane / LANES][lane % LANES][beat / 4] ? 4'd0 : 4'(beat / 4 + 1);
+      lane_beat(indices, beat % 4 == 0 ? acts[beat / 4] : 32'd0);
+    end
+    uniform_weights(BF16_ONE, BF16_ONE);
+    build_lane_block(acts.size());
+  endtask
+
+  // Every lane adds to every group of a channel at random, in an order of
+  // its own. Each token adds 2^127 or the largest finite value, either
+  // sign, or with `alike` the largest finite value with token 1 negated, so
+  // that each group overflows once in every lane.
+  task automatic stage_overflow_stream(input int length, input bit alike);
+    int         lanes = TILES * LANES;
+    logic [3:0] order [TILES * LANES][4][$];
+
+    for (int slot = 0; slot < 4 * lanes * length; slot++)
+      order[slot / (4 * length)][(slot / length) % 4].insert(random_below(slot % length + 1), 4'(slot % length % 16));
+    for (int beat = 0; beat < 4 * length; beat++) begin
+      logic [INDEX_WIDTH-1:0] indices;
+      logic [15:0]            values [2];
+
+      for (int lane = 0; lane < lanes; lane++)
+        indices[4 * lane +: 4] = order[lane][beat % 4][beat / 4];
+      for (int token = 0; token < 2; token++)
+        values[token] = alike ? BF16_MAX ^ (token == 1 ? BF16_SIGN : 16'd0) :
+                        (random_below(2) == 1 ? BF16_MAX : 16'h7f00) ^ (random_below(4) == 0 ? BF16_SIGN : 16'd0);
+      lane_beat(indices, {values[1], values[0]});
+    end
+    uniform_weights(BF16_ONE, BF16_ONE);
+    build_lane_block(length);
+  endtask
+
   // SCHEDULE
 
   // Blocks to send since the last core reset, as indices into the block table.
@@ -656,7 +901,7 @@
     for (int block = first; block < first + count; block++) begin
       schedule.push_back(block);
       for (int tile = 0; tile < TILES; tile++)
-        saturation_total[tile] += block_saturation[block];
+        saturation_total[tile] += block_saturation[block][tile];
     end
   endfunction
 
@@ -1571,7 +1816,7 @@
       headers.push_back({1'b0, 4'(tile), TILE_ID_REGISTER});
     ring_read_burst(headers, values);
     foreach (values[tile])
-      if (values[tile] !== {4'h0, REVISION, 4'(LANES), 1'b0, 3'(tile)})
+      if (values[tile] !== {4'h0, revision, 4'(LANES), 1'b0, 3'(tile)})
         fail($sformatf("TILE_ID of node %0d read %h", tile, values[tile]));
 
     // reset values
@@ -1623,7 +1868,7 @@
     end
     ring_read_burst(headers, values);
     for (int tile = 0; tile < TILES; tile++)
-      if (values[3 * tile] !== {4'h0, REVISION, 4'(LANES), 1'b0, 3'(tile)} || values[3 * tile + 1] !== 16'd0 ||
+      if (values[3 * tile] !== {4'h0, revision, 4'(LANES), 1'b0, 3'(tile)} || values[3 * tile + 1] !== 16'd0 ||
           values[3 * tile + 2] !== 16'd0)
         fail($sformatf("tile %0d read %h %h %h after writes to its read-only registers", tile,
                        values[3 * tile], values[3 * tile + 1], values[3 * tile + 2]));
@@ -1834,7 +2079,7 @@
       end
       ring_read_burst(headers, values);
       for (int tile = 0; tile < TILES; tile++) begin
-        if (values[3 * tile] !== {4'h0, REVISION, 4'(LANES), 1'b0, 3'(tile)})
+        if (values[3 * tile] !== {4'h0, revision, 4'(LANES), 1'b0, 3'(tile)})
           fail($sformatf("%s: TILE_ID of node %0d read %h", checkpoint_name, tile, values[3 * tile]));
         if (expected_kind[tile] == COUNT_SPLIT) begin
           check_split(tile, values[3 * tile + 1]);
@@ -2460,6 +2705,321 @@
     finish_case(1'b0);
   endtask
 
+  // OVERFLOW COUNTS
+
+  // Each run sends its blocks after a core reset and checks SAT_COUNT and
+  // TILE_ID of every tile. The counts that a run was made for are checked
+  // against the testbench's own sums first.
+  localparam int CLIPPING_RAMP = 4 * 258;   // beats of a clipping block before its first clip
+
+  function automatic void expect_overflows(int block, int expected [TILES], string what);
+    for (int tile = 0; tile < TILES; tile++)
+      if (block_saturation[block][tile] != expected[tile])
+        fail($sformatf("%s: the testbench counts %0d overflows in tile %0d, the run is made for %0d", what,
+                       block_saturation[block][tile], tile, expected[tile]));
+  endfunction
+
+  task automatic send_and_check(input int first, input int count, input string what);
+    expect_all(COUNT_FROM, count_start, 0);
+    schedule_case(first, count);
+    for (int position = 0; position < count; position++)
+      release_block(position, 1'b0);
+    wait_results();
+    settle();
+    checkpoint(what);
+  endtask
+
+  // Steps of BF16 values in token 0, with token 1 zero, or the other way
+  // round with every value negated.
+  function automatic void token_steps(logic [15:0] values [$], int token, ref logic [31:0] acts [$]);
+    foreach (values[index])
+      acts.push_back(token == 0 ? {16'd0, values[index]} : {values[index] ^ BF16_SIGN, 16'd0});
+  endfunction
+
+  // Steps 0 to 2 take a sum to 0x7f7fffff, the largest finite FP32 value,
+  // in every lane that adds them together.
+  localparam logic [15:0] BF16_HIGH = 16'h7f7f;
+  localparam logic [15:0] BF16_MIDDLE = 16'h7b7f;
+  localparam logic [15:0] BF16_LOW = 16'h777f;
+  localparam logic [15:0] BF16_ABOVE_TIE = 16'h7380;   // 1.5 x 2^103, more than half a unit of the largest value
+  localparam logic [15:0] BF16_TIE = 16'h7300;         // 2^103, half a unit
+  localparam logic [15:0] BF16_BELOW_TIE = 16'h72ff;
+  localparam logic [15:0] BF16_QUARTER = 16'h7280;     // 2^102
+
+  // One token rounds up to infinity: the largest finite sum plus 1.5 x 2^103
+  // in lane 0 of tile 0 and another lane of tile 1, and the largest BF16
+  // value twice in tile 2. Tiles 3 to 5 add parts of the same steps.
+  task automatic run_overflow_token(input int token);
+    logic [31:0] acts [$];
+    logic [15:0] together [TILES][LANES] = '{default: '{default: 16'd0}};
+    int          expected [TILES] = '{1, 1, 1, 0, 0, 0, 0, 0};
+    string       what = $sformatf("token %0d alone", token);
+
+    token_steps('{BF16_HIGH, BF16_MIDDLE, BF16_LOW, BF16_ABOVE_TIE, BF16_MAX}, token, acts);
+    together[0][0] = 16'b01111;
+    together[1][token == 0 ? 2 : 3] = 16'b01111;
+    together[2][token == 0 ? 3 : 1] = 16'b10001;
+    together[3][1] = 16'b00111;
+    together[4][0] = 16'b01110;
+    together[5][2] = 16'b11000;
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, what);
+    send_and_check(block_total - 1, 1, what);
+  endtask
+
+  // Both tokens overflow in the same beat of a lane, which counts once, and
+  // in two beats of another lane, which counts twice.
+  task automatic run_overflow_both();
+    logic [31:0] acts [$] = '{{BF16_MAX ^ BF16_SIGN, BF16_MAX}, {BF16_MAX ^ BF16_SIGN, BF16_MAX},
+                              {BF16_MAX ^ BF16_SIGN, 16'd0}, {16'd0, BF16_MAX}};
+    logic [15:0] together [TILES][LANES] = '{default: '{default: 16'd0}};
+    int          expected [TILES] = '{1, 1, 2, 0, 0, 0, 0, 0};
+
+    together[0][0] = 16'b0011;
+    together[1][3] = 16'b0011;
+    together[2][1] = 16'b1101;
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, "both tokens");
+    send_and_check(block_total - 1, 1, "both tokens");
+  endtask
+
+  // Overflows of token 0, of token 1 or of both in several lanes of every
+  // tile, all in step 2.
+  task automatic run_overflow_lanes();
+    logic [31:0] acts [$] = '{{16'd0, BF16_MAX}, {BF16_MAX ^ BF16_SIGN, 16'd0}, {BF16_MAX ^ BF16_SIGN, BF16_MAX}};
+    logic [15:0] steps [4] = '{16'b000, 16'b101, 16'b110, 16'b111};   // none, token 0, token 1, both
+    int          kinds [TILES][LANES] = '{'{1, 2, 3, 1}, '{0, 2, 1, 0}, '{3, 0, 0, 2}, '{1, 3, 2, 0},
+                                          '{0, 0, 3, 1}, '{2, 1, 0, 0}, '{0, 3, 1, 2}, '{3, 0, 2, 3}};
+    logic [15:0] together [TILES][LANES];
+    int          expected [TILES];
+
+    for (int tile = 0; tile < TILES; tile++) begin
+      expected[tile] = 0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        together[tile][lane] = steps[kinds[tile][lane]];
+        expected[tile] += int'(kinds[tile][lane] != 0);
+      end
+    end
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, "several lanes");
+    send_and_check(block_total - 1, 1, "several lanes");
+  endtask
+
+  // The largest finite sum plus 2^103, a tie that rounds to even and so to
+  // infinity, in token 0 of tiles 0 to 3 and token 1 of tiles 4 to 7, in
+  // lane t mod L.
+  task automatic run_overflow_tie();
+    logic [31:0] acts [$];
+    logic [15:0] together [TILES][LANES] = '{default: '{default: 16'd0}};
+    int          expected [TILES] = '{default: 1};
+
+    token_steps('{BF16_HIGH, BF16_MIDDLE, BF16_LOW, BF16_TIE}, 0, acts);
+    token_steps('{BF16_HIGH, BF16_MIDDLE, BF16_LOW, BF16_TIE}, 1, acts);
+    for (int tile = 0; tile < TILES; tile++)
+      together[tile][tile % LANES] = tile < 4 ? 16'h000f : 16'h00f0;
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, "tie");
+    send_and_check(block_total - 1, 1, "tie");
+  endtask
+
+  // The largest finite sum plus 2^102, and plus the value just below the
+  // tie, round to the largest finite value. Their exact sums are above it.
+  task automatic run_overflow_near();
+    logic [31:0] acts [$];
+    logic [15:0] together [TILES][LANES] = '{default: '{default: 16'd0}};
+    logic [15:0] chosen [3] = '{16'b0_1111, 16'b1_0111, 16'b1_1111};   // 2^102, below the tie, both
+    int          expected [TILES] = '{default: 0};
+
+    token_steps('{BF16_HIGH, BF16_MIDDLE, BF16_LOW, BF16_QUARTER, BF16_BELOW_TIE}, 0, acts);
+    token_steps('{BF16_HIGH, BF16_MIDDLE, BF16_LOW, BF16_QUARTER, BF16_BELOW_TIE}, 1, acts);
+    for (int tile = 0; tile < TILES; tile++) begin
+      together[tile][tile % LANES] = chosen[tile % 3] << (tile < 4 ? 0 : 5);
+      together[tile][(tile + 1) % LANES] = chosen[(tile + 1) % 3] << (tile < 4 ? 5 : 0);
+    end
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, "largest finite value");
+    send_and_check(block_total - 1, 1, "largest finite value");
+  endtask
+
+  // Adds with an infinite operand: infinity to zero and to the largest
+  // value, a finite value to infinity, infinity to infinity of either sign.
+  task automatic run_overflow_infinite();
+    logic [31:0] acts [$] = '{{16'd0, BF16_INFINITY}, {BF16_MAX, BF16_MAX}, {BF16_INFINITY ^ BF16_SIGN, 16'd0},
+                              {BF16_MAX ^ BF16_SIGN, BF16_INFINITY}, {BF16_INFINITY, BF16_INFINITY ^ BF16_SIGN},
+                              {BF16_INFINITY, BF16_INFINITY}};
+    logic [15:0] patterns [6] = '{16'b000011, 16'b001010, 16'b001100, 16'b010001, 16'b100001, 16'b000110};
+    logic [15:0] together [TILES][LANES];
+    int          expected [TILES] = '{default: 0};
+
+    for (int tile = 0; tile < TILES; tile++)
+      for (int lane = 0; lane < LANES; lane++)
+        together[tile][lane] = patterns[(LANES * tile + lane) % 6];
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, "infinite operand");
+    send_and_check(block_total - 1, 1, "infinite operand");
+  endtask
+
+  // Adds with a NaN operand, quiet or signalling, to zero, to 2^125, to the
+  // largest value and to infinity, and finite values to NaN.
+  task automatic run_overflow_nan();
+    logic [31:0] acts [$] = '{{16'd0, BF16_NAN}, {BF16_MAX, BF16_MAX}, {16'hff81, 16'd0},
+                              {BF16_MAX ^ BF16_SIGN, 16'h7f81}, {BF16_INFINITY, 16'h7e00}, {BF16_NAN, BF16_INFINITY}};
+    logic [15:0] patterns [6] = '{16'b000011, 16'b001010, 16'b001100, 16'b010001, 16'b100001, 16'b010100};
+    logic [15:0] together [TILES][LANES];
+    int          expected [TILES] = '{default: 0};
+
+    for (int tile = 0; tile < TILES; tile++)
+      for (int lane = 0; lane < LANES; lane++)
+        together[tile][lane] = patterns[(LANES * tile + lane) % 6];
+    stage_steps(acts, together);
+    expect_overflows(block_total - 1, expected, "NaN operand");
+    send_and_check(block_total - 1, 1, "NaN operand");
+  endtask
+
+  // Clipping blocks take SAT_COUNT to 65120, and two blocks of BF16
+  // overflows add 256 each, so the count reaches 65535 in the second block
+  // and holds there.
+  task automatic run_overflow_hold();
+    int mode;
+    int length;
+    int first = block_total;
+    int expected [TILES] = '{default: 4 * 16 * LANES};
+
+    stage_clipping(490, mode, length);
+    add_uniform_block(mode, length);
+    stage_overflow_stream(32, 1'b1);
+    stage_overflow_stream(32, 1'b1);
+    expect_overflows(first + 1, expected, "overflows at the limit");
+    expect_overflows(first + 2, expected, "overflows at the limit");
+    expect_all(COUNT_FROM, count_start, 0);
+    schedule_case(LONG_CLIPPING, 1);
+    schedule_case(first, 1);
+    for (int position = 0; position < 2; position++)
+      release_block(position, 1'b0);
+    wait_results();
+    settle();
+    checkpoint("clipping below the limit");
+
+    schedule_case(first + 1, 2);
+    for (int position = 2; position < 4; position++)
+      release_block(position, 1'b0);
+    wait_results();
+    settle();
+    if (counted_from(0, count_start) - int'(COUNTER_LIMIT) < 64)
+      fail("the overflows did not reach the limit with 64 to spare");
+    checkpoint("overflows at the limit");
+  endtask
+
+  // Clears of every tile while BF16 overflows stream in a mix of lanes, in
+  // ring order and against it, at two phases of the stream.
+  task automatic run_overflow_clears();
+    int first = block_total;
+    int request;
+    int latest;
+    int start;
+
+    for (int block = 0; block < 3; block++)
+      stage_overflow_stream(128, 1'b0);
+    expect_all(COUNT_FROM, count_start, 0);
+    schedule_case(first, 3);
+
+    for (int round = 0; round < 2; round++) begin
+      release_block(round, 1'b0);
+      wait (op_position == round && op_beat >= 96);
+      stop_operands();
+      repeat (16) @(posedge clk);
+      @(negedge ring_clk);
+      start = ring_edge + 1;
+      resume_operands(clk_edge + 2 + 3 * round);
+      latest = 0;
+      for (int index = 0; index < TILES; index++) begin
+        int tile = ring_position(round == 0 ? index : TILES - 1 - index);
+
+        send_clear(tile, SAT_COUNT_REGISTER, start + 8 + 4 * index, request);
+        expect_count(tile, COUNT_SPLIT, request);
+        latest = request > latest ? request : latest;
+      end
+      wait (ring_edge >= latest + 6);
+      stop_operands();
+      settle();
+      checkpoint($sformatf("clears in overflows, round %0d", round));
+      resume_operands(0);
+    end
+
+    release_block(2, 1'b0);
+    wait_results();
+    settle();
+    checkpoint("overflows after the clears");
+  endtask
+
+  // A ring reset drops a pending clear. The second of two clears 4 ring
+  // cycles apart finds the handshake busy, and the ring reset reaches the
+  // tile 5 ring edges after the first request, once the pending flag is
+  // set and before its request would rise, or at that edge. The first clear
+  // must land, and the count must keep every later event.
+  task automatic run_clear_pending_reset();
+    int tiles [2] = '{5, 2};
+    int at;
+    int request;
+    int second;
+
+    expect_all(COUNT_FROM, count_start, 0);
+    schedule_case(SHORT_CLIPPING, 1);
+    release_block(0, 1'b0);
+    wait (op_beat >= CLIPPING_RAMP + 64);
+    foreach (tiles[round]) begin
+      at = ring_edge + 3;
+      send_clear(tiles[round], SAT_COUNT_REGISTER, at, request);
+      expect_count(tiles[round], COUNT_SPLIT, request);
+      planned_ring_reset = request + round;
+      send_clear(tiles[round], SAT_COUNT_REGISTER, at + 4, second);
+      wait (ring_rst_n === 1'b0);
+      repeat (10) @(posedge ring_clk);
+      release_ring_reset();
+      wait_ring_reset_end();
+      stop_operands();
+      settle();
+      checkpoint($sformatf("pending clear of tile %0d in a ring reset", tiles[round]));
+      resume_operands(0);
+    end
+    wait_results();
+    settle();
+    checkpoint("end of the block");
+  endtask
+
+  // The run ring_overflows is ring and then every run above in turn, each
+  // after a core reset.
+  task automatic run_overflows(input string name);
+    string names [$] = '{"overflow_token0", "overflow_token1", "overflow_both", "overflow_lanes", "overflow_tie",
+                         "overflow_near", "overflow_infinite", "overflow_nan", "overflow_hold", "overflow_clears",
+                         "clear_pending_reset"};
+
+    if (name == "ring_overflows")
+      run_ring();
+    else
+      names = '{name};
+    foreach (names[index]) begin
+      if (index > 0 || name == "ring_overflows") begin
+        wait_results();
+        restart_core();
+      end
+      case (names[index])
+        "overflow_token0":   run_overflow_token(0);
+        "overflow_token1":   run_overflow_token(1);
+        "overflow_both":     run_overflow_both();
+        "overflow_lanes":    run_overflow_lanes();
+        "overflow_tie":      run_overflow_tie();
+        "overflow_near":     run_overflow_near();
+        "overflow_infinite": run_overflow_infinite();
+        "overflow_nan":      run_overflow_nan();
+        "overflow_hold":     run_overflow_hold();
+        "overflow_clears":   run_overflow_clears();
+        default:             run_clear_pending_reset();
+      endcase
+    end
+    finish_case(1'b0);
+  endtask
+
   // SEQUENCE
 
   real timeout_us = 100.0;
@@ -2470,11 +3030,12 @@
     void'($value$plusargs("test=%s", test));
     if ($value$plusargs("seed=%d", seed))
       random_state ^= 32'(seed) * 32'h9e3779b9;
-    if (test == "clears")
+    if (test == "clears" || test == "ring_overflows")
       timeout_us = 400.0;
     void'($value$plusargs("timeout_us=%f", timeout_us));
     void'($value$plusargs("cases=%s", case_set));
     void'($value$plusargs("count_latency=%d", count_latency));
+    void'($value$plusargs("revision=%d", revision));
     for (int tile = 0; tile < TILES; tile++)
       saturation_total[tile] = 0;
     $display("test %s, clk period %0.3f ns", test, period_ns);
@@ -2496,6 +3057,9 @@
       "single":       run_single();
       "clear_rest", "clear_sweep", "clear_repeat", "clear_layers", "clear_resets", "clear_hold", "clears":
                       run_clears(test);
+      "overflow_token0", "overflow_token1", "overflow_both", "overflow_lanes", "overflow_tie", "overflow_near",
+      "overflow_infinite", "overflow_nan", "overflow_hold", "overflow_clears", "clear_pending_reset", "ring_overflows":
+                      run_overflows(test);
       default:        fail({"unknown test ", test});
     endcase
     if (counters_in_reset)
