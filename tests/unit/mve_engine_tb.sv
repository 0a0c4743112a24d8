// Unit testbench of the engine spine with a behavioural test model of the tile.
`timescale 1ps/1ps

package mve_engine_tb_pkg;

  localparam logic [63:0] SEED = 64'h243f_6a88_85a3_08d3;

  function automatic logic [63:0] mix(input logic [63:0] state, input logic [63:0] value);
    return (state ^ value) * 64'h0000_0100_0000_01b3 + 64'h9e37_79b9_7f4a_7c15;
  endfunction

  function automatic logic [63:0] result_word(input int tile, input int word, input logic [63:0] block_sig,
                                              input logic [63:0] set_sig);
    logic [63:0] hash;
    hash = mix(mix(block_sig, set_sig), 64'(word));
    return {8'(tile), 8'(word), hash[47:0]};
  endfunction

endpackage

// TILE TEST MODEL

// Stands in for mve_tile in this bench only. It checks what the spine
// delivers and answers with words that the bench can predict.
module mve_tile (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        op_valid,
  input  logic [mve_pkg::TILE_INDEX_WIDTH-1:0] op_index,
  input  logic [31:0] op_act,
  input  logic [1:0]  op_channel,
  input  logic        op_mode,
  input  logic        op_bank,
  input  logic        op_last,
  input  logic        cb_valid,
  input  logic [mve_pkg::CB_ADDR_WIDTH-1:0] cb_addr,
  input  logic [63:0] cb_data,
  input  logic        res_pull,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_push,
  output logic        drain_done,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic [2:0]  tile_id,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import mve_engine_tb_pkg::*;

  typedef enum {BANK_FREE, BANK_ACCUMULATE, BANK_DRAIN, BANK_CLEAR} bank_state_t;

  int errors = 0;

  // INPUT REGISTERS

  logic        in_op_valid;
  logic [mve_pkg::TILE_INDEX_WIDTH-1:0] in_op_index;
  logic [31:0] in_op_act;
  logic [1:0]  in_op_channel;
  logic        in_op_mode;
  logic        in_op_bank;
  logic        in_op_last;
  logic        in_cb_valid;
  logic [mve_pkg::CB_ADDR_WIDTH-1:0] in_cb_addr;
  logic [63:0] in_cb_data;
  logic        in_pull;

  always_ff @(posedge clk) begin
    in_op_valid <= rst_n & op_valid;
    in_op_index <= op_index;
    in_op_act <= op_act;
    in_op_channel <= op_channel;
    in_op_mode <= op_mode;
    in_op_bank <= op_bank;
    in_op_last <= op_last;
    in_cb_valid <= rst_n & cb_valid;
    in_cb_addr <= cb_addr;
    in_cb_data <= cb_data;
    in_pull <= rst_n & res_pull;
  end

  // BANKS, CODEBOOK SLOTS AND DRAIN

  bank_state_t bank_state [2];
  logic [63:0] block_sig [2];
  logic        block_mode [2];
  int          block_beats [2];
  int          blocks_seen;
  int          drain_queue [$];
  logic        slot_loaded [2];
  int          slot_beats [2];
  logic [63:0] slot_sig [2];
  logic [63:0] fifo [$];
  int          clear_timer;
  int          drain_word;
  int          drain_wait;
  bit          reset_seen = 1'b0;

  // The spine's reset registers power up at random, so the model acts only
  // once it has seen its reset.
  always @(posedge clk) begin
    automatic logic push_now = 1'b0;
    automatic logic done_now = 1'b0;

    if (rst_n !== 1'b1)
      reset_seen = 1'b1;
    if (!reset_seen) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_push <= 1'b0;
      drain_done <= 1'b0;
    end else if (!rst_n) begin
      bank_state[0] = BANK_CLEAR;
      bank_state[1] = BANK_CLEAR;
      slot_loaded[0] = 1'b0;
      slot_loaded[1] = 1'b0;
      slot_beats[0] = 0;
      slot_beats[1] = 0;
      slot_sig[0] = SEED;
      slot_sig[1] = SEED;
      blocks_seen = 0;
      drain_queue.delete();
      fifo.delete();
      clear_timer = 0;
      drain_word = 0;
      drain_wait = 0;
      res_valid <= 1'b0;
      res_data <= '0;
      res_push <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      // clears after reset
      if (clear_timer < 128) begin
        clear_timer++;
        if (clear_timer == 64 || clear_timer == 128) begin
          bank_state[clear_timer / 128] = BANK_FREE;
          done_now = 1'b1;
        end
      end

      // operand beat
      if (in_op_valid) begin
        automatic int bank = int'(in_op_bank);
        if (bank_state[bank] == BANK_FREE) begin
          if (bank != blocks_seen % 2) begin
            $error("tile %0d: block %0d in bank %0d", tile_id, blocks_seen, bank);
            errors++;
          end
          bank_state[bank] = BANK_ACCUMULATE;
          block_sig[bank] = SEED;
          block_mode[bank] = in_op_mode;
          block_beats[bank] = 0;
          blocks_seen++;
        end else if (bank_state[bank] != BANK_ACCUMULATE) begin
          $error("tile %0d: beat into bank %0d, which is not free", tile_id, bank);
          errors++;
        end
        if (in_op_channel != 2'(block_beats[bank]) || in_op_mode != block_mode[bank]) begin
          $error("tile %0d: beat %0d has channel %0d mode %0d", tile_id, block_beats[bank], in_op_channel, in_op_mode);
          errors++;
        end
        block_sig[bank] = mix(block_sig[bank], 64'({in_op_index, in_op_act, in_op_channel, in_op_mode}));
        block_beats[bank]++;
        if (in_op_last) begin
          bank_state[bank] = BANK_DRAIN;
          drain_queue.push_back(bank);
        end
      end

      // codebook beat
      if (in_cb_valid) begin
        automatic int slot = int'(in_cb_addr[mve_pkg::CB_ADDR_WIDTH-1]);
        automatic int beat = int'(in_cb_addr[mve_pkg::CB_ADDR_WIDTH-2:0]);
        if (slot_loaded[slot] || beat != slot_beats[slot]) begin
          $error("tile %0d: codebook beat %0d of slot %0d, expected %0d, loaded %0d", tile_id, beat, slot,
                 slot_beats[slot], slot_loaded[slot]);
          errors++;
        end
        slot_sig[slot] = mix(slot_sig[slot], in_cb_data);
        slot_beats[slot]++;
        if (beat == mve_pkg::CB_BEATS_PER_TILE - 1) begin
          slot_loaded[slot] = 1'b1;
          slot_beats[slot] = 0;
        end
      end

      // pull answer
      res_valid <= in_pull;
      res_data <= '0;
      if (in_pull) begin
        if (fifo.size() == 0) begin
          $error("tile %0d: pulled while empty", tile_id);
          errors++;
        end else begin
          res_data <= fifo.pop_front();
        end
      end

      // drain, one word at a time with a random gap
      if (drain_queue.size() != 0) begin
        automatic int bank = drain_queue[0];
        automatic int words = block_mode[bank] ? mve_pkg::TILE_WORDS_INT8 : mve_pkg::TILE_WORDS_BF16;
        if (drain_wait != 0) begin
          drain_wait--;
        end else if (slot_loaded[bank] && fifo.size() < 8) begin
          fifo.push_back(result_word(int'(tile_id), drain_word, block_sig[bank], slot_sig[bank]));
          push_now = 1'b1;
          drain_word++;
          drain_wait = $urandom_range(0, 1 + int'(tile_id) % 3);
          if (drain_word == words) begin
            void'(drain_queue.pop_front());
            bank_state[bank] = BANK_FREE;
            slot_loaded[bank] = 1'b0;
            slot_sig[bank] = SEED;
            drain_word = 0;
            done_now = 1'b1;
          end
        end
      end

      res_push <= push_now;
      drain_done <= done_now;
    end
  end

  // RING NODE

  logic [1:0] ring_beat;
  logic       ring_hit;
  logic [7:0] ring_high;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
      ring_beat <= '0;
      ring_hit <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_data;
      ring_beat <= (!ring_in_valid || ring_beat == 2'd2) ? 2'd0 : ring_beat + 2'd1;
      if (ring_in_valid && ring_beat == 2'd0)
        ring_hit <= ring_in_data == {1'b0, 1'b0, tile_id, 3'd0};
      if (ring_hit && ring_beat == 2'd1) begin
        ring_out_data <= {4'(mve_pkg::LANES), 1'b0, tile_id};
        ring_high <= 8'd0;
      end
      if (ring_hit && ring_beat == 2'd2)
        ring_out_data <= ring_high;
    end
  end

  // SCAN

  // Chain j of tile t is t + 1 flops long, so the bench can tell the order.
  logic [7:0] scan_stage [8];

  always @(posedge clk) begin
    if (scan_en) begin
      for (int chain = 0; chain < 8; chain++)
        scan_stage[chain] <= {scan_stage[chain][6:0], scan_in[chain]};
    end
  end

  always_comb begin
    for (int chain = 0; chain < 8; chain++)
      scan_out[chain] = scan_stage[chain][tile_id];
  end

endmodule

// BENCH

module mve_engine_tb;

  import mve_engine_tb_pkg::*;

  // CLOCKS AND PORTS

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [mve_pkg::ENGINE_INDEX_WIDTH-1:0] op_index = '0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end

  always #2500 ring_clk = ~ring_clk;

  mve_engine dut (.*);

  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle++;

  // TEST CONTROL

  bit traffic_stop = 1'b1;      // senders and sink idle, state flushed
  bit hold_block_start = 1'b0;  // finish the current block but start no new one
  bit cb_pause = 1'b0;
  bit overrun = 1'b0;           // sender ignores credits
  int op_rate = 100;            // percent of cycles with a beat, when a credit is held
  int cb_rate = 100;
  int ready_rate = 100;
  bit ready_hold_low = 1'b0;

  // EXPECTED RESULTS

  localparam int MAX_BLOCKS = 256;

  logic        planned_mode [$];
  int          planned_length [$];
  int          blocks_planned = 0;
  int          blocks_started = 0;
  logic        block_mode [MAX_BLOCKS];
  logic [63:0] block_sig [MAX_BLOCKS][8];
  logic [63:0] set_sig [MAX_BLOCKS][8];
  int          words_expected = 0;
  int          words_received = 0;

  // OPERAND SENDER

  int          op_credits = 0;
  bit          in_block = 1'b0;
  int          beat_number = 0;
  int          current_length = 0;
  logic        current_mode = 1'b0;
  int          beats_sent = 0;
  int          first_beat_cycle = 0;
  int          last_beat_cycle = 0;

  always @(posedge clk) begin
    op_credits = op_reset ? 0 : op_credits + int'(op_credit);
    op_valid <= 1'b0;
    if (op_reset || traffic_stop) begin
      in_block = 1'b0;
    end else begin
      if (!in_block && !hold_block_start && planned_mode.size() != 0) begin
        current_mode = planned_mode.pop_front();
        current_length = planned_length.pop_front();
        in_block = 1'b1;
        beat_number = 0;
        block_mode[blocks_started] = current_mode;
        for (int tile = 0; tile < 8; tile++)
          block_sig[blocks_started][tile] = SEED;
      end
      if (in_block && (op_credits > 0 || overrun) && $urandom_range(0, 99) < op_rate) begin
        automatic logic [mve_pkg::ENGINE_INDEX_WIDTH-1:0] index = '0;
        automatic logic [31:0] act = $urandom;
        for (int word = 0; word < mve_pkg::ENGINE_INDEX_WIDTH; word += 32)
          index = (index << 32) | mve_pkg::ENGINE_INDEX_WIDTH'($urandom);
        op_valid <= 1'b1;
        op_index <= index;
        op_act <= act;
        op_credits--;
        for (int tile = 0; tile < 8; tile++)
          block_sig[blocks_started][tile] = mix(block_sig[blocks_started][tile],
                                                64'({index[tile * mve_pkg::TILE_INDEX_WIDTH +: mve_pkg::TILE_INDEX_WIDTH],
                                                     act, 2'(beat_number), current_mode}));
        if (beats_sent == 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beats_sent++;
        beat_number++;
        if (beat_number == 4 * current_length) begin
          in_block = 1'b0;
          words_expected += 8 * (current_mode ? mve_pkg::TILE_WORDS_INT8 : mve_pkg::TILE_WORDS_BF16);
          blocks_started++;
        end
      end
    end
  end

  // CODEBOOK SENDER

  int cb_credits = 0;
  int sets_sent = 0;
  int set_beat = 0;

  always @(posedge clk) begin
    cb_credits = cb_reset ? 0 : cb_credits + int'(cb_credit);
    cb_valid <= 1'b0;
    if (!cb_reset && !traffic_stop) begin
      if (sets_sent < blocks_planned && !cb_pause && cb_credits > 0 && $urandom_range(0, 99) < cb_rate) begin
        automatic logic [63:0] data = {$urandom, $urandom};
        automatic int tile = set_beat % 8;
        if (set_beat == 0)
          set_sig[sets_sent] = '{default: SEED};
        cb_valid <= 1'b1;
        cb_data <= data;
        cb_credits--;
        set_sig[sets_sent][tile] = mix(set_sig[sets_sent][tile], data);
        set_beat++;
        if (set_beat == mve_pkg::CB_BEATS_PER_SET) begin
          set_beat = 0;
          sets_sent++;
        end
      end
    end
  end

  // RESULT SINK

  int result_block = 0;
  int result_word_number = 0;
  int words_checked = 0;

  always @(posedge clk) begin
    if (traffic_stop) begin
      res_ready <= 1'b0;
    end else begin
      if (res_valid && res_ready) begin
        automatic int words = block_mode[result_block] ? mve_pkg::TILE_WORDS_INT8 : mve_pkg::TILE_WORDS_BF16;
        automatic int tile = result_word_number % 8;
        automatic logic [63:0] expected;
        if (result_block >= blocks_started) begin
          $error("result word before its block was sent");
          errors++;
        end
        expected = result_word(tile, result_word_number / 8, block_sig[result_block][tile], set_sig[result_block][tile]);
        if (res_data !== expected) begin
          $error("block %0d word %0d: %h, expected %h", result_block, result_word_number, res_data, expected);
          errors++;
        end
        words_received++;
        words_checked++;
        result_word_number++;
        if (result_word_number == 8 * words) begin
          result_word_number = 0;
          result_block++;
        end
      end
      res_ready <= !ready_hold_low && $urandom_range(0, 99) < ready_rate;
    end
  end

  // Once valid, a result must hold until it is taken.
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always @(posedge clk) begin
    if (held_valid && rst_n && !(res_valid && res_data == held_data)) begin
      $error("result port dropped or changed a word before the transfer");
      errors++;
    end
    held_valid <= res_valid && !res_ready && !op_reset;
    held_data <= res_data;
  end

  // LATENCY MONITOR

  // Records the edge at which the port register and each tile input register
  // sample every beat, and checks that all tiles see a beat at the same edge.
  bit monitor_on = 1'b0;
  int port_edges [$];
  int tile_edges [8][$];
  int latency_count [16];
  int latency_max = 0;
  logic [7:0] tile_beat;

  assign tile_beat = {dut.u_tile_e3.in_op_valid, dut.u_tile_w3.in_op_valid, dut.u_tile_e2.in_op_valid,
                      dut.u_tile_w2.in_op_valid, dut.u_tile_e1.in_op_valid, dut.u_tile_w1.in_op_valid,
                      dut.u_tile_e0.in_op_valid, dut.u_tile_w0.in_op_valid};

  always @(negedge clk) begin
    if (!monitor_on) begin
      port_edges.delete();
      for (int tile = 0; tile < 8; tile++)
        tile_edges[tile].delete();
    end else begin
      if (dut.u_operand_buffer.port_valid)
        port_edges.push_back(cycle);
      for (int tile = 0; tile < 8; tile++)
        if (tile_beat[tile])
          tile_edges[tile].push_back(cycle);
      while (port_edges.size() != 0 && tile_edges[0].size() != 0 && tile_edges[1].size() != 0 &&
             tile_edges[2].size() != 0 && tile_edges[3].size() != 0 && tile_edges[4].size() != 0 &&
             tile_edges[5].size() != 0 && tile_edges[6].size() != 0 && tile_edges[7].size() != 0) begin
        automatic int port_edge = port_edges.pop_front();
        automatic int tile_edge = tile_edges[0][0];
        automatic int latency = tile_edge - port_edge;
        for (int tile = 0; tile < 8; tile++) begin
          if (tile_edges[tile][0] != tile_edge) begin
            $error("beat from edge %0d reaches tile %0d at %0d and tile 0 at %0d", port_edge, tile,
                   tile_edges[tile][0], tile_edge);
            errors++;
          end
          void'(tile_edges[tile].pop_front());
        end
        if (latency < 4) begin
          $error("beat from edge %0d reaches the tiles after %0d cycles", port_edge, latency);
          errors++;
        end
        latency_count[latency > 15 ? 15 : latency]++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
  end

  // EVENT COUNTS

  int first_beat_stalls = 0;
  int set_gate_stalls = 0;
  int skid_uses = 0;
  int credit_pulses_in_reset = 0;
  int result_valid_in_reset = 0;

  always @(posedge clk) begin
    if (dut.u_operand_buffer.head_valid && !dut.u_operand_buffer.issue)
      first_beat_stalls++;
    if (dut.u_codebook_fanout.head_valid && !dut.u_codebook_fanout.send)
      set_gate_stalls++;
    if (dut.u_result_collector.skid_valid)
      skid_uses++;
    if (cycle > 20 && op_reset && (op_credit || cb_credit))
      credit_pulses_in_reset++;
    if (cycle > 20 && op_reset && res_valid)
      result_valid_in_reset++;
  end

  // RING DRIVER

  logic [7:0] ring_beats [$];
  int         ring_out_cycles [$];
  int         ring_in_cycles [$];
  bit         ring_in_previous = 1'b0;
  bit         ring_reset_seen = 1'b0;
  bit         ring_out_in_reset = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_in_valid && !ring_in_previous)
      ring_in_cycles.push_back(ring_cycle);
    ring_in_previous = ring_in_valid;
    if (ring_out_valid) begin
      ring_beats.push_back(ring_out_data);
      ring_out_cycles.push_back(ring_cycle);
    end
    if (ring_reset_seen && ring_out_valid)
      ring_out_in_reset = 1'b1;
    ring_reset_seen = !dut.u_ring_master.node_reset_n;
  end

  // Inputs change on the falling edge, away from the edges that sample them.
  task automatic ring_send(input logic [7:0] header, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = value[7:0];
    @(negedge ring_clk);
    ring_in_data = value[15:8];
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_frame(input logic write, input int node, input int register, input logic [15:0] value,
                            output logic [15:0] answer);
    logic [7:0] header;
    header = {write, 4'(node), 3'(register)};
    ring_beats.delete();
    ring_out_cycles.delete();
    ring_in_cycles.delete();
    ring_send(header, value);
    repeat (12) @(posedge ring_clk);
    if (ring_beats.size() != 3 || ring_beats[0] != header) begin
      $error("ring frame %h came back as %0d beats", header, ring_beats.size());
      errors++;
      answer = 'x;
    end else begin
      if (ring_out_cycles[0] - ring_in_cycles[0] != 10) begin
        $error("ring frame took %0d cycles", ring_out_cycles[0] - ring_in_cycles[0]);
        errors++;
      end
      answer = {ring_beats[2], ring_beats[1]};
    end
  endtask

  task automatic ring_write(input int node, input int register, input logic [15:0] value);
    logic [15:0] answer;
    ring_frame(1'b1, node, register, value, answer);
    if (answer !== value) begin
      $error("write frame to node %0d register %0d came back with %h", node, register, answer);
      errors++;
    end
  endtask

  task automatic ring_read(input int node, input int register, output logic [15:0] value);
    ring_frame(1'b0, node, register, 16'hdead, value);
  endtask

  task automatic expect_read(input int node, input int register, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(node, register, value);
    if (value !== expected) begin
      $error("%s: node %0d register %0d reads %h, expected %h", what, node, register, value, expected);
      errors++;
    end
  endtask

  // SEQUENCE HELPERS

  task automatic plan_blocks(input logic mode, input int length, input int count);
    for (int block = 0; block < count; block++) begin
      planned_mode.push_back(mode);
      planned_length.push_back(length);
    end
    blocks_planned += count;
  endtask

  task automatic wait_block_boundary();
    while (planned_mode.size() != 0 || in_block)
      @(posedge clk);
  endtask

  task automatic configure(input logic mode, input int length);
    wait_block_boundary();
    ring_write(8, 0, {15'd0, mode});
    ring_write(8, 1, 16'(length - 1));
  endtask

  task automatic wait_results(input int limit);
    int waited = 0;
    while ((planned_mode.size() != 0 || in_block || words_received != words_expected) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      $error("results missing: %0d of %0d words after %0d cycles", words_received, words_expected, limit);
      errors++;
    end
  endtask

  task automatic restart_traffic();
    traffic_stop = 1'b0;
    monitor_on = 1'b1;
  endtask

  task automatic drop_planned();
    blocks_planned -= planned_mode.size();
    planned_mode.delete();
    planned_length.delete();
  endtask

  task automatic flush_traffic();
    traffic_stop = 1'b1;
    monitor_on = 1'b0;
    planned_mode.delete();
    planned_length.delete();
    blocks_planned = 0;
    blocks_started = 0;
    sets_sent = 0;
    set_beat = 0;
    words_expected = 0;
    words_received = 0;
    result_block = 0;
    result_word_number = 0;
  endtask

  task automatic count_credits(input int cycles, output int op_count, output int cb_count);
    op_count = 0;
    cb_count = 0;
    repeat (cycles) begin
      @(negedge clk);
      op_count += int'(op_credit);
      cb_count += int'(cb_credit);
    end
  endtask

  // SEQUENCE

  initial begin
    logic [15:0] value;
    int op_count;
    int cb_count;
    int rate_percent;

    // power-up reset of both domains
    // The reset synchronizers and the station registers power up at random,
    // so the design's assertions wait until the reset has reached every
    // register.
    $assertoff(0, dut);
    repeat (20) @(posedge clk);
    $asserton(0, dut);
    if (op_reset !== 1'b1 || cb_reset !== 1'b1) begin
      $error("op_reset %b cb_reset %b in reset", op_reset, cb_reset);
      errors++;
    end
    #300 rst_n = 1'b1;
    #1700 ring_rst_n = 1'b1;

    // A sender that ignores its credits must trip the buffer check while the
    // banks are still being cleared.
    if ($test$plusargs("overrun")) begin
      overrun = 1'b1;
      op_sender_ready = 1'b1;
      restart_traffic();
      plan_blocks(1'b0, 128, 1);
      repeat (100) @(posedge clk);
      $error("the operand buffer took 100 beats without credits");
      $display("0 passed, 1 failed");
      $finish;
    end

    // credits wait for the sender
    count_credits(60, op_count, cb_count);
    if (op_count != 0 || cb_count != 0) begin
      $error("%0d and %0d credits before the senders were ready", op_count, cb_count);
      errors++;
    end
    op_sender_ready = 1'b1;
    cb_sender_ready = 1'b1;
    count_credits(40, op_count, cb_count);
    if (op_count != 8 || cb_count != 8) begin
      $error("%0d operand and %0d codebook initial credits", op_count, cb_count);
      errors++;
    end

    // ring registers
    $display("[%0d] ring registers", cycle);
    expect_read(8, 0, 16'h0000, "MODE after reset");
    expect_read(8, 1, 16'd127, "BLOCK_N after reset");
    expect_read(8, 2, 16'h0002, "STATUS after the clears");
    expect_read(8, 5, 16'h0000, "unused register");
    for (int tile = 0; tile < 8; tile++)
      expect_read(tile, 0, {8'd0, 4'(mve_pkg::LANES), 1'b0, 3'(tile)}, "TILE_ID");
    expect_read(12, 0, 16'hdead, "frame to no node");
    ring_write(8, 1, 16'hf005);
    expect_read(8, 1, 16'h0005, "BLOCK_N written with unused bits");
    ring_write(8, 2, 16'h1234);
    expect_read(8, 2, 16'h0002, "STATUS after a write");

    // single short block after idle: latency without stalls
    $display("[%0d] single block, latency", cycle);
    restart_traffic();
    configure(1'b0, 1);
    plan_blocks(1'b0, 1, 1);
    wait_results(2000);
    if (latency_count[4] != 4 || latency_max != 4) begin
      $error("single block: %0d beats at 4 cycles, longest %0d", latency_count[4], latency_max);
      errors++;
    end

    // sustained BF16, then INT8 at full rate
    $display("[%0d] sustained BF16 and INT8 at N = 128", cycle);
    configure(1'b0, 128);
    plan_blocks(1'b0, 128, 4);
    configure(1'b1, 128);
    beats_sent = 0;
    plan_blocks(1'b1, 128, 6);
    wait_results(20000);
    rate_percent = 100 * beats_sent / (last_beat_cycle - first_beat_cycle + 1);
    $display("sustained INT8 run: %0d beats in %0d cycles", beats_sent, last_beat_cycle - first_beat_cycle + 1);

    // small N, mode changes, gaps in both credit streams, back-pressure
    $display("[%0d] small N with gaps and back-pressure", cycle);
    op_rate = 60;
    cb_rate = 70;
    ready_rate = 50;
    for (int length = 1; length <= 3; length++) begin
      configure(1'(length % 2), length);
      plan_blocks(1'(length % 2), length, 6);
    end
    wait_results(40000);

    // long back-pressure at N = 128
    $display("[%0d] long back-pressure", cycle);
    op_rate = 100;
    cb_rate = 100;
    ready_rate = 100;
    configure(1'b1, 128);
    plan_blocks(1'b1, 128, 6);
    repeat (700) @(posedge clk);
    ready_hold_low = 1'b1;
    repeat (2500) @(posedge clk);
    ready_hold_low = 1'b0;
    wait_results(20000);

    // late codebook, then a codebook stream far ahead of long blocks
    $display("[%0d] late and early codebook", cycle);
    configure(1'b0, 128);
    cb_pause = 1'b1;
    plan_blocks(1'b0, 128, 3);
    repeat (1500) @(posedge clk);
    cb_pause = 1'b0;
    wait_results(20000);
    configure(1'b0, 512);
    plan_blocks(1'b0, 512, 4);
    wait_results(40000);
    value = 16'(blocks_planned);
    expect_read(8, 2, {value[7:0], 8'h02}, "STATUS after traffic");

    // core reset alone in mid-traffic, then traffic as soon as credits return
    $display("[%0d] core reset alone", cycle);
    configure(1'b1, 5);
    op_rate = 80;
    ready_rate = 70;
    plan_blocks(1'b1, 5, 40);
    repeat (300) @(posedge clk);
    #300 rst_n = 1'b0;
    flush_traffic();
    repeat (10) @(posedge clk);
    expect_read(8, 2, 16'h0001, "STATUS in core reset");
    expect_read(8, 0, 16'h0001, "MODE in core reset");
    #300 rst_n = 1'b1;
    restart_traffic();
    plan_blocks(1'b1, 5, 10);
    ring_read(8, 2, value);
    if (value != 16'h0001 && (value[0] || value[15:8] != 8'd0)) begin
      $error("STATUS right after core reset reads %h", value);
      errors++;
    end
    wait_results(20000);
    expect_read(8, 2, 16'h0a02, "STATUS after restart");

    // ring reset alone in mid-traffic, with an access in the first cycle
    // that the ring takes again
    $display("[%0d] ring reset alone", cycle);
    plan_blocks(1'b1, 5, 30);
    repeat (200) @(posedge clk);
    hold_block_start = 1'b1;
    drop_planned();
    @(posedge ring_clk);
    #1000 ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_beats.delete();
    ring_send({1'b1, 4'd8, 3'd0}, 16'h0001);
    repeat (6) @(posedge ring_clk);
    #1000 ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    if (ring_beats.size() != 0 || ring_out_in_reset) begin
      $error("ring output during ring reset: %0d beats", ring_beats.size());
      errors++;
    end
    expect_read(8, 0, 16'h0000, "MODE right after ring reset");
    expect_read(8, 1, 16'd127, "BLOCK_N after ring reset");
    ring_read(8, 2, value);
    if (value[1:0] != 2'b10) begin
      $error("STATUS after ring reset reads %h", value);
      errors++;
    end

    // A frame whose header arrives two cycles before the ring takes input
    // again must leave whole or not at all.
    @(posedge ring_clk);
    #1000 ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    #1000 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_beats.delete();
    ring_send({1'b0, 4'd8, 3'd1}, 16'h0000);
    repeat (16) @(posedge ring_clk);
    if (ring_beats.size() % 3 != 0) begin
      $error("a frame across the end of a ring reset left as %0d beats", ring_beats.size());
      errors++;
    end
    expect_read(8, 1, 16'd127, "BLOCK_N after the second ring reset");

    #100000;
    plan_blocks(1'b0, 128, 2);
    hold_block_start = 1'b0;
    wait_results(20000);

    // scan chain order and length
    $display("[%0d] scan chains", cycle);
    flush_traffic();
    scan_en = 1'b1;
    repeat (30) @(posedge clk);
    for (int shift = 0; shift < 40; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < 16; chain++) begin
        automatic int length = chain < 8 ? 10 : 26;
        if (scan_out[chain] !== (shift == length)) begin
          $error("scan chain %0d shows %b after %0d shifts", chain, scan_out[chain], shift);
          errors++;
        end
      end
      scan_in = shift == 0 ? 16'hffff : 16'h0000;
    end
    scan_en = 1'b0;

    // summary
    errors += dut.u_tile_w0.errors + dut.u_tile_e0.errors + dut.u_tile_w1.errors + dut.u_tile_e1.errors;
    errors += dut.u_tile_w2.errors + dut.u_tile_e2.errors + dut.u_tile_w3.errors + dut.u_tile_e3.errors;
    if (credit_pulses_in_reset != 0 || result_valid_in_reset != 0) begin
      $error("%0d credits and %0d result words while op_reset was high", credit_pulses_in_reset, result_valid_in_reset);
      errors++;
    end
    if (first_beat_stalls == 0 || set_gate_stalls == 0 || skid_uses == 0) begin
      $error("a stall was never seen: first beat %0d, set gate %0d, skid %0d", first_beat_stalls, set_gate_stalls,
             skid_uses);
      errors++;
    end
    $display("result words checked: %0d", words_checked);
    $display("latency to the tile input register: %0d beats at 4 cycles, longest %0d", latency_count[4], latency_max);
    $display("stall cycles: first beat %0d, set gate %0d, skid register %0d", first_beat_stalls, set_gate_stalls,
             skid_uses);
    $display("sustained INT8 beat rate: %0d%%", rate_percent);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  // Bounds the run in case a wait never ends.
  initial begin
    #2000000000;
    $error("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
