// Miter of the ring node against a copy into which the proof script plants a fault in the restart term of the status crossing.
module crossing_reset_term #(
  parameter int CORE_RESET_EDGES = 3,
  parameter bit QUIET_COUNTS = 1,
  parameter bit NOMINAL_CLOCKS = 0,
  parameter bit CLOCKED_CORE_RESET = 0
) (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic [2:0]  tile_id,
  input logic        clk,
  input logic        rst_n,
  input logic [15:0] saturation_count,
  input logic [15:0] codebook_waits
);

  logic       original_valid;
  logic [7:0] original_data;
  logic       mutant_valid;
  logic [7:0] mutant_data;

  mve_ring_node #(.LANES(3)) u_original (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .tile_id          (tile_id),
    .ring_out_valid   (original_valid),
    .ring_out_data    (original_data),
    .clk              (clk),
    .rst_n            (rst_n),
    .saturation_count (saturation_count),
    .codebook_waits   (codebook_waits)
  );

  mve_ring_node #(.LANES(3)) u_mutant (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .tile_id          (tile_id),
    .ring_out_valid   (mutant_valid),
    .ring_out_data    (mutant_data),
    .clk              (clk),
    .rst_n            (rst_n),
    .saturation_count (saturation_count),
    .codebook_waits   (codebook_waits)
  );

  `define ORIGINAL u_original.u_status_crossing
  `define MUTANT u_mutant.u_status_crossing

  // START
  // Both copies start in one state at power-up, inside a core reset and a
  // ring reset, and the first step counts as a rising edge of ring_clk.

  logic initial_step;

  formal_initial u_initial (.initial_step(initial_step));

  always_comb begin
    if (initial_step)
      assume (!rst_n && !ring_rst_n);
  end

  // CLOCKS
  // clk changes in every step. No behavior is lost, since a step without a
  // clock edge changes no state and ring_clk may rise in any step.

  logic clk_last;
  logic ring_clk_last;
  logic clk_rise;
  logic ring_clk_rise;

  formal_clock u_clock (.clock(clk));
  formal_past u_clk_last (.value(clk), .past(clk_last));
  formal_past u_ring_clk_last (.value(ring_clk), .past(ring_clk_last));

  assign clk_rise = !initial_step && clk && !clk_last;
  assign ring_clk_rise = !initial_step && ring_clk && !ring_clk_last;

  // NOMINAL CLOCKS
  // A ring_clk period of 9 steps is 4.5 clk periods, 5.0 ns against
  // 1.111 ns. The tasks that look for a counterexample use it to keep the
  // search short.

  logic [3:0] ring_phase;
  logic [3:0] ring_phase_last;

  formal_past u_ring_phase [3:0] (.value(ring_phase), .past(ring_phase_last));

  assign ring_phase = initial_step || ring_phase_last == 4'd8 ? 4'd0 : ring_phase_last + 4'd1;

  always_comb begin
    if (NOMINAL_CLOCKS)
      assume (ring_clk == (ring_phase < 4'd5));
  end

  // CLOCK RATIO
  // Four clk periods fit in one ring_clk period, so clk rises at least four
  // times from a rising edge of ring_clk to the step before the next one.

  logic [2:0] clk_rises;               // after the last rise of ring_clk
  logic [2:0] clk_rises_last;
  logic       clk_rose_with_ring;      // in the step of that rise
  logic       clk_rose_with_ring_last;

  formal_past u_clk_rises [2:0] (.value(clk_rises), .past(clk_rises_last));
  formal_past u_clk_rose_with_ring (.value(clk_rose_with_ring), .past(clk_rose_with_ring_last));

  always_comb begin
    clk_rises = 3'd0;
    clk_rose_with_ring = 1'b0;
    if (ring_clk_rise) begin
      clk_rose_with_ring = clk_rise;
    end else if (!initial_step) begin
      clk_rises = clk_rises_last + 3'(clk_rise && clk_rises_last != 3'd7);
      clk_rose_with_ring = clk_rose_with_ring_last;
    end
  end

  always_comb begin
    if (ring_clk_rise)
      assume (4'(clk_rises_last) + 4'(clk_rose_with_ring_last) >= 4'd4);
  end

  // RESET WIDTHS
  // Each count holds the rising edges that sampled its reset low since the
  // reset fell, and the rule applies in the step in which the reset rises.
  // A core reset covers CORE_RESET_EDGES rising edges of ring_clk, 3 in the
  // interface specification.

  logic       core_reset_last;
  logic       ring_reset_last;
  logic [2:0] core_reset_ring_edges;
  logic [2:0] core_reset_ring_edges_last;
  logic [3:0] core_reset_clk_edges;
  logic [3:0] core_reset_clk_edges_last;
  logic [3:0] ring_reset_edges;
  logic [3:0] ring_reset_edges_last;

  formal_past u_core_reset_last (.value(!rst_n), .past(core_reset_last));
  formal_past u_ring_reset_last (.value(!ring_rst_n), .past(ring_reset_last));
  formal_past u_core_reset_ring_edges [2:0] (.value(core_reset_ring_edges), .past(core_reset_ring_edges_last));
  formal_past u_core_reset_clk_edges [3:0] (.value(core_reset_clk_edges), .past(core_reset_clk_edges_last));
  formal_past u_ring_reset_edges [3:0] (.value(ring_reset_edges), .past(ring_reset_edges_last));

  always_comb begin
    core_reset_ring_edges = 3'd0;
    core_reset_clk_edges = 4'd0;
    ring_reset_edges = 4'd0;
    if (!initial_step && core_reset_last) begin
      core_reset_ring_edges = core_reset_ring_edges_last +
                              3'(ring_clk_rise && core_reset_ring_edges_last != 3'(CORE_RESET_EDGES));
      core_reset_clk_edges = core_reset_clk_edges_last + 4'(clk_rise && core_reset_clk_edges_last != 4'd8);
    end
    if (!initial_step && ring_reset_last)
      ring_reset_edges = ring_reset_edges_last + 4'(ring_clk_rise && ring_reset_edges_last != 4'd8);
  end

  logic core_reset_end;
  logic ring_reset_end;
  logic core_reset_ended;
  logic core_reset_ended_last;
  logic ring_reset_ended;
  logic ring_reset_ended_last;

  formal_past u_core_reset_ended (.value(core_reset_ended), .past(core_reset_ended_last));
  formal_past u_ring_reset_ended (.value(ring_reset_ended), .past(ring_reset_ended_last));

  assign core_reset_end = !initial_step && rst_n && core_reset_last;
  assign ring_reset_end = !initial_step && ring_rst_n && ring_reset_last;
  assign core_reset_ended = !initial_step && (core_reset_ended_last || core_reset_end);
  assign ring_reset_ended = !initial_step && (ring_reset_ended_last || ring_reset_end);

  always_comb begin
    if (core_reset_end)
      assume (core_reset_ring_edges == 3'(CORE_RESET_EDGES) && core_reset_clk_edges == 4'd8);
    if (ring_reset_end)
      assume (ring_reset_edges == 4'd8);
  end

  // CLOCKED CORE RESET
  // The node's rst_n is the tile's core reset register. The tasks that look
  // for a counterexample let it change only with a rising edge of clk.

  always_comb begin
    if (CLOCKED_CORE_RESET && !initial_step && rst_n == core_reset_last)
      assume (clk_rise);
  end

  // QUIET COUNTS
  // The tile clears both counts in a core reset, and nothing counts before
  // the first block issues after the clear of bank 0, 64 clk cycles after
  // the reset (interface specification, Resets). The count runs over the
  // rising edges of clk that sampled rst_n high since one sampled it low.

  logic       quiet;
  logic       quiet_last;
  logic [6:0] quiet_edges;
  logic [6:0] quiet_edges_last;

  formal_past u_quiet (.value(quiet), .past(quiet_last));
  formal_past u_quiet_edges [6:0] (.value(quiet_edges), .past(quiet_edges_last));

  always_comb begin
    quiet = 1'b0;
    quiet_edges = 7'd0;
    if (!initial_step) begin
      quiet = quiet_last || (clk_rise && core_reset_last);
      if (clk_rise && core_reset_last)
        quiet_edges = 7'd0;
      else
        quiet_edges = quiet_edges_last + 7'(clk_rise && quiet_last && quiet_edges_last != 7'd64);
    end
  end

  always_comb begin
    if (QUIET_COUNTS && quiet && quiet_edges != 7'd64)
      assume (saturation_count == 16'd0 && codebook_waits == 16'd0);
  end

  // STATE OF BOTH COPIES
  // The node registers and the synchronizers of the core reset and the
  // request stay equal. The other crossing registers can differ around a
  // core reset.

  `define NODE_STATE(NODE) { \
    NODE.node_id, \
    NODE.node_valid, \
    NODE.node_data, \
    NODE.node_position, \
    NODE.replace_high, \
    NODE.idle_seen, \
    NODE.high_byte, \
    NODE.u_core_reset_sync.sync_stage1, \
    NODE.u_core_reset_sync.sync_stage2, \
    NODE.u_status_crossing.u_request_sync.sync_stage1, \
    NODE.u_status_crossing.u_request_sync.sync_stage2 \
  }

  `define CROSSING_STATE(NODE) { \
    NODE.u_status_crossing.request, \
    NODE.u_status_crossing.acknowledge, \
    NODE.u_status_crossing.held_data, \
    NODE.u_status_crossing.u_acknowledge_sync.sync_stage1, \
    NODE.u_status_crossing.u_acknowledge_sync.sync_stage2, \
    NODE.u_status_crossing.destination_data, \
    NODE.u_status_crossing.destination_update \
  }

  always_comb begin
    if (initial_step)
      assume (`NODE_STATE(u_original) == `NODE_STATE(u_mutant) &&
              `CROSSING_STATE(u_original) == `CROSSING_STATE(u_mutant));
  end

  // EQUAL OUTPUTS

  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
  end

`ifndef OUTPUTS_ONLY

  // SAMPLED HISTORY

  logic core_running;                      // rst_n at the last rise of clk
  logic core_running_last;
  logic core_running_ring;                 // core_running at the last rise of ring_clk
  logic core_running_ring_last;
  logic core_running_ring_before;          // core_running at the rise of ring_clk before
  logic core_running_ring_before_last;
  logic ring_clk_risen;
  logic ring_clk_risen_last;
  logic settled;                           // power-up reset seen at three rises of ring_clk
  logic settled_last;
  logic original_acknowledge_seen;         // acknowledge_synced at the last rise of clk
  logic original_acknowledge_seen_last;
  logic mutant_acknowledge_seen;
  logic mutant_acknowledge_seen_last;
  logic original_acknowledge_before;       // acknowledge before the last rise of ring_clk
  logic original_acknowledge_before_last;
  logic mutant_acknowledge_before;
  logic mutant_acknowledge_before_last;
  logic original_acknowledge_last;
  logic mutant_acknowledge_last;
  logic original_acknowledge_synced_last;
  logic mutant_acknowledge_synced_last;

  formal_past u_core_running (.value(core_running), .past(core_running_last));
  formal_past u_core_running_ring (.value(core_running_ring), .past(core_running_ring_last));
  formal_past u_core_running_ring_before (.value(core_running_ring_before), .past(core_running_ring_before_last));
  formal_past u_ring_clk_risen (.value(ring_clk_risen), .past(ring_clk_risen_last));
  formal_past u_settled (.value(settled), .past(settled_last));
  formal_past u_original_acknowledge_seen (.value(original_acknowledge_seen), .past(original_acknowledge_seen_last));
  formal_past u_mutant_acknowledge_seen (.value(mutant_acknowledge_seen), .past(mutant_acknowledge_seen_last));
  formal_past u_original_acknowledge_before (.value(original_acknowledge_before), .past(original_acknowledge_before_last));
  formal_past u_mutant_acknowledge_before (.value(mutant_acknowledge_before), .past(mutant_acknowledge_before_last));
  formal_past u_original_acknowledge_last (.value(`ORIGINAL.acknowledge), .past(original_acknowledge_last));
  formal_past u_mutant_acknowledge_last (.value(`MUTANT.acknowledge), .past(mutant_acknowledge_last));
  formal_past u_original_acknowledge_synced_last (.value(`ORIGINAL.acknowledge_synced), .past(original_acknowledge_synced_last));
  formal_past u_mutant_acknowledge_synced_last (.value(`MUTANT.acknowledge_synced), .past(mutant_acknowledge_synced_last));

  // The first values satisfy the invariants until the clocks have sampled
  // real ones.
  always_comb begin
    if (initial_step) begin
      core_running = 1'b1;
      core_running_ring = 1'b1;
      core_running_ring_before = 1'b1;
      ring_clk_risen = 1'b0;
      settled = 1'b0;
      original_acknowledge_seen = !`ORIGINAL.request;
      mutant_acknowledge_seen = !`MUTANT.request;
      original_acknowledge_before = 1'b0;
      mutant_acknowledge_before = 1'b0;
    end else begin
      core_running = clk_rise ? !core_reset_last : core_running_last;
      core_running_ring = ring_clk_rise ? core_running_last : core_running_ring_last;
      core_running_ring_before = ring_clk_rise ? core_running_ring_last : core_running_ring_before_last;
      ring_clk_risen = ring_clk_risen_last || ring_clk_rise;
      settled = settled_last || ring_reset_ended || ring_reset_edges >= 4'd3;
      original_acknowledge_seen = clk_rise ? original_acknowledge_synced_last : original_acknowledge_seen_last;
      mutant_acknowledge_seen = clk_rise ? mutant_acknowledge_synced_last : mutant_acknowledge_seen_last;
      original_acknowledge_before = ring_clk_rise ? original_acknowledge_last : original_acknowledge_before_last;
      mutant_acknowledge_before = ring_clk_rise ? mutant_acknowledge_last : mutant_acknowledge_before_last;
    end
  end

  // INVARIANTS

  `define SOURCE_SIDE(CROSSING, SEEN, BEFORE) \
    if (clk_rises >= 3'd1) \
      assert (CROSSING.u_acknowledge_sync.sync_stage1 == CROSSING.acknowledge); \
    else if (ring_clk_risen) \
      assert (CROSSING.u_acknowledge_sync.sync_stage1 == BEFORE); \
    if (clk_rises >= 3'd2) \
      assert (CROSSING.acknowledge_synced == CROSSING.acknowledge); \
    else if (ring_clk_risen) \
      assert (CROSSING.acknowledge_synced == BEFORE); \
    if (clk_rises >= 3'd3) \
      assert (SEEN == CROSSING.acknowledge); \
    else if (ring_clk_risen) \
      assert (SEEN == BEFORE); \
    assert (CROSSING.request == (core_running && !SEEN)); \
    if (ring_clk_risen && CROSSING.destination_update) \
      assert (CROSSING.acknowledge);

  logic acknowledge_apart;
  logic acknowledge_apart_before;
  logic update_apart;
  logic copy_apart;
  logic held_apart;

  assign acknowledge_apart = `ORIGINAL.acknowledge != `MUTANT.acknowledge;
  assign acknowledge_apart_before = original_acknowledge_before != mutant_acknowledge_before;
  assign update_apart = `ORIGINAL.destination_update != `MUTANT.destination_update;
  assign copy_apart = `ORIGINAL.destination_data != `MUTANT.destination_data;
  assign held_apart = `ORIGINAL.held_data != `MUTANT.held_data;

  always_comb begin
    assert (`NODE_STATE(u_original) == `NODE_STATE(u_mutant));

    // power-up
    if (!ring_clk_risen)
      assert (ring_reset_edges == 4'd0 && core_reset_ring_edges == 3'd0 &&
              `CROSSING_STATE(u_original) == `CROSSING_STATE(u_mutant));
    if (!settled)
      assert (!ring_rst_n && !rst_n && !ring_reset_ended && !core_reset_ended &&
              ring_reset_edges <= 4'd2 && 4'(core_reset_ring_edges) == ring_reset_edges &&
              (ring_reset_edges == 4'd0 || !u_original.u_core_reset_sync.sync_stage1) &&
              (ring_reset_edges <= 4'd1 || !u_original.core_reset_n) &&
              `ORIGINAL.held_data == `MUTANT.held_data);
    if (!settled && ring_clk_risen)
      assert (!u_original.node_valid && !u_original.replace_high &&
              !core_running && !core_running_ring && !`ORIGINAL.u_request_sync.sync_stage1 &&
              !`ORIGINAL.request && !`MUTANT.request);
    if (!settled && ring_reset_edges == 4'd2)
      assert (!core_running_ring_before && !`ORIGINAL.request_synced);

    // acknowledge as each source side samples it
    `SOURCE_SIDE(`ORIGINAL, original_acknowledge_seen, original_acknowledge_before)
    `SOURCE_SIDE(`MUTANT, mutant_acknowledge_seen, mutant_acknowledge_before)

    // request as the destination side samples it
    if (`ORIGINAL.u_request_sync.sync_stage1)
      assert (core_running_ring);
    if (`ORIGINAL.request_synced)
      assert (core_running_ring_before);

    // core reset as both sides sample it
    assert (core_reset_ring_edges <= 3'(CORE_RESET_EDGES) && core_reset_clk_edges <= 4'd8 &&
            ring_reset_edges <= 4'd8);
    if (core_reset_ring_edges >= 3'd1 && (clk_rises != 3'd0 || clk_rose_with_ring))
      assert (!core_running);
    if (core_reset_ring_edges >= 3'd2)
      assert (!core_running_ring);
    if (core_reset_ring_edges >= 3'd3)
      assert (!core_running_ring_before);
    if (rst_n && !core_running)
      assert (!core_running_ring && !core_running_ring_before);
    if (settled && rst_n && !u_original.u_core_reset_sync.sync_stage1)
      assert (!core_running_ring);
    if (settled && u_original.u_core_reset_sync.sync_stage1 && !u_original.core_reset_n)
      assert (!core_running_ring_before);
    if (settled && !u_original.u_core_reset_sync.sync_stage1 && core_running_ring)
      assert (!rst_n && core_reset_ring_edges == 3'd1);
    if (settled && !u_original.core_reset_n && core_running_ring_before)
      assert (!rst_n && core_reset_ring_edges == 3'd2 && !u_original.u_core_reset_sync.sync_stage1 &&
              !core_running_ring);

    // quiet counts
    if (ring_clk_risen)
      assert (quiet && quiet_edges <= 7'd64 && core_running == (quiet_edges != 7'd0));
    if (ring_clk_risen && quiet_edges != 7'd64 && `ORIGINAL.request)
      assert (`ORIGINAL.held_data == 32'd0);
    if (ring_clk_risen && quiet_edges != 7'd64 && `MUTANT.request)
      assert (`MUTANT.held_data == 32'd0);

    // restart seen by one copy only
    if (settled) begin
      assert (ring_clk_risen);
      if (acknowledge_apart)
        assert (!`ORIGINAL.request_synced && !rst_n && !core_running && quiet && quiet_edges == 7'd0 &&
                core_reset_ring_edges == 3'd3);
      if (acknowledge_apart_before)
        assert (!`ORIGINAL.acknowledge && !`MUTANT.acknowledge &&
                !`ORIGINAL.request_synced && !`ORIGINAL.u_request_sync.sync_stage1 &&
                quiet && (quiet_edges <= 7'(clk_rises) || clk_rises == 3'd7) &&
                (core_reset_ring_edges == 3'd0 || core_reset_ring_edges >= 3'd3));
      if (update_apart)
        assert (!u_original.core_reset_n && !`ORIGINAL.request_synced);
      assert (!copy_apart);
      if (held_apart)
        assert (quiet_edges <= 7'd2 && (`ORIGINAL.held_data == 32'd0 || `MUTANT.held_data == 32'd0) &&
                !`ORIGINAL.request_synced && !`ORIGINAL.u_request_sync.sync_stage1 &&
                !`ORIGINAL.acknowledge && !`MUTANT.acknowledge &&
                (`ORIGINAL.request != `MUTANT.request || !core_running) &&
                (acknowledge_apart_before || (!original_acknowledge_before && !mutant_acknowledge_before)));
    end
  end

`endif

endmodule
