// Testbench of one lane against a cycle-by-cycle reference schedule.
module lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic [3:0]  beat_index = '0;
  logic [31:0] beat_act = '0;
  logic [1:0]  beat_channel = '0;
  logic        beat_mode = 1'b0;
  logic        beat_bank = 1'b0;
  logic        beat_last = 1'b0;
  logic        drain_read = 1'b0;
  logic        drain_bank = 1'b0;
  logic [5:0]  drain_address = '0;
  logic        clear_write = 1'b0;
  logic        clear_bank = 1'b0;
  logic [5:0]  clear_address = '0;
  logic        block_written;
  logic        block_bank;
  logic        block_mode;
  logic        saturation;
  logic [63:0] drain_data;

  always #5 clk = ~clk;

  mve_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_act      (beat_act),
    .beat_channel  (beat_channel),
    .beat_mode     (beat_mode),
    .beat_bank     (beat_bank),
    .beat_last     (beat_last),
    .block_written (block_written),
    .block_bank    (block_bank),
    .block_mode    (block_mode),
    .saturation    (saturation),
    .drain_read    (drain_read),
    .drain_bank    (drain_bank),
    .drain_address (drain_address),
    .drain_data    (drain_data),
    .clear_write   (clear_write),
    .clear_bank    (clear_bank),
    .clear_address (clear_address)
  );

  // STIMULUS AND CHECK

  // Each line holds one cycle: the inputs, then the outputs expected in
  // that same cycle.
  string       path;
  int          file;
  int          fields;
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          drains = 0;
  int          blocks = 0;
  int          saturations = 0;
  logic        check_status;
  logic        check_drain;
  logic [63:0] expected_drain;
  logic        expected_block;
  logic        expected_block_bank;
  logic        expected_block_mode;
  logic        expected_saturation;

  // BYPASS COVERAGE

  int result_hits = 0;
  int written_hits = 0;
  int other_bank_matches = 0;
  int gated_cycles = 0;

  always @(posedge clk) begin
    if (dut.l1_valid && dut.hit_result)
      result_hits++;
    if (dut.l1_valid && !dut.hit_result && dut.hit_written)
      written_hits++;
    if (dut.l1_valid && dut.result_valid && dut.result_bank != dut.l1_bank && dut.result_address == dut.l1_address)
      other_bank_matches++;
    if (rst_n && !dut.pipeline_busy)
      gated_cycles++;
  end

  task automatic report(input string what, input logic [63:0] got, input logic [63:0] want);
    failed++;
    if (failed <= 20)
      $display("cycle %0d: %s is %h, expected %h", cycle, what, got, want);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    forever begin
      @(negedge clk);
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, beat_valid, beat_index, beat_act, beat_channel, beat_mode, beat_bank, beat_last,
                       drain_read, drain_bank, drain_address, clear_write, clear_bank, clear_address,
                       check_status, check_drain, expected_drain,
                       expected_block, expected_block_bank, expected_block_mode, expected_saturation);
      if (fields != 21)
        break;

      if (check_drain) begin
        drains++;
        if (drain_data !== expected_drain)
          report("drain_data", drain_data, expected_drain);
        else
          passed++;
      end

      if (check_status) begin
        blocks += int'(expected_block);
        saturations += int'(expected_saturation);
        if (block_written !== expected_block)
          report("block_written", 64'(block_written), 64'(expected_block));
        else if (expected_block && {block_bank, block_mode} !== {expected_block_bank, expected_block_mode})
          report("block_bank, block_mode", 64'({block_bank, block_mode}), 64'({expected_block_bank, expected_block_mode}));
        else if (saturation !== expected_saturation)
          report("saturation", 64'(saturation), 64'(expected_saturation));
        else
          passed++;
      end
      cycle++;
    end

    $display("lane: %0d cycles, %0d drained words, %0d blocks, %0d saturating beats", cycle, drains, blocks, saturations);
    $display("lane: bypass from result %0d, from written %0d, other bank %0d, gated cycles %0d", result_hits, written_hits, other_bank_matches, gated_cycles);
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || drains == 0 || blocks == 0 || saturations == 0 || result_hits == 0 || written_hits == 0 || other_bank_matches == 0)
      $fatal(1, "lane test failed");
    $finish;
  end

endmodule
