// Testbench of one tile driven as the engine drives it, against the reference model.
`timescale 1ps/1ps
module tile_tb #(
  parameter int LANES = mve_pkg::LANES
);

  localparam int BEAT_WIDTH = $clog2(16 * LANES);
  localparam int CLOCK_PERIOD = 1111;
  localparam int RING_PERIOD = 5003;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        op_valid = 1'b0;
  logic [4*LANES-1:0] op_index = '0;
  logic [31:0] op_act = '0;
  logic [1:0]  op_channel = '0;
  logic        op_mode = 1'b0;
  logic        op_bank = 1'b0;
  logic        op_last = 1'b0;
  logic        cb_valid = 1'b0;
  logic [BEAT_WIDTH:0] cb_addr = '0;
  logic [63:0] cb_data = '0;
  logic        res_pull = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_push;
  logic        drain_done;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic [2:0]  tile_id;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  always #(CLOCK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  mve_tile #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .op_valid       (op_valid),
    .op_index       (op_index),
    .op_act         (op_act),
    .op_channel     (op_channel),
    .op_mode        (op_mode),
    .op_bank        (op_bank),
    .op_last        (op_last),
    .cb_valid       (cb_valid),
    .cb_addr        (cb_addr),
    .cb_data        (cb_data),
    .res_pull       (res_pull),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_push       (res_push),
    .drain_done     (drain_done),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .tile_id        (tile_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // VECTORS

  typedef struct {
    int          block;
    logic [19:0] index;
    logic [31:0] act;
    logic        mode;
    logic        last;
  } beat_t;

  typedef struct {
    int          set;
    logic [63:0] data;
  } entry_t;

  beat_t  beats [$];
  entry_t codebook [$];
  entry_t results [$];
  int     block_count;
  int     checked_beats;
  int     checked_entries;
  int     cut_count;
  int     expected_saturation;
  int     tile_number;
  int     late_set;
  int     vector_lanes;
  string  folder;

  task automatic load_phase(string name);
    int file;
    int fields;
    beat_t beat;
    entry_t entry;
    beats.delete();
    codebook.delete();
    results.delete();
    file = $fopen({folder, "/", name, "_beats.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", beat.block, beat.index, beat.act, beat.mode, beat.last);
      if (fields == 5)
        beats.push_back(beat);
    end
    $fclose(file);
    file = $fopen({folder, "/", name, "_codebook.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h\n", entry.set, entry.data);
      if (fields == 2)
        codebook.push_back(entry);
    end
    $fclose(file);
    file = $fopen({folder, "/", name, "_results.txt"}, "r");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h\n", entry.set, entry.data);
      if (fields == 2)
        results.push_back(entry);
    end
    $fclose(file);
    file = $fopen({folder, "/", name, "_summary.txt"}, "r");
    fields = $fscanf(file, "%h %h %h\n", block_count, cut_count, expected_saturation);
    $fclose(file);
    checked_beats = 0;
    foreach (beats[position])
      checked_beats += int'(beats[position].block < block_count);
    checked_entries = 0;
    foreach (codebook[position])
      checked_entries += int'(codebook[position].set < block_count);
  endtask

  // ERRORS

  int failures = 0;

  function automatic void fail(string message);
    $display("FAIL at %0t: %s", $time, message);
    failures++;
  endfunction

  // ENGINE STATE

  // Bank busy flags and drain counts as the engine's issue logic keeps them.
  logic  busy [2];
  int    drains = 0;
  int    last_issued [int];
  int    set_sent [int];
  int    cycle = 0;
  int    expected_words = 0;
  int    received_words = 0;
  int    pushes = 0;
  bit    pull_stop = 1'b0;
  bit    run_drivers = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && drain_done) begin
      busy[drains % 2] <= 1'b0;
      drains <= drains + 1;
    end
  end

  // OPERAND DRIVER

  // The last beat of a block waits until its codebook set is complete, so
  // only the two late sets make a drain wait. The block after the first
  // late one ends while that one still waits, so two blocks are pending.
  // Beats come with random gaps.
  function automatic bit late(int set);
    return set == late_set || set == late_set + 1;
  endfunction

  task automatic drive_beats(int stop_after);
    int beat_number = 0;
    int block = -1;
    int channel = 0;
    foreach (beats[position]) begin
      if (!run_drivers || (stop_after >= 0 && beat_number == stop_after))
        break;
      if (beats[position].block != block) begin
        block = beats[position].block;
        channel = 0;
        while (busy[block % 2])
          @(posedge clk);
      end
      if (beats[position].last && !late(block)) begin
        while (!set_sent.exists(block) || cycle < set_sent[block] + 16)
          @(posedge clk);
      end
      while ($urandom_range(9) == 0)
        @(posedge clk);
      op_valid <= 1'b1;
      op_index <= (4 * LANES)'(beats[position].index);
      op_act <= beats[position].act;
      op_channel <= 2'(channel);
      op_mode <= beats[position].mode;
      op_bank <= 1'(block % 2);
      op_last <= beats[position].last;
      if (beats[position].last) begin
        busy[block % 2] <= 1'b1;
        last_issued[block] = cycle;
      end
      @(posedge clk);
      op_valid <= 1'b0;
      channel = (channel + 1) % 4;
      beat_number++;
    end
  endtask

  // CODEBOOK DRIVER

  // Set s enters after s + 1 drains, one beat in eight cycles or slower.
  // A late set also waits for its block to be written.
  task automatic drive_codebook(int stop_after);
    int set = -1;
    int beat = 0;
    foreach (codebook[position]) begin
      if (!run_drivers || (stop_after >= 0 && position == stop_after))
        break;
      if (codebook[position].set != set) begin
        set = codebook[position].set;
        beat = 0;
        while (drains < set + 1)
          @(posedge clk);
        if (late(set)) begin
          while (!last_issued.exists(set) || cycle < last_issued[set] + 300)
            @(posedge clk);
        end
      end
      cb_valid <= 1'b1;
      cb_addr <= {1'(set % 2), BEAT_WIDTH'(beat)};
      cb_data <= codebook[position].data;
      @(posedge clk);
      cb_valid <= 1'b0;
      repeat (7 + (($urandom_range(3) == 0) ? $urandom_range(6) : 0))
        @(posedge clk);
      beat++;
      if (beat == 16 * LANES)
        set_sent[set] = cycle;
    end
  endtask

  // RESULT PULLS

  // Pulls go out only for pushed words, with random gaps and long pauses.
  int  stored = 0;
  int  pause = 0;
  logic [2:0] pull_history = '0;

  always @(posedge clk) begin
    automatic bit pull;
    automatic int pushed;
    pushed = (rst_n && res_push) ? 1 : 0;
    if (pause > 0)
      pause <= pause - 1;
    else if ($urandom_range(400) == 0)
      pause <= $urandom_range(50, 400);
    pull = rst_n && !pull_stop && pause == 0 && (stored + pushed > 0) && ($urandom_range(2) != 0);
    res_pull <= pull;
    stored <= rst_n ? stored + pushed - (pull ? 1 : 0) : 0;
    pushes <= pushes + pushed;
    pull_history <= {pull_history[1:0], pull};
  end

  always @(posedge clk) begin
    if (checking && rst_n && pull_history[2] != res_valid)
      fail($sformatf("res_valid %0d, expected %0d", res_valid, pull_history[2]));
    if (checking && !res_valid && res_data != 64'd0)
      fail("res_data not zero without a pull");
    if (checking && res_valid) begin
      if (received_words >= expected_words) begin
        fail("result word beyond the expected ones");
      end else if (res_data !== results[received_words].data) begin
        fail($sformatf("word %0d of block %0d: %h, expected %h", received_words, results[received_words].set, res_data, results[received_words].data));
      end
      received_words <= received_words + 1;
    end
  end

  // RING

  logic [7:0] ring_seen [$];
  logic       ring_valid_seen [$];

  always @(posedge ring_clk) begin
    ring_seen.push_back(ring_out_data);
    ring_valid_seen.push_back(ring_out_valid);
  end

  // Sends one frame and returns the three beats seen at ring_out one cycle
  // later. Returns zeros if fewer than three valid beats came back.
  task automatic ring_frame(input logic [7:0] header, input logic [15:0] data, output logic [7:0] beat [3], output int valid_beats);
    ring_seen.delete();
    ring_valid_seen.delete();
    for (int position = 0; position < 3; position++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= position == 0 ? header : (position == 1 ? data[7:0] : data[15:8]);
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'd0;
    repeat (2) @(posedge ring_clk);
    valid_beats = 0;
    for (int position = 0; position < 3; position++)
      beat[position] = 8'd0;
    for (int position = 0; position < 3; position++) begin
      if (ring_valid_seen[position + 1]) begin
        beat[position] = ring_seen[position + 1];
        valid_beats++;
      end
    end
    @(posedge ring_clk);
  endtask

  task automatic ring_read(int node, int register, output logic [15:0] value);
    logic [7:0] beat [3];
    int valid_beats;
    logic [7:0] header;
    header = {1'b0, 4'(node), 3'(register)};
    ring_frame(header, 16'h5aa5, beat, valid_beats);
    if (valid_beats != 3 || beat[0] != header)
      fail($sformatf("read of node %0d register %0d: %0d valid beats, header %h", node, register, valid_beats, beat[0]));
    value = {beat[2], beat[1]};
  endtask

  task automatic ring_expect(int register, int expected, string name);
    logic [15:0] value;
    ring_read(tile_number, register, value);
    if (value != 16'(expected))
      fail($sformatf("%s read %0d, expected %0d", name, value, expected));
  endtask

  task automatic ring_pass_through();
    logic [7:0] beat [3];
    int valid_beats;
    ring_frame({1'b0, 4'((tile_number + 1) % 8), 3'd1}, 16'h1234, beat, valid_beats);
    if (valid_beats != 3 || {beat[2], beat[1]} != 16'h1234)
      fail("read of another node changed");
    ring_frame({1'b1, 4'(tile_number), 3'd1}, 16'hbeef, beat, valid_beats);
    if (valid_beats != 3 || {beat[2], beat[1]} != 16'hbeef)
      fail("write to a read-only register changed the frame");
    ring_frame({1'b0, 4'd9, 3'd0}, 16'h00ff, beat, valid_beats);
    if (valid_beats != 3 || {beat[2], beat[1]} != 16'h00ff)
      fail("frame to no node changed");
  endtask

  // COVERAGE

  int hazard_stalls = 0;
  int grant_refusals = 0;
  int codebook_waits_seen = 0;
  int full_cycles = 0;
  int drain_start_cycle = 0;
  int drain_mode = 0;
  int longest_drain [2] = '{0, 0};
  string drain_lengths = "";

  // Drain length from the start of the MACs to drain_done, by mode.
  always @(posedge clk) begin
    if (dut.core_reset_n && dut.drain_start) begin
      drain_start_cycle <= cycle;
      drain_mode <= int'(dut.drain_mode);
    end
    if (dut.core_reset_n && dut.u_drain.drain_end) begin
      drain_lengths = {drain_lengths, $sformatf(" %0d%s", cycle - drain_start_cycle, drain_mode == 1 ? "i" : "b")};
      if (cycle - drain_start_cycle > longest_drain[drain_mode])
        longest_drain[drain_mode] <= cycle - drain_start_cycle;
    end
  end

  always @(posedge clk) begin
    if (dut.core_reset_n) begin
      if (dut.g_mac[0].u_mac.issue_ready && dut.g_mac[0].u_mac.hazard)
        hazard_stalls++;
      if (dut.codebook_request[1] && !dut.codebook_grant[1])
        grant_refusals++;
      if (dut.u_drain.wait_event)
        codebook_waits_seen++;
      if (dut.fifo_count == 4'd8)
        full_cycles++;
    end
  end

  // PHASES

  task automatic wait_for_results(int limit);
    int start = cycle;
    while ((received_words < expected_words || drains < block_count + 2) && cycle < start + limit)
      @(posedge clk);
    if (received_words != expected_words)
      fail($sformatf("%0d of %0d result words after %0d cycles", received_words, expected_words, limit));
    if (drains != block_count + 2)
      fail($sformatf("%0d drain_done pulses, expected %0d", drains, block_count + 2));
  endtask

  task automatic start_phase();
    busy[0] = 1'b1;
    busy[1] = 1'b1;
    drains = 0;
    last_issued.delete();
    set_sent.delete();
    received_words = 0;
    expected_words = results.size();
    run_drivers = 1'b1;
  endtask

  int file;
  int fields;
  logic [15:0] value;

  // Registers power up random, so checks start with the first reset.
  bit checking = 1'b0;

  initial begin
    $assertoff;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit_tile/vectors";
    file = $fopen({folder, "/tile.txt"}, "r");
    fields = $fscanf(file, "%h %h %h\n", tile_number, late_set, vector_lanes);
    $fclose(file);
    tile_id = 3'(tile_number);
    if (fields != 3 || vector_lanes != LANES)
      $fatal(1, "vectors in %s are not for a tile of %0d lanes", folder, LANES);

    // Both resets, then the first phase.
    load_phase("first");
    repeat (4) @(posedge clk);
    checking = 1'b1;
    $asserton;
    repeat (8) @(posedge clk);
    start_phase();
    rst_n <= 1'b1;
    fork
      begin
        repeat (10) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge ring_clk);
        ring_expect(0, 32'({8'd0, 4'(LANES), 1'b0, 3'(tile_number)}), "TILE_ID");
        ring_pass_through();
      end
      // The cut block waits for its own phase. Driven here, it could end
      // before the reset when the drains are short.
      drive_beats(checked_beats);
      drive_codebook(checked_entries);
      begin
        // Results held back for a while, so the FIFO fills and the MACs wait.
        while (!last_issued.exists(0))
          @(posedge clk);
        pull_stop = 1'b1;
        repeat (1500) @(posedge clk);
        pull_stop = 1'b0;
      end
      begin
        // Ring reset alone once the saturating block has drained, with a
        // read in the first cycle after it.
        while (drains < 4)
          @(posedge clk);
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        repeat (3) @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= {1'b0, 4'(tile_number), 3'd0};
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        repeat (3) @(posedge ring_clk);
        if (ring_valid_seen[$] || ring_valid_seen[$ - 1] || ring_valid_seen[$ - 2])
          fail("ring_out_valid during a ring reset");
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge ring_clk);
        ring_expect(0, 32'({8'd0, 4'(LANES), 1'b0, 3'(tile_number)}), "TILE_ID after a ring reset");
        repeat (20) @(posedge ring_clk);
        ring_expect(1, expected_saturation, "SAT_COUNT after a ring reset");
      end
    join_none
    wait_for_results(200000);
    @(posedge ring_clk);
    ring_expect(1, expected_saturation, "SAT_COUNT");
    ring_expect(2, 2, "CB_WAITS");
    ring_expect(5, 0, "unused register");

    // Core reset in the middle of the cut block, with reads during it.
    disable fork;
    begin
      beat_t  cut_beats [$];
      entry_t cut_codebook [$];
      foreach (beats[position])
        if (beats[position].block >= block_count)
          cut_beats.push_back(beats[position]);
      foreach (codebook[position])
        if (codebook[position].set >= block_count)
          cut_codebook.push_back(codebook[position]);
      beats = cut_beats;
      codebook = cut_codebook;
    end
    fork
      drive_beats(128);
      drive_codebook(20);
    join_none
    repeat (150) @(posedge clk);
    rst_n <= 1'b0;
    run_drivers = 1'b0;
    disable fork;
    op_valid <= 1'b0;
    cb_valid <= 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_expect(1, 0, "SAT_COUNT during a core reset");
    ring_expect(2, 0, "CB_WAITS during a core reset");
    repeat (2) @(posedge clk);

    // Second phase after the core reset.
    load_phase("second");
    start_phase();
    rst_n <= 1'b1;
    fork
      drive_beats(-1);
      drive_codebook(-1);
    join_none
    wait_for_results(200000);
    @(posedge ring_clk);
    ring_expect(1, expected_saturation, "SAT_COUNT after a core reset");
    ring_expect(2, 0, "CB_WAITS after a core reset");

    $display("tile %0d of %0d lanes: %0d pushes, %0d MAC 0 hazard stalls, %0d refused codebook reads of MAC 1, %0d codebook waits, %0d cycles with a full FIFO",
             tile_number, LANES, pushes, hazard_stalls, grant_refusals, codebook_waits_seen, full_cycles);
    $display("longest drain: %0d cycles in BF16 mode, %0d in INT8 mode; each drain (b BF16, i INT8):%s", longest_drain[0], longest_drain[1], drain_lengths);
    if (failures != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d checks failed", failures);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
