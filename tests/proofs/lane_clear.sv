// Miter of one lane of the tile against a shadow copy that takes a faulty clear steering.
module lane_clear #(
  parameter int SHADOW_LANE = 2,   // lane of the tile that the shadow copies
  parameter int FAULT = 1          // 0 none, 1 compare stuck at 1, 2 compare inverted
) (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        op_valid,
  input  logic [15:0] op_index,
  input  logic [31:0] op_act,
  input  logic [1:0]  op_channel,
  input  logic        op_mode,
  input  logic        op_bank,
  input  logic        op_last,
  input  logic        cb_valid,
  input  logic [6:0]  cb_addr,
  input  logic [63:0] cb_data,
  input  logic        res_pull,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic [2:0]  tile_id,
  input  logic        scan_en,
  input  logic [7:0]  scan_in
);

  localparam int MAC = SHADOW_LANE < 2 ? 0 : 1;
  localparam int PLACE = SHADOW_LANE < 2 ? SHADOW_LANE : SHADOW_LANE - 2;

  `define REAL u_tile.g_lane[SHADOW_LANE].u_lane
  `define FIRST u_tile.g_lane[0].u_lane
  `define UNIT u_tile.g_mac[MAC].u_mac
  `define DRAIN u_tile.u_drain

  // TILE

  logic        res_valid;
  logic [63:0] res_data;
  logic        res_push;
  logic        drain_done;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  mve_tile #(.LANES(4)) u_tile (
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHADOW LANE
  // The shadow takes every input of the real lane but its clear, which
  // follows the tile's steering with the fault planted in the lane's compare.

  logic compare;
  logic faulty_compare;
  logic shadow_clear_write;

  assign compare = u_tile.mac_clear_lane[MAC] == 2'(PLACE);
  assign faulty_compare = FAULT == 1 ? 1'b1 : (FAULT == 2 ? !compare : compare);
  assign shadow_clear_write = u_tile.init_clear_write | (u_tile.mac_clear_write[MAC] & faulty_compare);

  logic        shadow_block_written;
  logic        shadow_block_bank;
  logic        shadow_block_mode;
  logic        shadow_saturation;
  logic [63:0] shadow_drain_data;

  mve_lane u_shadow (
    .clk           (clk),
    .rst_n         (`REAL.rst_n),
    .scan_en       (`REAL.scan_en),
    .beat_valid    (`REAL.beat_valid),
    .beat_index    (`REAL.beat_index),
    .beat_act      (`REAL.beat_act),
    .beat_channel  (`REAL.beat_channel),
    .beat_mode     (`REAL.beat_mode),
    .beat_bank     (`REAL.beat_bank),
    .beat_last     (`REAL.beat_last),
    .block_written (shadow_block_written),
    .block_bank    (shadow_block_bank),
    .block_mode    (shadow_block_mode),
    .saturation    (shadow_saturation),
    .drain_read    (`REAL.drain_read),
    .drain_bank    (`REAL.drain_bank),
    .drain_address (`REAL.drain_address),
    .drain_data    (shadow_drain_data),
    .clear_write   (shadow_clear_write),
    .clear_bank    (`REAL.clear_bank),
    .clear_address (`REAL.clear_address)
  );

  formal_clock u_clock (.clock(clk));

  // BOOKKEEPING OF THE BANKS
  // A bank is busy from the last beat of its block, or from a core reset,
  // until the drain_done pulse that ends its drain or clear. Pulses come in
  // the order of the blocks, and the two clears after a core reset come
  // first, bank 0 before bank 1.

  logic       reset_register;
  logic [1:0] bank_busy = 2'b11;
  logic       block_bank;
  logic       done_bank;

  always_ff @(posedge clk) begin
    reset_register <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_register) begin
      bank_busy <= 2'b11;
      block_bank <= 1'b0;
      done_bank <= 1'b0;
    end else begin
      if (drain_done) begin
        bank_busy[done_bank] <= 1'b0;
        done_bank <= !done_bank;
      end
      if (op_valid && op_last) begin
        bank_busy[op_bank] <= 1'b1;
        block_bank <= !block_bank;
      end
    end
  end

  // LEGAL STIMULUS
  // Scan inputs are held at 0 in functional mode (interface specification,
  // Engine ports). No beat reaches the tile while its core is in reset
  // (Credit ports and Resets). A block's first beat waits until its bank has
  // drained from two blocks earlier, the bank clears after a core reset
  // counting as blocks -2 and -1, and consecutive blocks take different
  // banks (Codebook, Credit ports and Where requests meet).

  formal_assume u_scan (.condition(!scan_en));
  formal_assume u_reset (.condition(!op_valid || (rst_n && reset_register)));
  formal_assume u_bank (.condition(!op_valid || (!bank_busy[op_bank] && op_bank == block_bank)));

  // EQUAL LANE OUTPUTS
  // Equal outputs of the lane make the faulty tile follow the real one.

  formal_assert u_outputs (.condition(
    {shadow_block_written, shadow_block_bank, shadow_block_mode, shadow_saturation, shadow_drain_data}
    == {`REAL.block_written, `REAL.block_bank, `REAL.block_mode, `REAL.saturation, `REAL.drain_data}));

`ifndef OUTPUTS_ONLY

  // STEERING AS IN THE TILE

  formal_assert u_steering (.condition(`REAL.clear_write == (u_tile.init_clear_write | (u_tile.mac_clear_write[MAC] & compare))));
  formal_assert u_reset_register (.condition(reset_register == u_tile.core_reset_n));

  // LANE REGISTERS

  `define LANE_STATE(lane) { \
    lane.l1_valid, lane.l2_valid, lane.l3_valid, lane.l4_valid, lane.result_valid, lane.written_valid, \
    lane.l1_bank, lane.l1_address, lane.l1_act, lane.l1_mode, lane.l1_last, \
    lane.l2_bank, lane.l2_address, lane.l2_mode, lane.l2_last, \
    lane.l3_bank, lane.l3_address, lane.l3_mode, lane.l3_last, \
    lane.l4_bank, lane.l4_address, lane.l4_mode, lane.l4_last, \
    lane.result_bank, lane.result_address, lane.result_mode, lane.result_last, \
    lane.written_bank, lane.written_address, lane.written_data, lane.written_mode, lane.written_last, \
    lane.drain_select, lane.u_bank0.u_macro.rdata_out, lane.u_bank1.u_macro.rdata_out, \
    lane.u_adder_low.l2_int_mode, lane.u_adder_low.l2_large, lane.u_adder_low.l2_small, lane.u_adder_low.l2_shift, \
    lane.u_adder_low.l2_sign, lane.u_adder_low.l2_subtract, lane.u_adder_low.l2_nan, lane.u_adder_low.l2_inf, \
    lane.u_adder_low.l3_int_mode, lane.u_adder_low.l3_operand_a, lane.u_adder_low.l3_operand_b, lane.u_adder_low.l3_exponent, \
    lane.u_adder_low.l3_sign, lane.u_adder_low.l3_subtract, lane.u_adder_low.l3_nan, lane.u_adder_low.l3_inf, \
    lane.u_adder_low.l4_int_mode, lane.u_adder_low.l4_total, lane.u_adder_low.l4_leading_zeros, lane.u_adder_low.l4_overflow_low, \
    lane.u_adder_low.l4_overflow_high, lane.u_adder_low.l4_exponent, lane.u_adder_low.l4_sign, lane.u_adder_low.l4_subtract, \
    lane.u_adder_low.l4_nan, lane.u_adder_low.l4_inf, lane.u_adder_low.sum_out, lane.u_adder_low.saturated, \
    lane.u_adder_high.l2_int_mode, lane.u_adder_high.l2_large, lane.u_adder_high.l2_small, lane.u_adder_high.l2_shift, \
    lane.u_adder_high.l2_sign, lane.u_adder_high.l2_subtract, lane.u_adder_high.l2_nan, lane.u_adder_high.l2_inf, \
    lane.u_adder_high.l3_int_mode, lane.u_adder_high.l3_operand_a, lane.u_adder_high.l3_operand_b, lane.u_adder_high.l3_exponent, \
    lane.u_adder_high.l3_sign, lane.u_adder_high.l3_subtract, lane.u_adder_high.l3_nan, lane.u_adder_high.l3_inf, \
    lane.u_adder_high.l4_int_mode, lane.u_adder_high.l4_total, lane.u_adder_high.l4_leading_zeros, lane.u_adder_high.l4_overflow_low, \
    lane.u_adder_high.l4_overflow_high, lane.u_adder_high.l4_exponent, lane.u_adder_high.l4_sign, lane.u_adder_high.l4_subtract, \
    lane.u_adder_high.l4_nan, lane.u_adder_high.l4_inf, lane.u_adder_high.sum_out, lane.u_adder_high.saturated}

  `define LANE_CONTROL(lane) { \
    lane.l1_valid, lane.l2_valid, lane.l3_valid, lane.l4_valid, lane.result_valid, lane.written_valid, \
    lane.l1_bank, lane.l2_bank, lane.l3_bank, lane.l4_bank, lane.result_bank, lane.written_bank, \
    lane.l1_last, lane.l2_last, lane.l3_last, lane.l4_last, lane.result_last, lane.written_last, \
    lane.l1_mode, lane.l2_mode, lane.l3_mode, lane.l4_mode, lane.result_mode, lane.written_mode}

  formal_assert u_lane_state (.condition(`LANE_STATE(u_shadow) == `LANE_STATE(`REAL)));
  formal_assert u_lane_control (.condition(`LANE_CONTROL(`FIRST) == `LANE_CONTROL(`REAL)));

  // BEATS IN FLIGHT
  // Stages from the tile's beat register (0) to the written register (6).

  logic [6:0] stage_valid;
  logic [6:0] stage_bank;
  logic [6:0] stage_last;

  assign stage_valid = {`REAL.written_valid, `REAL.result_valid, `REAL.l4_valid, `REAL.l3_valid, `REAL.l2_valid, `REAL.l1_valid, u_tile.beat_valid};
  assign stage_bank = {`REAL.written_bank, `REAL.result_bank, `REAL.l4_bank, `REAL.l3_bank, `REAL.l2_bank, `REAL.l1_bank, u_tile.beat_bank};
  assign stage_last = {`REAL.written_last, `REAL.result_last, `REAL.l4_last, `REAL.l3_last, `REAL.l2_last, `REAL.l1_last, u_tile.beat_last};

  // Blocks that the drain holds, bank by bank: a clear still to come, a
  // pending block or the block being drained.
  logic [1:0] queued;
  logic       done_in_flight;
  logic       oldest_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++)
      queued[bank] = (`DRAIN.state == 2'd0 && (bank == 1 || !`DRAIN.clear_bank))
                   || (`DRAIN.state == 2'd2 && `DRAIN.start_bank == 1'(bank))
                   || (`DRAIN.pending_valid && `DRAIN.pending_bank == 1'(bank))
                   || (`DRAIN.next_valid && `DRAIN.next_bank == 1'(bank));
  end

  assign done_in_flight = `DRAIN.done | drain_done;
  assign oldest_bank = done_bank ^ done_in_flight;

  // Items that hold a bank, oldest first: the clears or the drain under
  // way, the pending blocks, then the last beats of blocks still in the
  // lane. Their banks alternate from the bank of the next drain_done.
  logic [1:0] busy_ok;
  logic [1:0] stages_ok;
  logic       order_ok;
  logic [2:0] drain_items;
  logic [2:0] lane_items;
  logic [2:0] busy_count;

  always_comb begin
    drain_items = 3'(`DRAIN.state == 2'd0 ? (`DRAIN.clear_bank ? 1 : 2) : (`DRAIN.state == 2'd2 ? 1 : 0))
                + 3'(`DRAIN.pending_valid) + 3'(`DRAIN.next_valid);
    lane_items = 3'd0;
    for (int stage = 0; stage < 7; stage++)
      lane_items = lane_items + 3'(stage_valid[stage] && stage_last[stage]);
    busy_count = 3'(bank_busy[0]) + 3'(bank_busy[1]);

    for (int bank = 0; bank < 2; bank++) begin
      busy_ok[bank] = !queued[bank] || bank_busy[bank];
      stages_ok[bank] = 1'b1;
      for (int stage = 0; stage < 7; stage++) begin
        if (queued[bank] && stage_valid[stage] && stage_bank[stage] == 1'(bank))
          stages_ok[bank] = 1'b0;
        if (stage_valid[stage] && stage_last[stage] && stage_bank[stage] == 1'(bank) && !bank_busy[bank])
          stages_ok[bank] = 1'b0;
        for (int younger = 0; younger < stage; younger++)
          if (stage_valid[stage] && stage_last[stage] && stage_bank[stage] == 1'(bank) && stage_valid[younger] && stage_bank[younger] == 1'(bank))
            stages_ok[bank] = 1'b0;
      end
    end

    order_ok = `DRAIN.state != 2'd3;
    if (drain_items + lane_items + 3'(done_in_flight) != busy_count)
      order_ok = 1'b0;
    if (done_in_flight && !(bank_busy[done_bank] && !(`DRAIN.done && drain_done)))
      order_ok = 1'b0;
    if (`DRAIN.state == 2'd0 && `DRAIN.clear_bank != oldest_bank)
      order_ok = 1'b0;
    if (`DRAIN.state == 2'd2 && `DRAIN.start_bank != oldest_bank)
      order_ok = 1'b0;
    if (`DRAIN.pending_valid && `DRAIN.pending_bank != (oldest_bank ^ (`DRAIN.state != 2'd1)))
      order_ok = 1'b0;
    if (`DRAIN.next_valid && !(`DRAIN.pending_valid && `DRAIN.state == 2'd1 && `DRAIN.next_bank != oldest_bank))
      order_ok = 1'b0;
    if (block_bank != (oldest_bank ^ drain_items[0] ^ lane_items[0]))
      order_ok = 1'b0;
    for (int stage = 0; stage < 7; stage++) begin
      logic [2:0] older;

      older = drain_items;
      for (int other = stage + 1; other < 7; other++)
        older = older + 3'(stage_valid[other] && stage_last[other]);
      if (stage_valid[stage] && stage_last[stage] && stage_bank[stage] != (oldest_bank ^ older[0]))
        order_ok = 1'b0;
    end
  end

  formal_assert u_busy (.condition(!reset_register || &busy_ok));
  formal_assert u_stages (.condition(!reset_register || &stages_ok));
  formal_assert u_order (.condition(!reset_register || order_ok));

  // UNIT AND DRAIN

  logic in_drain;

  assign in_drain = `DRAIN.state == 2'd2 && !`DRAIN.start;

  formal_assert u_unit_drain (.condition(
    (!(`UNIT.active || `UNIT.m1_valid) || in_drain)
    && (!in_drain || `UNIT.bank == `DRAIN.start_bank)
    && (!in_drain || `UNIT.active || {`UNIT.lane, `UNIT.index, `UNIT.channel, `UNIT.half} == '0)
    && (!`DRAIN.start || (`DRAIN.state == 2'd2 && !`UNIT.active && !`UNIT.m1_valid))));
  formal_assert u_unit_read (.condition(!`UNIT.m1_valid || `UNIT.m1_read == !`UNIT.m1_half));

  // CLEARED WORDS
  // Word {channel, index} is cleared in the order {index, channel} of its
  // lane's turn. A clear issued in the last cycle lands at the next edge.

  logic [5:0]  position;
  logic        own_turn;
  logic        turn_over;
  logic        other_turn;
  logic        other_over;
  logic [63:0] real_cleared;
  logic [63:0] shadow_cleared;
  logic [63:0] real_zero;
  logic [63:0] same_word [2];

  assign position = {`UNIT.index, `UNIT.channel};
  assign own_turn = `UNIT.active && `UNIT.lane == 1'(PLACE);
  assign turn_over = (`UNIT.active && `UNIT.lane > 1'(PLACE)) || (in_drain && !`UNIT.active);
  assign other_turn = `UNIT.active && `UNIT.lane != 1'(PLACE);
  assign other_over = (`UNIT.active && `UNIT.lane > 1'(1 - PLACE)) || (in_drain && !`UNIT.active);

  always_comb begin
    for (int address = 0; address < 64; address++) begin
      logic [5:0] order;
      logic       passed;
      logic       landing;
      logic       other_passed;
      logic       other_landing;
      logic [63:0] real_word;

      order = {address[3:0], address[5:4]};
      passed = order < position || (order == position && `UNIT.half);
      landing = `UNIT.m1_valid && `UNIT.m1_read && `UNIT.m1_lane == 1'(PLACE) && {`UNIT.m1_channel, `UNIT.m1_index} == 6'(address);
      other_landing = `UNIT.m1_valid && `UNIT.m1_read && `UNIT.m1_lane != 1'(PLACE) && {`UNIT.m1_channel, `UNIT.m1_index} == 6'(address);
      real_cleared[address] = ((own_turn && passed) || turn_over) && !landing;
      other_passed = (other_turn && passed) || other_over;
      shadow_cleared[address] = other_passed && !other_landing;
      real_word = `UNIT.bank ? `REAL.u_bank1.u_macro.memory[address] : `REAL.u_bank0.u_macro.memory[address];
      real_zero[address] = !real_cleared[address] || real_word == 64'd0;
      for (int bank = 0; bank < 2; bank++) begin
        logic differ_allowed;
        logic [63:0] real_bank_word;
        logic [63:0] shadow_bank_word;

        real_bank_word = bank == 1 ? `REAL.u_bank1.u_macro.memory[address] : `REAL.u_bank0.u_macro.memory[address];
        shadow_bank_word = bank == 1 ? u_shadow.u_bank1.u_macro.memory[address] : u_shadow.u_bank0.u_macro.memory[address];
        differ_allowed = FAULT == 2
          && ((`DRAIN.state == 2'd0 && (bank > int'(`DRAIN.clear_bank) || (bank == int'(`DRAIN.clear_bank) && address >= int'(`DRAIN.clear_address))))
              || (`UNIT.bank == 1'(bank) && real_cleared[address] && !shadow_cleared[address]));
        same_word[bank][address] = differ_allowed || real_bank_word == shadow_bank_word;
      end
    end
  end

  formal_assert u_real_zero (.condition(&real_zero));
  formal_assert u_same_bank0 (.condition(&same_word[0]));
  formal_assert u_same_bank1 (.condition(&same_word[1]));

`endif

endmodule
