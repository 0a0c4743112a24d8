// Miter of the ring node against a copy into which the proof script plants a fault in the status crossing.
module crossing_capture (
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

  `define CROSSING u_original.u_status_crossing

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

  logic       core_reset_last;
  logic       ring_reset_last;
  logic [1:0] core_reset_ring_edges;
  logic [1:0] core_reset_ring_edges_last;
  logic [3:0] core_reset_clk_edges;
  logic [3:0] core_reset_clk_edges_last;
  logic [3:0] ring_reset_edges;
  logic [3:0] ring_reset_edges_last;

  formal_past u_core_reset_last (.value(!rst_n), .past(core_reset_last));
  formal_past u_ring_reset_last (.value(!ring_rst_n), .past(ring_reset_last));
  formal_past u_core_reset_ring_edges [1:0] (.value(core_reset_ring_edges), .past(core_reset_ring_edges_last));
  formal_past u_core_reset_clk_edges [3:0] (.value(core_reset_clk_edges), .past(core_reset_clk_edges_last));
  formal_past u_ring_reset_edges [3:0] (.value(ring_reset_edges), .past(ring_reset_edges_last));

  always_comb begin
    core_reset_ring_edges = 2'd0;
    core_reset_clk_edges = 4'd0;
    ring_reset_edges = 4'd0;
    if (!initial_step && core_reset_last) begin
      core_reset_ring_edges = core_reset_ring_edges_last + 2'(ring_clk_rise && core_reset_ring_edges_last != 2'd3);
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

  // Without the rule, the resets at power-up still keep their widths, so
  // that the copies leave them in a reachable state.
  always_comb begin
`ifdef WITHOUT_WIDTH_RULE
    if (core_reset_end && !core_reset_ended_last)
      assume (core_reset_ring_edges == 2'd3 && core_reset_clk_edges == 4'd8);
    if (ring_reset_end && !ring_reset_ended_last)
      assume (ring_reset_edges == 4'd8);
`else
    if (core_reset_end)
      assume (core_reset_ring_edges == 2'd3 && core_reset_clk_edges == 4'd8);
    if (ring_reset_end)
      assume (ring_reset_edges == 4'd8);
`endif
  end

  // STATE OF BOTH COPIES
  // The status copy, its hidden flag and the update flag can differ until
  // both resets have reset the crossing.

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
    NODE.u_status_crossing.request, \
    NODE.u_status_crossing.acknowledge, \
    NODE.u_status_crossing.held_data, \
    NODE.u_status_crossing.u_acknowledge_sync.sync_stage1, \
    NODE.u_status_crossing.u_acknowledge_sync.sync_stage2, \
    NODE.u_status_crossing.u_request_sync.sync_stage1, \
    NODE.u_status_crossing.u_request_sync.sync_stage2 \
  }

  `define STATUS_STATE(NODE) { \
    NODE.status_hidden, \
    NODE.u_status_crossing.destination_data, \
    NODE.u_status_crossing.destination_update \
  }

  always_comb begin
    if (initial_step)
      assume (`NODE_STATE(u_original) == `NODE_STATE(u_mutant) &&
              `STATUS_STATE(u_original) == `STATUS_STATE(u_mutant));
  end

  // EQUAL OUTPUTS

  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
  end

`ifndef OUTPUTS_ONLY

  // SAMPLED HISTORY

  logic core_running;                  // rst_n at the last rise of clk
  logic core_running_last;
  logic acknowledge_seen;              // acknowledge_synced at the last rise of clk
  logic acknowledge_seen_last;
  logic core_running_ring;             // core_running at the last rise of ring_clk
  logic core_running_ring_last;
  logic core_running_ring_before;      // core_running at the rise of ring_clk before
  logic core_running_ring_before_last;
  logic acknowledge_before;            // acknowledge before the last rise of ring_clk
  logic acknowledge_before_last;
  logic ring_clk_risen;
  logic ring_clk_risen_last;
  logic crossing_cleared;              // both resets have reset the crossing
  logic crossing_cleared_last;
  logic acknowledge_last;
  logic acknowledge_synced_last;
  logic core_reset_seen_last;

  formal_past u_core_running (.value(core_running), .past(core_running_last));
  formal_past u_acknowledge_seen (.value(acknowledge_seen), .past(acknowledge_seen_last));
  formal_past u_core_running_ring (.value(core_running_ring), .past(core_running_ring_last));
  formal_past u_core_running_ring_before (.value(core_running_ring_before), .past(core_running_ring_before_last));
  formal_past u_acknowledge_before (.value(acknowledge_before), .past(acknowledge_before_last));
  formal_past u_ring_clk_risen (.value(ring_clk_risen), .past(ring_clk_risen_last));
  formal_past u_crossing_cleared (.value(crossing_cleared), .past(crossing_cleared_last));
  formal_past u_acknowledge_last (.value(`CROSSING.acknowledge), .past(acknowledge_last));
  formal_past u_acknowledge_synced_last (.value(`CROSSING.acknowledge_synced), .past(acknowledge_synced_last));
  formal_past u_core_reset_seen_last (.value(!u_original.core_reset_n), .past(core_reset_seen_last));

  // The first values satisfy the invariants until the clocks have sampled
  // real ones.
  always_comb begin
    if (initial_step) begin
      core_running = 1'b1;
      acknowledge_seen = !`CROSSING.request;
      core_running_ring = 1'b1;
      core_running_ring_before = 1'b1;
      acknowledge_before = 1'b0;
      ring_clk_risen = 1'b0;
      crossing_cleared = 1'b0;
    end else begin
      core_running = clk_rise ? !core_reset_last : core_running_last;
      acknowledge_seen = clk_rise ? acknowledge_synced_last : acknowledge_seen_last;
      core_running_ring = ring_clk_rise ? core_running_last : core_running_ring_last;
      core_running_ring_before = ring_clk_rise ? core_running_ring_last : core_running_ring_before_last;
      acknowledge_before = ring_clk_rise ? acknowledge_last : acknowledge_before_last;
      ring_clk_risen = ring_clk_risen_last || ring_clk_rise;
      crossing_cleared = crossing_cleared_last || (ring_clk_rise && ring_reset_last && core_reset_seen_last);
    end
  end

  // INVARIANTS

  always_comb begin
    assert (`NODE_STATE(u_original) == `NODE_STATE(u_mutant));

    // power-up
    if (!ring_clk_risen)
      assert (!crossing_cleared && ring_reset_edges == 4'd0 && core_reset_ring_edges == 2'd0 &&
              `STATUS_STATE(u_original) == `STATUS_STATE(u_mutant));
    if (!crossing_cleared)
      assert (!ring_rst_n && !rst_n && !ring_reset_ended && !core_reset_ended &&
              ring_reset_edges <= 4'd2 && 4'(core_reset_ring_edges) == ring_reset_edges &&
              (ring_reset_edges == 4'd0 || !u_original.u_core_reset_sync.sync_stage1) &&
              (ring_reset_edges <= 4'd1 || !u_original.core_reset_n));
    if (!crossing_cleared && ring_clk_risen)
      assert (!u_original.node_valid && !u_original.replace_high);

    // acknowledge as the source side samples it
    if (clk_rises >= 3'd1)
      assert (`CROSSING.u_acknowledge_sync.sync_stage1 == `CROSSING.acknowledge);
    else if (ring_clk_risen)
      assert (`CROSSING.u_acknowledge_sync.sync_stage1 == acknowledge_before);
    if (clk_rises >= 3'd2)
      assert (`CROSSING.acknowledge_synced == `CROSSING.acknowledge);
    else if (ring_clk_risen)
      assert (`CROSSING.acknowledge_synced == acknowledge_before);
    if (clk_rises >= 3'd3)
      assert (acknowledge_seen == `CROSSING.acknowledge);
    else if (ring_clk_risen)
      assert (acknowledge_seen == acknowledge_before);
    assert (`CROSSING.request == (core_running && !acknowledge_seen));

    // request as the destination side samples it
    if (`CROSSING.u_request_sync.sync_stage1)
      assert (core_running_ring);
    if (`CROSSING.request_synced)
      assert (core_running_ring_before);

    // core reset as both sides sample it
    if (core_reset_ring_edges >= 2'd1 && (clk_rises != 3'd0 || clk_rose_with_ring))
      assert (!core_running);
    if (core_reset_ring_edges >= 2'd2)
      assert (!core_running_ring);
    if (core_reset_ring_edges >= 2'd3)
      assert (!core_running_ring_before);
    if (rst_n && !core_running)
      assert (!core_running_ring && !core_running_ring_before);
    if (crossing_cleared && rst_n && !u_original.u_core_reset_sync.sync_stage1)
      assert (!core_running_ring);
    if (crossing_cleared && u_original.u_core_reset_sync.sync_stage1 && !u_original.core_reset_n)
      assert (!core_running_ring_before);

    // status copy
    if (ring_clk_risen && `CROSSING.destination_update)
      assert (`CROSSING.acknowledge);
    if (crossing_cleared) begin
      assert (`STATUS_STATE(u_original) ==
              {u_mutant.status_hidden, u_mutant.u_status_crossing.destination_data, `CROSSING.destination_update});
      assert (u_mutant.u_status_crossing.destination_update == `CROSSING.acknowledge);
      if (`CROSSING.request_synced && `CROSSING.acknowledge)
        assert (`CROSSING.destination_data == `CROSSING.held_data);
      if (u_original.core_reset_n && u_original.status_hidden && `CROSSING.acknowledge)
        assert (`CROSSING.destination_update);
    end
  end

`endif

endmodule
