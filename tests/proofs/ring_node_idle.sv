// Miter of the ring node against a copy into which the proof script plants a fault.
module ring_node_idle (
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

  mve_ring_node #(.LANES(4)) u_original (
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

  mve_ring_node #(.LANES(4)) u_mutant (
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

  // START
  // Both copies start in one state, inside a ring reset.

  logic initial_step;
  logic ring_reset_seen;
  logic ring_reset_last;

  formal_initial u_initial (.initial_step(initial_step));

  always_ff @(posedge ring_clk) begin
    ring_reset_last <= !ring_rst_n;
    if (!ring_rst_n)
      ring_reset_seen <= 1'b1;
  end

  // RING RESET
  // A ring reset clears the ring pipeline, and the engine and every tile
  // leave it in the same ring_clk cycle (interface specification, Resets),
  // so the node's input is the upstream register's reset value in the first
  // cycle after the reset.

  always_comb begin
    if (initial_step)
      assume (!ring_reset_seen && !ring_rst_n);
    if (!ring_reset_seen)
      assume (!ring_rst_n);
`ifndef WITHOUT_RESET_RULE
    if (ring_reset_last && ring_rst_n)
      assume (!ring_in_valid);
`endif
  end

  // STATE OF BOTH COPIES

  logic [93:0] original_state;
  logic [93:0] mutant_state;

  assign original_state = {
    u_original.node_id,
    u_original.node_valid,
    u_original.node_data,
    u_original.replace_high,
    u_original.high_byte,
    u_original.u_core_reset_sync.sync_stage1,
    u_original.u_core_reset_sync.sync_stage2,
    u_original.u_status_crossing.request,
    u_original.u_status_crossing.acknowledge,
    u_original.u_status_crossing.held_data,
    u_original.u_status_crossing.destination_update,
    u_original.u_status_crossing.destination_data,
    u_original.u_status_crossing.u_acknowledge_sync.sync_stage1,
    u_original.u_status_crossing.u_acknowledge_sync.sync_stage2,
    u_original.u_status_crossing.u_request_sync.sync_stage1,
    u_original.u_status_crossing.u_request_sync.sync_stage2
  };

  assign mutant_state = {
    u_mutant.node_id,
    u_mutant.node_valid,
    u_mutant.node_data,
    u_mutant.replace_high,
    u_mutant.high_byte,
    u_mutant.u_core_reset_sync.sync_stage1,
    u_mutant.u_core_reset_sync.sync_stage2,
    u_mutant.u_status_crossing.request,
    u_mutant.u_status_crossing.acknowledge,
    u_mutant.u_status_crossing.held_data,
    u_mutant.u_status_crossing.destination_update,
    u_mutant.u_status_crossing.destination_data,
    u_mutant.u_status_crossing.u_acknowledge_sync.sync_stage1,
    u_mutant.u_status_crossing.u_acknowledge_sync.sync_stage2,
    u_mutant.u_status_crossing.u_request_sync.sync_stage1,
    u_mutant.u_status_crossing.u_request_sync.sync_stage2
  };

  always_comb begin
    if (initial_step)
      assume (original_state == mutant_state && u_original.node_position == u_mutant.node_position);
  end

  // EQUAL OUTPUTS

  always_comb begin
    assert (original_valid == mutant_valid);
    assert (original_data == mutant_data);
  end

`ifndef OUTPUTS_ONLY

  // INVARIANTS
  // The fault could only change the position of a beat that arrives before
  // the first idle cycle after a ring reset, and no such beat arrives.

  always_comb begin
    assert (original_state == mutant_state);
    assert (u_original.node_position == u_mutant.node_position);
    if (ring_reset_seen && !u_original.idle_seen)
      assert (ring_reset_last && !u_original.node_valid && u_original.node_position == 2'd3);
  end

`endif

endmodule
