`timescale 1ns/1ps
module four_state_reset_tb;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CORE_RESET_RING_CYCLES = 3;
  localparam int RING_RESET_CYCLES = 8;
  localparam int SET_BEATS = mve_pkg::CB_BEATS_PER_SET;
  localparam int INDEX_WIDTH = mve_pkg::ENGINE_INDEX_WIDTH;
  localparam int BLOCK_BEATS = 4;          // N = 1, written over the ring
  localparam int RESULT_WORDS = 8 * mve_pkg::TILE_WORDS_BF16;  // BF16, one word per channel
  localparam int TIMEOUT_CYCLES = 20000;

  // CLOCKS

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // DESIGN UNDER TEST

  // Every input is known from time zero. Only the design starts unknown.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [INDEX_WIDTH-1:0] op_index = '0;
  logic [31:0]  op_act = '0;
  logic         op_sender_ready = 1'b0;
  logic         op_credit;
  logic         op_reset;
  logic         cb_valid = 1'b0;
  logic [63:0]  cb_data = '0;
  logic         cb_sender_ready = 1'b0;
  logic         cb_credit;
  logic         cb_reset;
  logic         res_ready = 1'b0;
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
    .cb_valid        (cb_valid),
    .cb_data         (cb_data),
    .cb_sender_ready (cb_sender_ready),
    .cb_credit       (cb_credit),
    .cb_reset        (cb_reset),
    .res_ready       (res_ready),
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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // RESETS

  // Both resets are held low for the specification's minimum and released
  // between clock edges.
  bit core_released = 1'b0;
  bit ring_released = 1'b0;

  initial begin
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (CORE_RESET_RING_CYCLES) @(posedge ring_clk);
    join
    #0.3 rst_n = 1'b1;
    core_released = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.7 ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("ring_rst_n released at %0.3f ns", $realtime);
  end

  // The design's assertions are disabled by the synchronized resets, which
  // are unknown in the first cycles of a four-state run, so they are turned
  // on only once the reset has reached every tile.
  initial begin
    $assertoff(0, dut);
    repeat (6) @(posedge clk);
    $asserton(0, dut);
  end

  // OUTPUT STATES

  localparam int OUTPUTS = 8;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"op_credit", "op_reset", "cb_credit", "cb_reset", "res_valid",
                                              "res_data", "ring_out_valid", "ring_out_data"};

  logic [1:0] at_release [OUTPUTS];        // 0, 1, 2 for a known vector, 3 for unknown
  int         samples [OUTPUTS];
  int         unknown [OUTPUTS];
  bit         traffic = 1'b0;

  function automatic logic [1:0] state_of(logic [63:0] value, int width);
    if ($isunknown(value))
      return 2'd3;
    return width == 1 ? 2'(value[0]) : 2'd2;
  endfunction

  function automatic void sample(int output_index, logic [63:0] value, int width, bit first);
    logic [1:0] state;
    state = state_of(value, width);
    if (first)
      at_release[output_index] = state;
    samples[output_index]++;
    if (state == 2'd3) begin
      unknown[output_index]++;
      if (width == 1)
        fail($sformatf("%s is %b", OUTPUT_NAME[output_index], value[0]));
      else
        fail($sformatf("%s is %h", OUTPUT_NAME[output_index], value));
    end
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  // Data outputs count only while their valid is high, except at release.
  always @(negedge clk) begin
    bit first;
    if (core_released) begin
      first = samples[0] == 0;
      sample(0, op_credit, 1, first);
      sample(1, op_reset, 1, first);
      sample(2, cb_credit, 1, first);
      sample(3, cb_reset, 1, first);
      sample(4, res_valid, 1, first);
      if (first)
        at_release[5] = state_of(res_data, 64);
      if (res_valid !== 1'b0)
        sample(5, res_data, 64, 1'b0);
    end
  end

  always @(negedge ring_clk) begin
    bit first;
    if (ring_released) begin
      first = samples[6] == 0;
      sample(6, ring_out_valid, 1, first);
      if (first)
        at_release[7] = state_of(ring_out_data, 8);
      if (ring_out_valid !== 1'b0)
        sample(7, ring_out_data, 8, 1'b0);
    end
  end

  // RING TRAFFIC

  logic [7:0] ring_out_bytes [$];

  task automatic ring_frame(logic [7:0] header, logic [15:0] data);
    logic [7:0] frame [3];
    frame = '{header, data[7:0], data[15:8]};
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge ring_clk);
      #0.2;
      ring_in_valid = beat < 3;
      ring_in_data = beat < 3 ? frame[beat] : 8'd0;
    end
  endtask

  always @(negedge ring_clk)
    if (ring_released && ring_out_valid === 1'b1)
      ring_out_bytes.push_back(ring_out_data);

  task automatic ring_wait_frame(output logic [15:0] data);
    while (ring_out_bytes.size() < 3)
      @(negedge ring_clk);
    void'(ring_out_bytes.pop_front());
    data[7:0] = ring_out_bytes.pop_front();
    data[15:8] = ring_out_bytes.pop_front();
  endtask

  // OPERAND AND CODEBOOK TRAFFIC

  int  operand_credits = 0;
  int  codebook_credits = 0;
  int  beats_sent = 0;
  int  set_beats_sent = 0;
  int  words_taken = 0;
  bit  config_written = 1'b0;

  initial begin
    wait (op_reset === 1'b0);
    @(posedge clk);
    #0.1 op_sender_ready = 1'b1;
    wait (config_written);
    traffic = 1'b1;
    while (beats_sent < BLOCK_BEATS) begin
      @(posedge clk);
      #0.1;
      op_valid = operand_credits > 0;
      if (op_valid) begin
        for (int word = 0; word < INDEX_WIDTH / 32; word++)
          op_index[32 * word +: 32] = $urandom;
        op_act = {16'h3f80 + 16'($urandom_range(127)), 16'h3f80 + 16'($urandom_range(127))};
        operand_credits--;
        beats_sent++;
      end
      operand_credits += op_credit === 1'b1;
    end
    @(posedge clk);
    #0.1 op_valid = 1'b0;
  end

  always @(posedge clk)
    if (!traffic)
      #0.1 operand_credits += op_credit === 1'b1;

  initial begin
    wait (cb_reset === 1'b0);
    @(posedge clk);
    #0.1 cb_sender_ready = 1'b1;
    wait (config_written);
    while (set_beats_sent < SET_BEATS) begin
      @(posedge clk);
      #0.1;
      cb_valid = codebook_credits > 0;
      if (cb_valid) begin
        cb_data = {4{16'h3f00 + 16'($urandom_range(255))}};
        codebook_credits--;
        set_beats_sent++;
      end
      codebook_credits += cb_credit === 1'b1;
    end
    @(posedge clk);
    #0.1 cb_valid = 1'b0;
  end

  always @(posedge clk)
    if (!traffic)
      #0.1 codebook_credits += cb_credit === 1'b1;

  // Results are taken with random back-pressure.
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1)
      words_taken++;
    #0.1 res_ready = traffic && $urandom_range(3) != 0;
  end

  // SEQUENCE

  initial begin
    logic [15:0] value;

    // The ring master drops frames that arrive in the first four ring_clk
    // cycles after the ring reset, so the first frame waits eight.
    wait (ring_released);
    repeat (8) @(posedge ring_clk);

    // BLOCK_N = 0 gives N = 1.
    ring_frame({1'b1, 4'd8, 3'd1}, 16'h0000);
    ring_wait_frame(value);
    config_written = 1'b1;

    ring_frame({1'b0, 4'd8, 3'd2}, 16'h0000);
    ring_wait_frame(value);
    $display("STATUS after reset: %h", value);
    ring_frame({1'b0, 4'd3, 3'd0}, 16'h0000);
    ring_wait_frame(value);
    $display("TILE_ID of tile 3: %h", value);

    wait (words_taken == RESULT_WORDS);
    repeat (50) @(posedge clk);
    ring_frame({1'b0, 4'd8, 3'd2}, 16'h0000);
    ring_wait_frame(value);
    $display("STATUS after the block: %h", value);
    repeat (50) @(posedge clk);

    if (words_taken != RESULT_WORDS)
      fail($sformatf("%0d result words taken, expected %0d", words_taken, RESULT_WORDS));
    report();
  end

  // VERDICT

  function automatic void report();
    $display("");
    $display("output          at release  samples  unknown");
    for (int index = 0; index < OUTPUTS; index++)
      $display("%s  %10s  %7d  %7d", pad(OUTPUT_NAME[index]), state_name(at_release[index]), samples[index],
               unknown[index]);
    $display("");
    $display("%0d beats, %0d codebook beats, %0d result words", beats_sent, set_beats_sent, words_taken);
    if (errors == 0) begin
      $display("FOUR-STATE RESET PASS");
    end else begin
      $display("FOUR-STATE RESET FAIL: %0d errors", errors);
      $error("four-state reset");
    end
    $finish;
  endfunction

  function automatic string pad(string text);
    string padded;
    padded = text;
    while (padded.len() < 14)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      2'd0: return "0";
      2'd1: return "1";
      2'd2: return "known";
      default: return "X";
    endcase
  endfunction

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    fail($sformatf("time-out after %0d cycles", TIMEOUT_CYCLES));
    report();
  end

endmodule
