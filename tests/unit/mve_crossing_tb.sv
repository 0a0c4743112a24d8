// Unit testbench of the clock-domain crossing, for a fast source and a slow destination or the reverse.
`timescale 1ps/1ps
module mve_crossing_tb #(
  parameter int SOURCE_HALF_PERIOD = 555,
  parameter int DESTINATION_HALF_PERIOD = 2500
);

  localparam int SLOW_HALF_PERIOD = SOURCE_HALF_PERIOD > DESTINATION_HALF_PERIOD ? SOURCE_HALF_PERIOD : DESTINATION_HALF_PERIOD;
  localparam int SLOW_CYCLES = SLOW_HALF_PERIOD / DESTINATION_HALF_PERIOD;   // destination cycles per slow cycle
  localparam int MINIMUM_UPDATES = 200 / (8 * SLOW_CYCLES);
  localparam logic [31:0] RESET_VALUE = 32'h0000_0001;

  // A word loaded at a source edge reaches request_synced at the second
  // destination edge after it and is captured at the third. A consumer that
  // registers it on destination_update, as the ring master's
  // config_received does, takes it at the fourth.
  localparam int CAPTURE_EDGES = 3;
  localparam int DELIVERY_EDGES = CAPTURE_EDGES + 1;
  localparam int HISTORY = 64;
  localparam int LONGEST_RESET = 40;
  localparam int RESET_PHASES = 8 * SLOW_CYCLES;   // destination cycles from an update to the reset

  logic        source_clk = 1'b0;
  logic        destination_clk = 1'b0;
  logic        source_rst_n = 1'b0;
  logic        source_rst_n_seen;
  logic        destination_rst_n = 1'b0;
  logic [31:0] source_data = 32'd0;
  logic [31:0] destination_data;
  logic        destination_update;
  logic [31:0] cleared_data;
  logic        cleared_update;
  int          errors = 0;
  int          updates = 0;

  always #SOURCE_HALF_PERIOD source_clk = ~source_clk;
  always #DESTINATION_HALF_PERIOD destination_clk = ~destination_clk;

  mve_sync #(.WIDTH(1)) u_source_reset_sync (
    .clk (destination_clk),
    .d   (source_rst_n),
    .q   (source_rst_n_seen)
  );

  mve_crossing #(.WIDTH(32), .RESET_VALUE(RESET_VALUE)) dut (.*);

  // The same crossing with its copy cleared while the source is seen in reset
  mve_crossing #(
    .WIDTH                 (32),
    .RESET_VALUE           (RESET_VALUE),
    .CLEAR_ON_SOURCE_RESET (1'b1)
  ) dut_cleared (
    .source_clk,
    .source_rst_n,
    .source_data,
    .destination_clk,
    .destination_rst_n,
    .source_rst_n_seen,
    .destination_data   (cleared_data),
    .destination_update (cleared_update)
  );

  // SOURCE COUNTER

  // The count runs on through a source reset, so every word that the source
  // ever loaded is below the count of any later edge.
  always_ff @(posedge source_clk)
    source_data <= source_data + 32'd3;

  // CONSUMER

  logic received;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n)
      received <= 1'b0;
    else if (destination_update)
      received <= 1'b1;
  end

  // CHECKS

  // The source value at every destination edge, as the edge samples it
  logic [31:0] source_seen [HISTORY];
  int          edge_count = 0;
  logic [31:0] last_taken = RESET_VALUE;
  bit          in_reset = 1'b0;
  logic [31:0] reset_start_value;
  int          reset_edges = 0;
  int          reset_trials = 0;
  int          old_words = 0;
  int          longest_old = 0;

  // What the previous edge saw, to tell why a copy changed
  logic [31:0] previous_data = RESET_VALUE;
  logic [31:0] previous_cleared = RESET_VALUE;
  bit          previous_restart = 1'b1;
  bit          previous_source_reset = 1'b1;
  bit          cleared_hidden = 1'b1;
  logic [31:0] source_reset_value = '0;
  bit          after_source_reset = 1'b0;
  bit          awaiting_fresh = 1'b0;
  bit          cleared_after_source_reset = 1'b0;
  int          cleared_reads = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ps: %s", $time, message);
  endfunction

  always @(posedge destination_clk) begin
    logic [31:0] oldest;

    source_seen[edge_count % HISTORY] = source_data;
    oldest = source_seen[(edge_count + HISTORY - DELIVERY_EDGES) % HISTORY];

    // destination reset, as the consumer sees it
    if (!destination_rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_start_value = source_data;
      reset_edges = 0;
    end
    if (!destination_rst_n)
      reset_edges++;

    // A copy changes only with its update, in a restart, or in a clear. The
    // first edge sees the registers before any reset.
    if (edge_count > 0 && destination_data != previous_data && !destination_update &&
        !(previous_restart && destination_data == RESET_VALUE))
      fail($sformatf("copy changed from %0d to %0d with no update", previous_data, destination_data));
    if (edge_count > 0 && cleared_data != previous_cleared && !cleared_update &&
        !((previous_restart || previous_source_reset) && cleared_data == RESET_VALUE))
      fail($sformatf("cleared copy changed from %0d to %0d with no update", previous_cleared, cleared_data));

    // The cleared copy reads the reset value from a source reset, as this
    // side sees it, to the first capture after it, which is a word that the
    // source loaded after the reset began.
    if (previous_source_reset) begin
      cleared_hidden = 1'b1;
      cleared_after_source_reset = 1'b1;
    end else if (cleared_update) begin
      cleared_hidden = 1'b0;
    end
    if (edge_count > 0 && cleared_hidden && cleared_data != RESET_VALUE)
      fail($sformatf("cleared copy reads %0d while it should read the reset value", cleared_data));
    if (!cleared_hidden && cleared_update) begin
      cleared_reads++;
      if (cleared_data % 3 != 0)
        fail($sformatf("cleared copy took %0d, which the source never held", cleared_data));
      if (cleared_after_source_reset && cleared_data < source_reset_value)
        fail($sformatf("cleared copy took %0d after a source reset that began at %0d", cleared_data, source_reset_value));
      cleared_after_source_reset = 1'b0;
    end

    // Once this side has seen a source reset, the next word is one loaded
    // after it began.
    if (previous_source_reset && after_source_reset)
      awaiting_fresh = 1'b1;
    if (awaiting_fresh && destination_update && !previous_source_reset) begin
      if (destination_data < source_reset_value)
        fail($sformatf("delivered %0d after a source reset that began at %0d", destination_data, source_reset_value));
      after_source_reset = 1'b0;
      awaiting_fresh = 1'b0;
    end

    previous_data = destination_data;
    previous_cleared = cleared_data;
    previous_restart = !destination_rst_n && !source_rst_n_seen;
    previous_source_reset = !source_rst_n_seen;

    if (destination_rst_n && destination_update) begin
      updates++;
      if (destination_data % 3 != 0)
        fail($sformatf("delivered %0d, which the source never held", destination_data));
      if (edge_count >= DELIVERY_EDGES && destination_data < oldest)
        fail($sformatf("delivered %0d, while the source held %0d %0d destination edges earlier", destination_data,
                       oldest, DELIVERY_EDGES));
      if (destination_data > source_data)
        fail($sformatf("delivered %0d before the source held it", destination_data));
      if (destination_data < last_taken && last_taken != RESET_VALUE)
        fail($sformatf("delivered %0d after %0d", destination_data, last_taken));
      last_taken = destination_data;

      // the word that sets the consumer's flag after a reset
      if (in_reset && !received) begin
        if (destination_data < reset_start_value) begin
          old_words++;
          if (reset_edges > longest_old)
            longest_old = reset_edges;
          if (reset_edges >= DELIVERY_EDGES)
            fail($sformatf("delivered %0d, loaded before a destination reset of %0d cycles that began at %0d",
                           destination_data, reset_edges, reset_start_value));
        end
        in_reset = 1'b0;
      end
    end
    edge_count++;
  end

  always @(posedge source_clk) begin
    if (dut.request && dut.load)
      fail("held register loaded while the request is high");
  end

  // SEQUENCE

  logic [31:0] kept;

  initial begin
    repeat (10) @(posedge destination_clk);
    source_rst_n = 1'b1;
    destination_rst_n = 1'b1;
    @(posedge destination_clk);
    #1;
    if (destination_data != RESET_VALUE)
      fail($sformatf("destination left reset with %h", destination_data));

    // The round trip must stay under 8 cycles of the slower clock.
    repeat (200) @(posedge destination_clk);
    if (updates < MINIMUM_UPDATES)
      fail($sformatf("only %0d updates in 200 destination cycles", updates));

    // Source reset alone: the destination keeps its last value, then follows
    // the source again.
    @(posedge source_clk);
    source_reset_value = source_data;
    after_source_reset = 1'b1;
    source_rst_n = 1'b0;
    repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
    kept = destination_data;
    repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
    if (destination_data != kept)
      fail("destination changed while the source was in reset");
    if (cleared_data != RESET_VALUE)
      fail($sformatf("cleared copy holds %0d while the source is in reset", cleared_data));
    @(posedge source_clk);
    kept = source_data;
    source_rst_n = 1'b1;
    repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
    if (destination_data < kept)
      fail($sformatf("destination holds %0d after the source's reset, which ended at %0d", destination_data, kept));

    if (cleared_data < kept || cleared_data == RESET_VALUE)
      fail($sformatf("cleared copy holds %0d after the source's reset, which ended at %0d", cleared_data, kept));

    // Both in reset: the reset value, then fresh captures.
    @(posedge source_clk);
    source_reset_value = source_data;
    after_source_reset = 1'b1;
    source_rst_n = 1'b0;
    @(posedge destination_clk);
    #1 destination_rst_n = 1'b0;
    repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
    #1;
    if (destination_data != RESET_VALUE)
      fail($sformatf("destination held %0d with both sides in reset", destination_data));
    kept = source_data;
    source_rst_n = 1'b1;
    destination_rst_n = 1'b1;
    repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
    if (destination_data < kept || destination_data == RESET_VALUE)
      fail($sformatf("destination holds %0d after both resets, which ended at %0d", destination_data, kept));

    // Destination reset alone, of every length and from every phase of the
    // handshake. The crossing runs on, so the first word that the consumer
    // takes after a reset of DELIVERY_EDGES or more was loaded during it.
    for (int length = 1; length <= LONGEST_RESET; length++)
      for (int phase = 0; phase < RESET_PHASES; phase++) begin
        do
          @(posedge destination_clk);
        while (!destination_update);
        repeat (phase) @(posedge destination_clk);
        #1 destination_rst_n = 1'b0;
        repeat (length) @(posedge destination_clk);
        #1 destination_rst_n = 1'b1;
        reset_trials++;
        repeat (20 * SLOW_CYCLES) begin
          @(posedge destination_clk);
          if (!in_reset)
            break;
        end
        if (in_reset)
          fail($sformatf("no capture after a destination reset of %0d cycles", length));
      end
    $display("%0d destination resets of 1 to %0d cycles; a word from before the reset came after %0d of them, the longest %0d cycles",
             reset_trials, LONGEST_RESET, old_words, longest_old);

    // Source resets alone, of every length from the minimum on and from
    // every phase of the handshake, for the cleared copy.
    for (int length = 3 * SLOW_CYCLES; length <= LONGEST_RESET; length++)
      for (int phase = 0; phase < RESET_PHASES; phase++) begin
        do
          @(posedge destination_clk);
        while (!cleared_update);
        repeat (phase) @(posedge destination_clk);
        @(posedge source_clk);
        source_reset_value = source_data;
        after_source_reset = 1'b1;
        source_rst_n = 1'b0;
        repeat (length) @(posedge destination_clk);
        @(posedge source_clk);
        source_rst_n = 1'b1;
        repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
        if (cleared_hidden)
          fail($sformatf("no capture in the cleared copy after a source reset of %0d cycles", length));
      end
    $display("%0d captures in the cleared copy", cleared_reads);

    // Stopped source: the destination ends on the last value.
    @(posedge source_clk);
    kept = source_data;
    force source_data = kept;
    repeat (20 * SLOW_CYCLES) @(posedge destination_clk);
    if (destination_data != kept)
      fail($sformatf("destination holds %0d, not %0d", destination_data, kept));
    release source_data;

    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d crossing checks failed", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
