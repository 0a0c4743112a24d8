`timescale 1ns/1ps
module operand_latency_tb;

  localparam int TILES = 8;
  localparam int LANES = mve_pkg::LANES;
  localparam int INDEX_WIDTH = mve_pkg::ENGINE_INDEX_WIDTH;
  localparam int BLOCK_BEATS = 512;          // BLOCK_N at reset, N = 128
  localparam int BEATS = BLOCK_BEATS + 64;   // block 1 is left open
  localparam int LATENCY_LIMIT = 6;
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
    .ring_in_valid   (1'b0),
    .ring_in_data    (8'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // BANK PROBES

  logic [1:0] read_enable [TILES][LANES];
  logic [5:0] read_address [TILES][LANES][2];

`define PROBE_TILE(TILE, NAME) \
  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe_``NAME \
    assign read_enable[TILE][lane] = {dut.NAME.g_lane[lane].u_lane.u_bank1.read_enable, \
                                      dut.NAME.g_lane[lane].u_lane.u_bank0.read_enable}; \
    assign read_address[TILE][lane][0] = dut.NAME.g_lane[lane].u_lane.u_bank0.read_address; \
    assign read_address[TILE][lane][1] = dut.NAME.g_lane[lane].u_lane.u_bank1.read_address; \
  end

  `PROBE_TILE(0, u_tile_w0)
  `PROBE_TILE(1, u_tile_e0)
  `PROBE_TILE(2, u_tile_w1)
  `PROBE_TILE(3, u_tile_e1)
  `PROBE_TILE(4, u_tile_w2)
  `PROBE_TILE(5, u_tile_e2)
  `PROBE_TILE(6, u_tile_w3)
  `PROBE_TILE(7, u_tile_e3)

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

  // STIMULUS

  // Each lane gets its own index in every beat, so that neighbouring beats
  // and tiles read different addresses.
  function automatic logic [3:0] beat_index(int beat, int lane);
    return 4'((beat / 4) * 5 + lane * 3 + beat % 4);
  endfunction

  int credits = 0;
  int beats_sent = 0;
  bit measuring = 1'b0;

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

    // Both bank clears must end first, or the first beat waits in the
    // buffer and the count includes the wait.
    wait (op_reset === 1'b0);
    @(posedge clk);
    #0.1 op_sender_ready = 1'b1;
    measuring = 1'b1;
    while (dut.u_operand_buffer.bank_busy !== 2'b00) begin
      @(posedge clk);
      #0.1 credits += op_credit === 1'b1;
    end

    // A credit counts from the cycle after its pulse.
    while (beats_sent < BEATS) begin
      @(posedge clk);
      #0.1;
      op_valid = credits > 0;
      if (op_valid) begin
        for (int lane = 0; lane < TILES * LANES; lane++)
          op_index[4 * lane +: 4] = beat_index(beats_sent, lane);
        op_act = 32'(beats_sent);
        credits--;
        beats_sent++;
      end
      credits += op_credit === 1'b1;
    end
    @(posedge clk);
    #0.1 op_valid = 1'b0;
  end

  // MEASUREMENT

  // Values seen at a falling edge are sampled at the next rising edge, so a
  // beat seen at the port now enters the port register at edge_count + 1.
  typedef struct {
    int         port_edge;
    logic       bank;
    logic [5:0] address;
  } beat_t;

  beat_t pending [TILES][LANES][$];
  int    port_beats = 0;
  int    first_port_edge = 0;
  int    last_port_edge = 0;
  int    latency_min [TILES];
  int    latency_max [TILES];
  int    reads [TILES];

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      latency_min[tile] = 1000;
      latency_max[tile] = -1;
      reads[tile] = 0;
    end
  end

  always @(negedge clk) begin
    if (measuring && op_valid === 1'b1 && op_reset === 1'b0) begin
      for (int tile = 0; tile < TILES; tile++)
        for (int lane = 0; lane < LANES; lane++)
          pending[tile][lane].push_back('{edge_count + 1, 1'(port_beats / BLOCK_BEATS),
                                          {2'(port_beats % 4), op_index[4 * (LANES * tile + lane) +: 4]}});
      if (port_beats == 0)
        first_port_edge = edge_count + 1;
      last_port_edge = edge_count + 1;
      port_beats++;
    end

    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (measuring && read_enable[tile][lane][bank] !== 1'b0) begin
            beat_t beat;
            int    latency;
            if (pending[tile][lane].size() == 0) begin
              fail($sformatf("%s lane %0d bank %0d reads without a beat", INSTANCE[tile], lane, bank));
              continue;
            end
            beat = pending[tile][lane].pop_front();
            latency = edge_count + 1 - beat.port_edge;
            if (beat.bank !== 1'(bank) || read_address[tile][lane][bank] !== beat.address)
              fail($sformatf("%s lane %0d reads bank %0d address %h, beat has bank %0d address %h",
                             INSTANCE[tile], lane, bank, read_address[tile][lane][bank], beat.bank, beat.address));
            latency_min[tile] = latency < latency_min[tile] ? latency : latency_min[tile];
            latency_max[tile] = latency > latency_max[tile] ? latency : latency_max[tile];
            reads[tile]++;
          end
        end
      end
    end
  end

  // VERDICT

  initial begin
    int figure;

    wait (beats_sent == BEATS);
    repeat (20) @(posedge clk);

    $display("%0d beats in %0d cycles at the port", port_beats, last_port_edge - first_port_edge + 1);
    $display("");
    $display("tile  instance    cycles  bank reads");
    for (int tile = 0; tile < TILES; tile++) begin
      string cycles;
      cycles = latency_min[tile] == latency_max[tile] ? $sformatf("%0d", latency_min[tile])
                                                      : $sformatf("%0d-%0d", latency_min[tile], latency_max[tile]);
      $display("%4d  %s   %6s  %10d", tile, INSTANCE[tile], cycles, reads[tile]);
    end
    $display("");

    figure = latency_max[0];
    for (int tile = 0; tile < TILES; tile++) begin
      if (reads[tile] != LANES * BEATS)
        fail($sformatf("%s has %0d bank reads for %0d beats in %0d lanes", INSTANCE[tile], reads[tile], BEATS, LANES));
      if (latency_min[tile] != latency_max[0] || latency_max[tile] != latency_max[0])
        fail($sformatf("%s latency differs from %s", INSTANCE[tile], INSTANCE[0]));
      if (latency_max[tile] > LATENCY_LIMIT)
        fail($sformatf("%s latency %0d is above %0d", INSTANCE[tile], latency_max[tile], LATENCY_LIMIT));
      figure = latency_max[tile] > figure ? latency_max[tile] : figure;
    end

    $display("FIGURE operand_latency_cycles %0d", figure);
    if (errors == 0) begin
      $display("OPERAND LATENCY PASS");
    end else begin
      $display("OPERAND LATENCY FAIL: %0d errors", errors);
      $error("operand latency");
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("OPERAND LATENCY FAIL: time-out after %0d cycles with %0d beats sent", TIMEOUT_CYCLES, beats_sent);
    $error("time-out");
    $finish;
  end

endmodule
