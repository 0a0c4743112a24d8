`timescale 1ns/1ps
module engine_resets_tb;

  localparam int TILES = 8;
  localparam int LANES = mve_pkg::LANES;
  localparam int INDEX_WIDTH = mve_pkg::ENGINE_INDEX_WIDTH;
  localparam int SET_BEATS = mve_pkg::CB_BEATS_PER_SET;
  localparam int WORDS_BF16 = TILES * mve_pkg::TILE_WORDS_BF16;
  localparam int WORDS_INT8 = TILES * mve_pkg::TILE_WORDS_INT8;
  localparam int MAX_BLOCKS = 16;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_CODEBOOK = 16 * 640;
  localparam int MAX_RESULTS = 4096;
  localparam int CREDITS = 8;
  localparam int RING_LATENCY = 10;        // ring_clk cycles from ring_in to ring_out
  localparam int RING_RESET_EDGES = 4;     // ring_clk edges from ring_rst_n high to the ring out of reset
  localparam int CONFIG_MARGIN = 20;       // clk cycles from a configuration write leaving ring_out to its block
  localparam int COUNT_LATENCY = 11;       // clk cycles from a beat at the operand port to its count
  localparam int STATUS_AGE = 12;          // ring_clk cycles, the oldest copy that a status read may return
  localparam int CORE_RESET_RING = 3;      // ring_clk cycles, the shortest core reset
  localparam int COUNTING_BEATS = 64;      // clipping beats before a reset and before the reads after it
  localparam int READ_ROUNDS = 2;          // bursts of SAT_COUNT reads after a core reset of minimum width
  localparam int WORD_WAIT = 4000;         // clk cycles for a block's last word after its last beat
  localparam int EXTRA_WORD_WINDOW = 300;  // clk cycles watched for words after the last expected one
  localparam int LATE_SET = 200;           // clk cycles from the last beat of block 0 to its set in ring_reset
  localparam int ASSERTION_HOLD = 20;      // clk cycles from the first rst_n rise to the design's assertions
  localparam int RING_POSITION [TILES] = '{0, 1, 3, 2, 4, 5, 7, 6};

  localparam logic [3:0] MASTER = 4'd8;
  localparam logic [2:0] MODE_REGISTER = 3'd0;
  localparam logic [2:0] BLOCK_N_REGISTER = 3'd1;
  localparam logic [2:0] STATUS_REGISTER = 3'd2;
  localparam logic [2:0] SAT_COUNT_REGISTER = 3'd1;
  localparam logic [2:0] CB_WAITS_REGISTER = 3'd2;
  localparam int BF16 = 0;
  localparam int INT8 = 1;

  // CLOCKS

  localparam real CLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // The ring clock starts 1.3 ns late so that its edges drift against clk.
  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST

  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   op_valid = 1'b0;
  logic [INDEX_WIDTH-1:0] op_index = '0;
  logic [31:0]            op_act = '0;
  logic                   op_credit;
  logic                   op_reset;
  logic                   cb_valid = 1'b0;
  logic [63:0]            cb_data = '0;
  logic                   cb_credit;
  logic                   cb_reset;
  logic                   res_valid;
  logic [63:0]            res_data;
  logic                   ring_in_valid = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic [15:0]            scan_out;

  mve_engine dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .op_valid        (op_valid),
    .op_index        (op_index),
    .op_act          (op_act),
    .op_sender_ready (1'b1),
    .op_credit       (op_credit),
    .op_reset        (op_reset),
    .cb_valid        (cb_valid),
    .cb_data         (cb_data),
    .cb_sender_ready (1'b1),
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

  mve_port_checker port_checker (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .op_valid        (op_valid),
    .op_sender_ready (1'b1),
    .op_credit       (op_credit),
    .op_reset        (op_reset),
    .cb_valid        (cb_valid),
    .cb_sender_ready (1'b1),
    .cb_credit       (cb_credit),
    .cb_reset        (cb_reset),
    .res_ready       (1'b1),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // The design's assertions wait until the first core reset has reached
  // every tile, because registers start at random values.
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b1);
    repeat (ASSERTION_HOLD) @(posedge clk);
    $asserton(0, dut);
  end

  // ERRORS AND END OF RUN

  string test = "core_reset";
  int    errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void end_run();
    if (errors == 0)
      $display("RESETS PASS %s", test);
    else
      $display("RESETS FAIL %s: %0d errors", test, errors);
    $finish;
  endfunction

  // CASE DATA

  logic [19:0]             block_mem [MAX_BLOCKS];
  logic [INDEX_WIDTH+31:0] operand_mem [MAX_BEATS];
  logic [63:0]             codebook_mem [MAX_CODEBOOK];
  logic [63:0]             result_mem [MAX_RESULTS];
  logic [19:0]             status_mem [TILES];
  logic [31:0]             count_mem [3];

  int block_mode [MAX_BLOCKS];
  int block_length [MAX_BLOCKS];
  int operand_base [MAX_BLOCKS];
  int result_base [MAX_BLOCKS];
  int result_words [MAX_BLOCKS];
  int block_total = 0;
  int operand_total = 0;
  int result_total = 0;

  // Entries that a file must fill are first set to all ones, which no case
  // holds there, because a missing file is only a warning in some simulators.
  task automatic load_case(input string folder, output int first);
    int blocks;
    int beats = 0;
    int words = 0;

    count_mem = '{default: '1};
    $readmemh({folder, "/counts.hex"}, count_mem);
    blocks = count_mem[0];
    if (count_mem[2] == '1 || blocks == 0 || block_total + blocks > MAX_BLOCKS || operand_total + count_mem[1] > MAX_BEATS ||
        result_total + count_mem[2] > MAX_RESULTS || SET_BEATS * (block_total + blocks) > MAX_CODEBOOK) begin
      fail({"no case files in ", folder, ", or too many for the tables"});
      end_run();
    end

    block_mem[block_total + blocks - 1] = '1;
    operand_mem[operand_total + count_mem[1] - 1] = '1;
    codebook_mem[SET_BEATS * (block_total + blocks) - 1] = '1;
    result_mem[result_total + count_mem[2] - 1] = '1;
    status_mem[TILES - 1] = '1;
    $readmemh({folder, "/blocks.hex"}, block_mem, block_total);
    $readmemh({folder, "/operands.hex"}, operand_mem, operand_total);
    $readmemh({folder, "/codebook.hex"}, codebook_mem, SET_BEATS * block_total);
    $readmemh({folder, "/results.hex"}, result_mem, result_total);
    $readmemh({folder, "/status.hex"}, status_mem);
    if (block_mem[block_total + blocks - 1] == '1 || operand_mem[operand_total + count_mem[1] - 1] == '1 ||
        codebook_mem[SET_BEATS * (block_total + blocks) - 1] == '1 || result_mem[result_total + count_mem[2] - 1] == '1 ||
        status_mem[TILES - 1] == '1) begin
      fail({"a missing or short data file in ", folder});
      end_run();
    end

    first = block_total;
    for (int block = first; block < first + blocks; block++) begin
      block_mode[block] = int'(block_mem[block][19:16]);
      block_length[block] = int'(block_mem[block][15:0]);
      operand_base[block] = operand_total + beats;
      result_base[block] = result_total + words;
      result_words[block] = block_mode[block] == INT8 ? WORDS_INT8 : WORDS_BF16;
      beats += 4 * block_length[block];
      words += result_words[block];
    end
    if (beats != count_mem[1] || words != count_mem[2]) begin
      fail($sformatf("%s: blocks.hex gives %0d beats and %0d words, counts.hex %0d and %0d", folder, beats, words,
                     count_mem[1], count_mem[2]));
      end_run();
    end
    block_total += blocks;
    operand_total += beats;
    result_total += words;
  endtask

  function automatic string block_name(int block);
    return $sformatf("%s, N = %0d", block_mode[block] == INT8 ? "INT8" : "BF16", block_length[block]);
  endfunction

  // CLOCK DOMAIN

  // Blocks since the last core reset, as indices into the block table. The
  // senders and the result check each walk it.
  int  schedule [$];
  int  op_released = 0;
  int  cb_released = 1 << 30;

  int  cycle = 0;
  real clk_time [$];          // time of every rising edge of clk
  int  clipping_block = -1;
  int  clipping_beat = 0;     // first beat of the clipping block that clips in every lane
  int  clipping_cycles [$];   // edges that sampled such beats
  logic op_clips = 1'b0;

  // A port sends and judges nothing before its reset output has first been
  // high, because registers start at random values.
  bit  op_reset_acted = 1'b0;
  bit  cb_reset_acted = 1'b0;
  int  op_credits = 0;
  int  op_position = 0;
  int  op_beat = 0;
  int  progress_cycle = 0;
  int  credit_cycles [$];     // edges that launched credits since the core reset
  int  cb_credits = 0;
  int  cb_position = 0;
  int  cb_beat = 0;
  int  res_position = 0;
  int  res_word = 0;
  int  counted_from = 0;      // first schedule position whose words block_received counts
  int  block_received = 0;    // words since then, and any after the schedule
  int  block_mismatches = 0;
  string first_mismatch;

  always @(posedge clk) begin
    cycle++;
    clk_time.push_back($realtime);
    if (op_valid && op_clips)
      clipping_cycles.push_back(cycle);
  end

  function automatic void send_operand();
    int block;

    if (op_credits == 0 || op_position >= schedule.size() || (op_beat == 0 && op_position >= op_released)) begin
      op_valid <= 1'b0;
      return;
    end
    block = schedule[op_position];
    op_valid <= 1'b1;
    {op_act, op_index} <= operand_mem[operand_base[block] + op_beat];
    op_clips <= block == clipping_block && op_beat >= clipping_beat;
    op_credits--;
    progress_cycle = cycle;
    op_beat++;
    if (op_beat == 4 * block_length[block]) begin
      op_beat = 0;
      op_position++;
    end
  endfunction

  function automatic void send_codebook();
    if (cb_credits == 0 || cb_position >= schedule.size() || cb_position >= cb_released) begin
      cb_valid <= 1'b0;
      return;
    end
    cb_valid <= 1'b1;
    cb_data <= codebook_mem[SET_BEATS * schedule[cb_position] + cb_beat];
    cb_credits--;
    cb_beat++;
    if (cb_beat == SET_BEATS) begin
      cb_beat = 0;
      cb_position++;
    end
  endfunction

  // res_ready is always high, so a word seen here moves at the next edge.
  function automatic void take_result();
    logic [63:0] expected;

    if (res_valid !== 1'b1)
      return;
    progress_cycle = cycle;
    block_received++;
    if (res_position >= schedule.size())
      return;
    expected = result_mem[result_base[schedule[res_position]] + res_word];
    if (res_data !== expected) begin
      if (block_mismatches == 0)
        first_mismatch = $sformatf("word %0d is %h, expected %h", res_word, res_data, expected);
      block_mismatches++;
    end
    res_word++;
    if (res_word == result_words[schedule[res_position]]) begin
      res_word = 0;
      res_position++;
    end
  endfunction

  // Inputs are set at the falling edge for the next rising edge. A credit
  // seen now is spent from the next cycle on.
  always @(negedge clk) begin
    op_reset_acted |= op_reset === 1'b1;
    cb_reset_acted |= cb_reset === 1'b1;

    if (op_reset !== 1'b0 || !op_reset_acted) begin
      op_valid <= 1'b0;
      op_clips <= 1'b0;
      op_credits = 0;
      op_position = 0;
      op_beat = 0;
      res_position = 0;
      res_word = 0;
      credit_cycles.delete();
    end else begin
      send_operand();
      if (op_credit === 1'b1) begin
        op_credits++;
        credit_cycles.push_back(cycle);
      end
      take_result();
    end

    if (cb_reset !== 1'b0 || !cb_reset_acted) begin
      cb_valid <= 1'b0;
      cb_credits = 0;
      cb_position = 0;
      cb_beat = 0;
    end else begin
      send_codebook();
      if (cb_credit === 1'b1)
        cb_credits++;
    end
  end

  // RING

  int          ring_edge = 0;
  real         ring_time [int];        // time of every rising edge of ring_clk
  logic [23:0] ring_frames [int];      // frames at ring_out, by the edge that sampled their header at ring_in
  logic [7:0]  out_beat [3];
  int          out_count = 0;
  int          out_edge;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_time[ring_edge] = $realtime;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      out_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (out_count == 0)
        out_edge = ring_edge + 1;
      if (out_count < 3)
        out_beat[out_count] = ring_out_data;
      out_count++;
      if (out_count == 3)
        ring_frames[out_edge - RING_LATENCY] = {out_beat[2], out_beat[1], out_beat[0]};
    end else begin
      out_count = 0;
    end
  end

  // Sends one frame and leaves ring_in_valid low for the following cycle.
  // Returns the edge that samples the header.
  task automatic ring_send(input logic [7:0] header, input logic [15:0] data, output int header_edge);
    @(negedge ring_clk);
    header_edge = ring_edge + 1;
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(negedge ring_clk);
    ring_in_data <= data[7:0];
    @(negedge ring_clk);
    ring_in_data <= data[15:8];
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'd0;
  endtask

  // Returns once the frame has left ring_out.
  task automatic ring_collect(input int header_edge, input logic [7:0] header, output logic [15:0] value);
    for (int count = 0; count < 3 * RING_LATENCY && !ring_frames.exists(header_edge); count++)
      @(negedge ring_clk);
    if (!ring_frames.exists(header_edge)) begin
      fail($sformatf("frame %h sampled at ring edge %0d never left ring_out", header, header_edge));
      value = 'x;
      return;
    end
    if (ring_frames[header_edge][7:0] !== header)
      fail($sformatf("frame %h left ring_out with header %h", header, ring_frames[header_edge][7:0]));
    value = ring_frames[header_edge][23:8];
  endtask

  task automatic ring_read(input logic [3:0] node, input logic [2:0] register, output logic [15:0] value);
    int header_edge;

    ring_send({1'b0, node, register}, 16'h0000, header_edge);
    ring_collect(header_edge, {1'b0, node, register}, value);
  endtask

  task automatic ring_write(input logic [3:0] node, input logic [2:0] register, input logic [15:0] value);
    int          header_edge;
    logic [15:0] passed;

    ring_send({1'b1, node, register}, value, header_edge);
    ring_collect(header_edge, {1'b1, node, register}, passed);
  endtask

  // Frames one idle cycle apart, then their values
  task automatic ring_burst(input logic [7:0] headers [$], output logic [15:0] values [$], output int edges [$]);
    logic [15:0] value;

    edges.delete();
    values.delete();
    foreach (headers[index]) begin
      int header_edge;
      ring_send(headers[index], 16'h0000, header_edge);
      edges.push_back(header_edge);
    end
    foreach (headers[index]) begin
      ring_collect(edges[index], headers[index], value);
      values.push_back(value);
    end
  endtask

  // CONFIGURATION

  int held_mode = 0;
  int held_length = 128;

  task automatic write_config(input int mode, input int length);
    bit written = 1'b0;

    if (length != held_length) begin
      ring_write(MASTER, BLOCK_N_REGISTER, 16'(length - 1));
      held_length = length;
      written = 1'b1;
    end
    if (mode != held_mode) begin
      ring_write(MASTER, MODE_REGISTER, 16'(mode));
      held_mode = mode;
      written = 1'b1;
    end
    if (written)
      repeat (CONFIG_MARGIN) @(posedge clk);
  endtask

  // RESETS AND WAITS

  task automatic assert_core_reset();
    @(posedge clk);
    #0.2 rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  // A new schedule starts while the senders are held in reset.
  task automatic new_schedule();
    wait (op_reset === 1'b1 && cb_reset === 1'b1);
    @(posedge clk);
    schedule.delete();
    op_released = 0;
  endtask

  task automatic power_on_reset();
    repeat (20) @(posedge ring_clk);
    @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    release_core_reset();
    wait (op_reset === 1'b0 && cb_reset === 1'b0);
    repeat (16) @(posedge ring_clk);
  endtask

  // Waits for every word of the schedule, then watches for more. Reports
  // whether all came and none after them.
  task automatic wait_words(input string what, output bit complete);
    int expected = 0;

    for (int position = counted_from; position < schedule.size(); position++)
      expected += result_words[schedule[position]];

    complete = 1'b0;
    progress_cycle = cycle;
    while (!(op_position >= schedule.size() && res_position >= schedule.size()) && cycle - progress_cycle <= WORD_WAIT)
      @(posedge clk);
    while (res_position >= schedule.size() && cycle - progress_cycle <= EXTRA_WORD_WINDOW)
      @(posedge clk);
    if (op_position < schedule.size())
      fail($sformatf("%s: no credit for beat %0d of the block at %0d in %0d cycles", what, op_beat, op_position,
                     WORD_WAIT));
    else if (res_position < schedule.size())
      fail($sformatf("%s: %0d result words, then none for %0d cycles, %0d expected", what, block_received, WORD_WAIT,
                     expected));
    else if (block_received != expected)
      fail($sformatf("%s: %0d result words, %0d expected", what, block_received, expected));
    else
      complete = 1'b1;
    if (block_mismatches > 0) begin
      fail($sformatf("%s: %0d result words differ from the model's, the first: %s", what, block_mismatches, first_mismatch));
      complete = 1'b0;
    end
  endtask

  // Sends one block and checks its words against the model's.
  task automatic run_block(input int block, input string what, output bit complete);
    counted_from = schedule.size();
    block_received = 0;
    block_mismatches = 0;
    schedule.push_back(block);
    op_released = schedule.size();
    wait_words(what, complete);
  endtask

  // CORE RESET ALONE

  // The ring side is written during a core reset. The first block after the
  // reset must use what the ring side holds, not what the core held before.
  task automatic run_core_reset();
    int          first;
    int          block_before [$];
    int          block_after [$];
    logic [2:0]  register [$];
    int          write_delay [$];
    int          release_delay [$];
    int          failed_trials = 0;

    load_case({case_root(), "modes"}, first);

    // MODE from INT8 to BF16 at N = 32, then BLOCK_N from 16 to 32 in INT8
    block_before = '{first + 3, first + 3, first + 3, first + 3, first + 3, first + 5, first + 5, first + 5};
    block_after = '{first + 2, first + 2, first + 2, first + 2, first + 2, first + 3, first + 3, first + 3};
    register = '{MODE_REGISTER, MODE_REGISTER, MODE_REGISTER, MODE_REGISTER, MODE_REGISTER,
                 BLOCK_N_REGISTER, BLOCK_N_REGISTER, BLOCK_N_REGISTER};
    write_delay = '{8, 30, 19, 8, 13, 8, 30, 22};
    release_delay = '{1, 20, 1, 20, 7, 1, 20, 11};

    foreach (block_before[trial]) begin
      string       what;
      string       written;
      bit          complete;
      logic [15:0] value;
      int          release_cycle;

      written = register[trial] == MODE_REGISTER ? "MODE" : "BLOCK_N";
      what = $sformatf("core reset %0d (%s written %0d ring cycles into it, released %0d after the frame left)",
                       trial, written, write_delay[trial], release_delay[trial]);

      // the block before the reset, to its last word
      write_config(block_mode[block_before[trial]], block_length[block_before[trial]]);
      run_block(block_before[trial], {what, ", the block before it (", block_name(block_before[trial]), ")"}, complete);

      // the write during the reset
      assert_core_reset();
      new_schedule();
      repeat (write_delay[trial] - 1) @(posedge ring_clk);
      if (register[trial] == MODE_REGISTER) begin
        ring_write(MASTER, MODE_REGISTER, 16'(block_mode[block_after[trial]]));
        held_mode = block_mode[block_after[trial]];
      end else begin
        ring_write(MASTER, BLOCK_N_REGISTER, 16'(block_length[block_after[trial]] - 1));
        held_length = block_length[block_after[trial]];
      end
      repeat (release_delay[trial]) @(posedge ring_clk);
      release_core_reset();
      release_cycle = cycle;

      // block 0 from the cycle after the first credit, with the ring side read back
      counted_from = 0;
      block_received = 0;
      block_mismatches = 0;
      schedule.push_back(block_after[trial]);
      op_released = 1;
      ring_read(MASTER, register[trial], value);
      if (value !== (register[trial] == MODE_REGISTER ? 16'(held_mode) : 16'(held_length - 1)))
        fail($sformatf("%s: %s read %h after the write", what, written, value));
      wait_words({what, ", block 0 after it (", block_name(block_after[trial]), ")"}, complete);
      if (credit_cycles.size() < CREDITS || credit_cycles[CREDITS - 1] - credit_cycles[0] != CREDITS - 1) begin
        fail($sformatf("%s: the initial credits were not 8 in 8 cycles", what));
        complete = 1'b0;
      end
      if (complete)
        $display("%s: first credit %0d cycles after rst_n rose, the %0d words of block 0 as the model gives",
                 what, credit_cycles[0] - release_cycle, block_received);
      else if (block_mode[block_after[trial]] == BF16 && block_received == WORDS_INT8)
        $display("%s: block 0 gave as many words as an INT8 block, so it ran in the mode held before the reset", what);

      // A failed trial may leave blocks in flight, so a plain core reset follows.
      if (!complete) begin
        failed_trials++;
        assert_core_reset();
        new_schedule();
        repeat (20) @(posedge ring_clk);
        release_core_reset();
        wait (op_reset === 1'b0 && cb_reset === 1'b0);
        repeat (20) @(posedge ring_clk);
      end
    end
    if (failed_trials > 0)
      fail($sformatf("%0d of %0d core reset trials failed", failed_trials, block_before.size()));
  endtask

  // RING RESET ALONE

  // A status read at the first ring edge that serves frames after a ring
  // reset must return a copy no older than STATUS_AGE ring cycles, while
  // every tile's SAT_COUNT rises by L in every clk cycle.
  int ring_reset_length [$] = '{25, 40, 31, 37, 28, 34, 26, 39};

  // The core's count at a time, from the beats that clip in every lane
  function automatic int count_at(real at);
    int beats = 0;

    foreach (clipping_cycles[index])
      if (clipping_cycles[index] + COUNT_LATENCY <= clk_time.size() &&
          clk_time[clipping_cycles[index] + COUNT_LATENCY - 1] <= at)
        beats++;
    return LANES * beats;
  endfunction

  // Ring cycles from when the core last held a count to a time, or 0 if it
  // still held it then
  function automatic real count_age(int count, real at);
    int index = count / LANES;

    if (index >= clipping_cycles.size() || clipping_cycles[index] + COUNT_LATENCY > clk_time.size())
      return 0.0;
    if (clk_time[clipping_cycles[index] + COUNT_LATENCY - 1] >= at)
      return 0.0;
    return (at - clk_time[clipping_cycles[index] + COUNT_LATENCY - 1]) / RING_PERIOD;
  endfunction

  // Block 1 of the clipping case clips in every lane from clipping_beat on.
  task automatic load_clipping(output int first, output int saturation [TILES]);
    load_case({clipping_root, "clipping"}, first);
    for (int tile = 0; tile < TILES; tile++)
      saturation[tile] = int'(status_mem[tile]);
    clipping_block = first + 1;
    clipping_beat = 4 * block_length[clipping_block] - saturation[0] / LANES;
    for (int tile = 0; tile < TILES; tile++)
      if (saturation[tile] != saturation[0] || saturation[0] % LANES != 0 || clipping_beat < 0) begin
        fail($sformatf("the clipping case gives tile %0d a count of %0d, which is not %0d beats in every lane", tile,
                       saturation[tile], saturation[0] / LANES));
        end_run();
      end
  endtask

  task automatic run_ring_reset();
    int          first;
    int          saturation [TILES];
    logic [7:0]  headers [$];
    logic [15:0] values [$];
    int          edges [$];
    logic [15:0] waits [TILES];
    logic [15:0] status_expected;
    bit          complete;

    load_clipping(first, saturation);

    // Block 0's set is held back, so that every tile's drain waits for it.
    cb_released = 0;
    write_config(block_mode[first], block_length[first]);
    schedule.push_back(first);
    op_released = 1;
    wait (op_position >= 1);
    repeat (LATE_SET) @(posedge clk);
    cb_released = 1 << 30;
    write_config(block_mode[first + 1], block_length[first + 1]);
    schedule.push_back(first + 1);
    op_released = 2;

    // counts before the ring resets
    wait (clipping_cycles.size() >= 64);
    headers = '{{1'b0, MASTER, STATUS_REGISTER}};
    for (int tile = 0; tile < TILES; tile++)
      headers.push_back({1'b0, 4'(tile), CB_WAITS_REGISTER});
    ring_burst(headers, values, edges);
    status_expected = values[0];
    if (status_expected !== 16'h0102)
      fail($sformatf("STATUS read %h during block 1, expected 0102", status_expected));
    for (int tile = 0; tile < TILES; tile++) begin
      waits[tile] = values[tile + 1];
      if (waits[tile] === 16'd0 || $isunknown(waits[tile]))
        fail($sformatf("tile %0d CB_WAITS read %h after a late set", tile, waits[tile]));
    end

    foreach (ring_reset_length[trial]) begin
      int    tile = trial % TILES;
      int    node_edge;
      int    lowest;
      int    highest;
      real   age;
      string what;

      what = $sformatf("ring reset %0d (%0d ring cycles)", trial, ring_reset_length[trial]);
      @(posedge ring_clk);
      #1.0 ring_rst_n = 1'b0;
      repeat (ring_reset_length[trial]) @(posedge ring_clk);
      #1.0 ring_rst_n = 1'b1;
      held_mode = 0;
      held_length = 128;
      repeat (RING_RESET_EDGES) @(posedge ring_clk);

      headers = '{{1'b0, 4'(tile), SAT_COUNT_REGISTER}, {1'b0, MASTER, STATUS_REGISTER},
                  {1'b0, 4'(tile), CB_WAITS_REGISTER}};
      ring_burst(headers, values, edges);

      // The header is in the node's register from the edge after the entry
      // register's, and the node takes the copy at the edge after that.
      node_edge = edges[0] + 1 + RING_POSITION[tile];
      lowest = count_at(ring_time[node_edge] - STATUS_AGE * RING_PERIOD);
      highest = count_at(ring_time[node_edge + 1]);
      age = count_age(int'(values[0]), ring_time[node_edge]);
      if ($isunknown(values[0]) || int'(values[0]) < lowest)
        fail($sformatf("%s: tile %0d SAT_COUNT read %0d in the first ring cycle after it, while the core counted %0d %0d ring cycles before the header reached the node, so the copy is %0.1f ring cycles old",
                       what, tile, values[0], lowest, STATUS_AGE, age));
      else if (int'(values[0]) > highest || values[0] % LANES != 0)
        fail($sformatf("%s: tile %0d SAT_COUNT read %0d, which the core never counted (%0d when the node took its copy)",
                       what, tile, values[0], highest));
      else
        $display("%s: tile %0d SAT_COUNT %0d, %0d to %0d allowed, copy %0.1f ring cycles old", what, tile, values[0],
                 lowest, highest, age);
      if (values[1] !== status_expected)
        fail($sformatf("%s: STATUS read %h in the second frame after it, expected %h", what, values[1], status_expected));
      if (values[2] !== waits[tile])
        fail($sformatf("%s: tile %0d CB_WAITS read %h in the third frame after it, %h before it", what, tile, values[2],
                       waits[tile]));
      repeat (4) @(posedge ring_clk);
    end
    if (op_position >= schedule.size())
      fail("the clipping block ended before the last ring reset");

    // the whole stream against the model
    wait_words("ring resets, the clipping case", complete);
    headers = '{{1'b0, MASTER, STATUS_REGISTER}};
    for (int tile = 0; tile < TILES; tile++) begin
      headers.push_back({1'b0, 4'(tile), SAT_COUNT_REGISTER});
      headers.push_back({1'b0, 4'(tile), CB_WAITS_REGISTER});
    end
    ring_burst(headers, values, edges);
    if (values[0] !== 16'h0202)
      fail($sformatf("STATUS read %h after the last block, expected 0202", values[0]));
    for (int tile = 0; tile < TILES; tile++) begin
      if (values[2 * tile + 1] !== 16'(saturation[tile]))
        fail($sformatf("tile %0d SAT_COUNT read %0d after the last block, the model gives %0d", tile,
                       values[2 * tile + 1], saturation[tile]));
      if (values[2 * tile + 2] !== waits[tile])
        fail($sformatf("tile %0d CB_WAITS read %h after the last block, %h before", tile, values[2 * tile + 2],
                       waits[tile]));
    end
  endtask

  // CORE RESET OF MINIMUM WIDTH

  // rst_n is low for exactly CORE_RESET_RING ring cycles while every tile
  // counts, from a different point of the ring cycle in each trial. Once the
  // tiles count again, every SAT_COUNT read must return a count of the new
  // block no older than STATUS_AGE ring cycles.
  real minimum_reset_phase [$] = '{0.2, 0.6, 1.0, 1.4, 1.8, 2.2, 2.6, 3.0, 3.4, 3.8, 4.2, 4.6};

  // Checks a SAT_COUNT read against the counts since the last core reset and
  // returns the copy's age in ring cycles.
  function automatic real check_count(string what, int tile, logic [15:0] value, int header_edge);
    int node_edge = header_edge + 1 + RING_POSITION[tile];
    int lowest = count_at(ring_time[node_edge] - STATUS_AGE * RING_PERIOD);
    int highest = count_at(ring_time[node_edge + 1]);
    real age = count_age(int'(value), ring_time[node_edge]);

    if ($isunknown(value) || int'(value) < lowest)
      fail($sformatf("%s: tile %0d SAT_COUNT read %0d, while the core counted %0d %0d ring cycles before the header reached the node, so the copy is %0.1f ring cycles old",
                     what, tile, value, lowest, STATUS_AGE, age));
    else if (int'(value) > highest || value % LANES != 0)
      fail($sformatf("%s: tile %0d SAT_COUNT read %0d, which the core never counted since the reset (%0d when the node took its copy)",
                     what, tile, value, highest));
    return age;
  endfunction

  task automatic run_minimum_core_reset();
    int          first;
    int          clipping;
    int          saturation [TILES];
    logic [7:0]  headers [$];
    logic [15:0] values [$];
    int          edges [$];
    bit          complete;
    int          errors_before;

    load_clipping(first, saturation);
    clipping = first + 1;
    write_config(block_mode[clipping], block_length[clipping]);
    schedule.push_back(clipping);
    op_released = 1;

    foreach (minimum_reset_phase[trial]) begin
      string what;
      real   reset_start;
      real   age;
      real   youngest = STATUS_AGE;
      real   oldest = 0.0;
      real   age_total = 0.0;
      int    reads = 0;
      int    lowest_read = 1 << 30;
      int    highest_read = 0;

      errors_before = errors;
      what = $sformatf("minimum core reset %0d (rst_n low %0.1f ns from %0.1f ns after a ring edge)", trial,
                       CORE_RESET_RING * RING_PERIOD, minimum_reset_phase[trial]);

      // the reset while every tile counts
      wait (clipping_cycles.size() >= COUNTING_BEATS);
      if (op_position >= schedule.size())
        fail($sformatf("%s: the clipping block ended before the reset", what));
      @(posedge ring_clk);
      #(minimum_reset_phase[trial]);
      rst_n = 1'b0;
      reset_start = $realtime;

      // The schedule and the count history start again while the senders
      // are held, and the reset still ends at its exact width.
      new_schedule();
      clipping_cycles.delete();
      counted_from = 0;
      block_received = 0;
      block_mismatches = 0;
      schedule.push_back(clipping);
      op_released = 1;
      if ($realtime >= reset_start + CORE_RESET_RING * RING_PERIOD)
        fail($sformatf("%s: op_reset and cb_reset rose only %0.3f ns into the reset", what, $realtime - reset_start));
      else
        #(reset_start + CORE_RESET_RING * RING_PERIOD - $realtime);
      rst_n = 1'b1;

      // reads of every tile once the counts move again
      wait (clipping_cycles.size() >= COUNTING_BEATS);
      for (int round = 0; round < READ_ROUNDS; round++) begin
        headers.delete();
        for (int tile = 0; tile < TILES; tile++)
          headers.push_back({1'b0, 4'((tile + trial + round) % TILES), SAT_COUNT_REGISTER});
        headers.push_back({1'b0, MASTER, STATUS_REGISTER});
        ring_burst(headers, values, edges);
        for (int index = 0; index < TILES; index++) begin
          age = check_count(what, int'(headers[index][6:3]), values[index], edges[index]);
          youngest = age < youngest ? age : youngest;
          oldest = age > oldest ? age : oldest;
          age_total += age;
          lowest_read = int'(values[index]) < lowest_read ? int'(values[index]) : lowest_read;
          highest_read = int'(values[index]) > highest_read ? int'(values[index]) : highest_read;
          reads++;
        end
        if (values[TILES] !== 16'h0002)
          fail($sformatf("%s: STATUS read %h during block 0 after it, expected 0002", what, values[TILES]));
      end
      if (errors == errors_before)
        $display("%s: %0d SAT_COUNT reads of %0d to %0d, copies %0.1f to %0.1f ring cycles old, %0.2f on average",
                 what, reads, lowest_read, highest_read, youngest, oldest, age_total / reads);
    end
    if (op_position >= schedule.size())
      fail("the clipping block ended before the reads after the last reset");

    // the last block against the model
    errors_before = errors;
    wait_words("minimum core resets, the clipping block after the last", complete);
    headers = '{{1'b0, MASTER, STATUS_REGISTER}};
    for (int tile = 0; tile < TILES; tile++)
      headers.push_back({1'b0, 4'(tile), SAT_COUNT_REGISTER});
    ring_burst(headers, values, edges);
    if (values[0] !== 16'h0102)
      fail($sformatf("STATUS read %h after the clipping block, expected 0102", values[0]));
    for (int tile = 0; tile < TILES; tile++)
      if (values[tile + 1] !== 16'(saturation[tile]))
        fail($sformatf("tile %0d SAT_COUNT read %0d after the clipping block, the model gives %0d", tile,
                       values[tile + 1], saturation[tile]));
    if (errors == errors_before)
      $display("minimum core resets: the clipping block after the last gave the model's %0d words and SAT_COUNT %0d in every tile",
               block_received, saturation[0]);
  endtask

  // SEQUENCE

  string clipping_root = "";
  real   timeout_us = 200.0;

  function automatic string case_root();
    if (LANES == 3)
      return "tests/cases/";
    return $sformatf("tests/cases/lanes%0d/", LANES);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("clipping=%s", clipping_root));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    if (clipping_root != "" && clipping_root[clipping_root.len() - 1] != "/")
      clipping_root = {clipping_root, "/"};
    $display("test %s, %0d lanes", test, LANES);

    power_on_reset();
    case (test)
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "minimum_core_reset": run_minimum_core_reset();
      default:      fail({"unknown test ", test});
    endcase
    end_run();
  end

  initial begin
    #(timeout_us * 1000.0);
    fail($sformatf("run not finished after %0.1f us", timeout_us));
    end_run();
  end

endmodule
