`timescale 1ns/1ps
module accumulate_loop_tb;

  localparam int TILES = 8;
  localparam int LANES = mve_pkg::LANES;
  localparam int INDEX_WIDTH = mve_pkg::ENGINE_INDEX_WIDTH;
  localparam int BLOCK_BEATS = 512;          // BLOCK_N at reset, N = 128
  localparam int SECOND_BLOCK_BEATS = 256;   // block 1 is left open
  localparam int LOOP_CYCLES = 4;
  localparam int TIMEOUT_CYCLES = 5000;

  localparam string INSTANCE [TILES] = '{"u_tile_w0", "u_tile_e0", "u_tile_w1", "u_tile_e1",
                                         "u_tile_w2", "u_tile_e2", "u_tile_w3", "u_tile_e3"};

  // CLOCKS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST

  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [INDEX_WIDTH-1:0] op_index = '0;
  logic [31:0]  op_act = '0;
  logic         op_sender_ready = 1'b0;
  logic         op_credit;
  logic         op_reset;
  logic         cb_credit;
  logic         cb_reset;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;

  mve_engine dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .op_valid        (op_valid),
    .op_index        (op_index),
    .op_act          (op_act),
    .op_sender_ready (op_sender_ready),
    .op_credit       (op_credit),
    .op_reset        (op_reset),
    .cb_valid        (1'b0),
    .cb_data         (64'd0),
    .cb_sender_ready (1'b0),
    .cb_credit       (cb_credit),
    .cb_reset        (cb_reset),
    .res_ready       (1'b1),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // ERRORS

  int errors = 0;
  int edge_count = 0;

  always @(posedge clk)
    edge_count++;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", edge_count, message);
  endfunction

  // REFERENCE

  // Activations are small integers, so every FP32 sum is exact and the
  // reference keeps integer sums per token.
  int sums [TILES][LANES][2][64][4];

  function automatic logic [31:0] float_of(int value);
    int magnitude;
    int exponent;
    if (value == 0)
      return 32'd0;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> exponent) > 1)
      exponent++;
    return {value < 0, 8'(127 + exponent), 23'((magnitude << (23 - exponent)) & 32'h7fffff)};
  endfunction

  function automatic int saturate(int value);
    return value > 32767 ? 32767 : (value < -32768 ? -32768 : value);
  endfunction

  function automatic logic [63:0] expected_word(int tile, int lane, int bank, int address, logic mode);
    int token [4];
    token = sums[tile][lane][bank][address];
    if (mode)
      return {16'(token[3]), 16'(token[2]), 16'(token[1]), 16'(token[0])};
    return {float_of(token[1]), float_of(token[0])};
  endfunction

  // Block 0 runs in BF16 and block 1 in INT8, which is written to MODE
  // during block 0.
  logic bank_mode [2] = '{1'b0, 1'b1};

  function automatic void accumulate(int tile, int lane, int bank, int address, logic [31:0] act);
    if (bank_mode[bank]) begin
      for (int token = 0; token < 4; token++)
        sums[tile][lane][bank][address][token] = saturate(sums[tile][lane][bank][address][token] +
                                                          int'($signed(act[8 * token +: 8])));
    end else begin
      sums[tile][lane][bank][address][0] += bf16_value(act[15:0]);
      sums[tile][lane][bank][address][1] += bf16_value(act[31:16]);
    end
  endfunction

  function automatic int bf16_value(logic [15:0] bits);
    int magnitude;
    if (bits[14:0] == 15'd0)
      return 0;
    magnitude = (32'h80 | bits[6:0]) >> (134 - bits[14:7]);
    return bits[15] ? -magnitude : magnitude;
  endfunction

  // STIMULUS

  function automatic logic [31:0] draw_act(logic mode);
    logic [31:0] act;
    if (mode)
      return $urandom;
    act[15:0] = float_of($urandom_range(16) - 8) >> 16;
    act[31:16] = float_of($urandom_range(16) - 8) >> 16;
    return act;
  endfunction

  int  credits = 0;
  int  beats_sent = 0;
  bit  measuring = 1'b0;
  bit  mode_written = 1'b0;
  int  gaps = 0;

  // The design's assertions are disabled by the synchronized resets, which
  // are unknown in the first cycles of a four-state run, so they are turned
  // on only once the reset has reached every tile.
  initial begin
    $assertoff(0, dut);
    repeat (10) @(posedge clk);
    $asserton(0, dut);
  end

  initial begin
    repeat (20) @(posedge ring_clk);
    #0.3 rst_n = 1'b1;
    #2.1 ring_rst_n = 1'b1;

    wait (op_reset === 1'b0);
    @(posedge clk);
    #0.1 op_sender_ready = 1'b1;
    measuring = 1'b1;
    while (dut.u_operand_buffer.bank_busy !== 2'b00) begin
      @(posedge clk);
      #0.1 credits += op_credit === 1'b1;
    end

    // Block 0 runs at one beat per cycle. Block 1 has idle cycles, so that
    // some reads also meet the write register and the bank.
    while (beats_sent < BLOCK_BEATS + SECOND_BLOCK_BEATS) begin
      logic second;
      @(posedge clk);
      #0.1;
      second = beats_sent >= BLOCK_BEATS;
      if (second && !mode_written)
        fail("block 1 is due before the MODE write has left the ring");
      op_valid = credits > 0 && !(second && $urandom_range(4) == 0);
      gaps += credits > 0 && !op_valid;
      // Channel 0 of every lane keeps one index for the whole run, so each
      // of its beats adds into the sum that the beat four beats earlier is
      // still writing back. The other channels draw their indices.
      if (op_valid) begin
        for (int lane = 0; lane < TILES * LANES; lane++)
          op_index[4 * lane +: 4] = beats_sent % 4 == 0 ? 4'(lane) : 4'($urandom);
        op_act = draw_act(second);
        credits--;
        beats_sent++;
      end
      credits += op_credit === 1'b1;
    end
    @(posedge clk);
    #0.1 op_valid = 1'b0;
  end

  // MODE WRITE

  task automatic ring_beat(logic valid, logic [7:0] data);
    @(posedge ring_clk);
    #0.2;
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  initial begin
    wait (beats_sent > 0);
    ring_beat(1'b1, {1'b1, 4'd8, 3'd0});
    ring_beat(1'b1, 8'h01);
    ring_beat(1'b1, 8'h00);
    ring_beat(1'b0, 8'h00);
  end

  initial begin
    int beat;
    beat = 0;
    wait (beats_sent > 0);
    while (beat < 3) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1)
        beat++;
    end
    mode_written = 1'b1;
  end

  // LANE PROBES

  logic [1:0]  read_enable [TILES][LANES];
  logic [5:0]  read_address [TILES][LANES][2];
  logic        result_valid [TILES][LANES];
  logic        result_bank [TILES][LANES];
  logic [5:0]  result_address [TILES][LANES];
  logic [63:0] result_data [TILES][LANES];
  logic [1:0]  bypass [TILES][LANES];
  event        compare_banks;
  int          words_compared = 0;

`define PROBE_TILE(TILE, NAME) \
  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe_``NAME \
    assign read_enable[TILE][lane] = {dut.NAME.g_lane[lane].u_lane.u_bank1.read_enable, \
                                      dut.NAME.g_lane[lane].u_lane.u_bank0.read_enable}; \
    assign read_address[TILE][lane][0] = dut.NAME.g_lane[lane].u_lane.u_bank0.read_address; \
    assign read_address[TILE][lane][1] = dut.NAME.g_lane[lane].u_lane.u_bank1.read_address; \
    assign result_valid[TILE][lane] = dut.NAME.g_lane[lane].u_lane.result_valid; \
    assign result_bank[TILE][lane] = dut.NAME.g_lane[lane].u_lane.result_bank; \
    assign result_address[TILE][lane] = dut.NAME.g_lane[lane].u_lane.result_address; \
    assign result_data[TILE][lane] = dut.NAME.g_lane[lane].u_lane.result_data; \
    assign bypass[TILE][lane] = {dut.NAME.g_lane[lane].u_lane.hit_written & ~dut.NAME.g_lane[lane].u_lane.hit_result & \
                                 dut.NAME.g_lane[lane].u_lane.l1_valid, \
                                 dut.NAME.g_lane[lane].u_lane.hit_result & dut.NAME.g_lane[lane].u_lane.l1_valid}; \
    always @(compare_banks) \
      for (int bank = 0; bank < 2; bank++) \
        for (int address = 0; address < 64; address++) begin \
          logic [63:0] word; \
          word = bank == 0 ? dut.NAME.g_lane[lane].u_lane.u_bank0.u_macro.memory[address] \
                           : dut.NAME.g_lane[lane].u_lane.u_bank1.u_macro.memory[address]; \
          words_compared++; \
          if (word !== expected_word(TILE, lane, bank, address, bank_mode[bank])) \
            fail($sformatf("%s lane %0d bank %0d address %h holds %h, expected %h", INSTANCE[TILE], lane, \
                           bank, address, word, expected_word(TILE, lane, bank, address, bank_mode[bank]))); \
        end \
  end

  `PROBE_TILE(0, u_tile_w0)
  `PROBE_TILE(1, u_tile_e0)
  `PROBE_TILE(2, u_tile_w1)
  `PROBE_TILE(3, u_tile_e1)
  `PROBE_TILE(4, u_tile_w2)
  `PROBE_TILE(5, u_tile_e2)
  `PROBE_TILE(6, u_tile_w3)
  `PROBE_TILE(7, u_tile_e3)

  // LOOP MEASUREMENT

  // Values seen at a falling edge were loaded at the last rising edge, and
  // inputs seen then are sampled at the next one.
  typedef struct {
    int          at_edge;
    logic        bank;
    logic [5:0]  address;
    logic [63:0] sum;
  } beat_t;

  beat_t at_port [TILES][LANES][$];
  beat_t in_loop [TILES][LANES][$];
  int    port_beats = 0;
  int    loop_min = 1000;
  int    loop_max = -1;
  int    results = 0;
  int    result_bypasses = 0;
  int    write_bypasses = 0;

  always @(negedge clk) begin
    if (measuring && op_valid === 1'b1 && op_reset === 1'b0) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int         bank;
          logic [5:0] address;
          bank = port_beats / BLOCK_BEATS;
          address = {2'(port_beats % 4), op_index[4 * (LANES * tile + lane) +: 4]};
          accumulate(tile, lane, bank, address, op_act);
          at_port[tile][lane].push_back('{edge_count + 1, 1'(bank), address,
                                          expected_word(tile, lane, bank, address, bank_mode[bank])});
        end
      end
      port_beats++;
    end

    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (measuring && read_enable[tile][lane][bank] !== 1'b0) begin
            beat_t beat;
            if (at_port[tile][lane].size() == 0) begin
              fail($sformatf("%s lane %0d bank %0d reads without a beat", INSTANCE[tile], lane, bank));
              continue;
            end
            beat = at_port[tile][lane].pop_front();
            if (beat.bank !== 1'(bank) || read_address[tile][lane][bank] !== beat.address)
              fail($sformatf("%s lane %0d reads bank %0d address %h, beat has bank %0d address %h",
                             INSTANCE[tile], lane, bank, read_address[tile][lane][bank], beat.bank, beat.address));
            beat.at_edge = edge_count + 1;
            in_loop[tile][lane].push_back(beat);
          end
        end

        if (measuring && result_valid[tile][lane] !== 1'b0) begin
          beat_t beat;
          int    loop;
          if (in_loop[tile][lane].size() == 0) begin
            fail($sformatf("%s lane %0d result register loads without a read", INSTANCE[tile], lane));
            continue;
          end
          beat = in_loop[tile][lane].pop_front();
          loop = edge_count - beat.at_edge;
          loop_min = loop < loop_min ? loop : loop_min;
          loop_max = loop > loop_max ? loop : loop_max;
          results++;
          if (loop != LOOP_CYCLES)
            fail($sformatf("%s lane %0d sum of bank %0d address %h reaches the result register %0d edges after its read",
                           INSTANCE[tile], lane, beat.bank, beat.address, loop));
          if (result_bank[tile][lane] !== beat.bank || result_address[tile][lane] !== beat.address ||
              result_data[tile][lane] !== beat.sum)
            fail($sformatf("%s lane %0d result register holds bank %0d address %h sum %h, expected bank %0d address %h sum %h",
                           INSTANCE[tile], lane, result_bank[tile][lane], result_address[tile][lane],
                           result_data[tile][lane], beat.bank, beat.address, beat.sum));
        end

        if (measuring) begin
          result_bypasses += bypass[tile][lane][0] === 1'b1;
          write_bypasses += bypass[tile][lane][1] === 1'b1;
        end
      end
    end
  end

  // VERDICT

  initial begin
    wait (beats_sent == BLOCK_BEATS + SECOND_BLOCK_BEATS);
    repeat (20) @(posedge clk);
    @(negedge clk);

    // No codebook set is sent, so block 0 waits for its drain and both
    // banks still hold their sums.
    ->compare_banks;
    #0.01;

    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        if (at_port[tile][lane].size() != 0 || in_loop[tile][lane].size() != 0)
          fail($sformatf("%s lane %0d has beats that never reached the result register", INSTANCE[tile], lane));
    if (results != TILES * LANES * (BLOCK_BEATS + SECOND_BLOCK_BEATS))
      fail($sformatf("%0d sums reached the result registers, expected %0d", results,
                     TILES * LANES * (BLOCK_BEATS + SECOND_BLOCK_BEATS)));
    if (words_compared != TILES * LANES * 2 * 64)
      fail($sformatf("%0d bank words compared, expected %0d", words_compared, TILES * LANES * 2 * 64));
    if (result_bypasses == 0 || write_bypasses == 0)
      fail("a bypass path was never used");

    $display("%0d beats, %0d idle cycles in block 1, %0d sums and %0d bank words checked in %0d lanes", port_beats,
             gaps, results, words_compared, TILES * LANES);
    $display("reads bypassed from the result register %0d, from the write register %0d", result_bypasses,
             write_bypasses);
    $display("read to result register: %0d to %0d edges", loop_min, loop_max);
    if (loop_min == loop_max)
      $display("FIGURE accumulate_loop_cycles %0d", loop_max);
    if (errors == 0) begin
      $display("ACCUMULATE LOOP PASS");
    end else begin
      $display("ACCUMULATE LOOP FAIL: %0d errors", errors);
      $error("accumulate loop");
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("ACCUMULATE LOOP FAIL: time-out after %0d cycles with %0d beats sent", TIMEOUT_CYCLES, beats_sent);
    $error("time-out");
    $finish;
  end

endmodule
