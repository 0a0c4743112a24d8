`timescale 1ns/1ps
module scan_shift_tb;

`ifdef ENGINE
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam real HALF_PERIOD = 5.0;   // scan_clk, 10 ns
  localparam int WALK_BYTE = 8;

  // DESIGN UNDER TEST
  // The scan clock drives both clock ports, the resets stay asserted and
  // every functional input is held at 0.

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef ENGINE
  mve_engine dut (
    .clk             (scan_clk),
    .ring_clk        (scan_clk),
    .rst_n           (1'b0),
    .ring_rst_n      (1'b0),
    .op_valid        (1'b0),
    .op_index        ('0),
    .op_act          ('0),
    .op_sender_ready (1'b0),
    .op_credit       (),
    .op_reset        (),
    .cb_valid        (1'b0),
    .cb_data         ('0),
    .cb_sender_ready (1'b0),
    .cb_credit       (),
    .cb_reset        (),
    .res_ready       (1'b0),
    .res_valid       (),
    .res_data        (),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  mve_tile dut (
    .clk            (scan_clk),
    .ring_clk       (scan_clk),
    .rst_n          (1'b0),
    .ring_rst_n     (1'b0),
    .op_valid       (1'b0),
    .op_index       ('0),
    .op_act         ('0),
    .op_channel     ('0),
    .op_mode        (1'b0),
    .op_bank        (1'b0),
    .op_last        (1'b0),
    .cb_valid       (1'b0),
    .cb_addr        ('0),
    .cb_data        ('0),
    .res_pull       (1'b0),
    .res_valid      (),
    .res_data       (),
    .res_push       (),
    .drain_done     (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .tile_id        ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // EXPECTED CHAINS

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        length[chain] = 0;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // PATTERNS
  // A walking one in every byte, with its start offset by the chain, fills
  // the longest chain once. A PRBS31 stream seeded by the chain fills it
  // twice more, so that two chains never carry the same bits.

  bit stream [CHAINS][];
  int total;

  function automatic void make_streams();
    total = 3 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h2545_f491 ^ 31'(chain * 32'h9e37_79b9);
      if (state == '0)
        state = 31'd1;
      stream[chain] = new[total];
      for (int index = 0; index < total; index++) begin
        if (index < longest) begin
          stream[chain][index] = index % WALK_BYTE == (index / WALK_BYTE + chain) % WALK_BYTE;
        end else begin
          stream[chain][index] = state[30];
          state = {state[29:0], state[30] ^ state[27]};
        end
      end
    end
  endfunction

  // OBSERVATION
  // After edge e the last flop of a chain of length L holds bit e - L. The
  // flops start unknown, so the first edge after which scan_out is known
  // gives the length that the chain really has.

  int  seen_length [CHAINS];
  bit  seen_inverted [CHAINS];
  int  mismatches [CHAINS];
  int  unknown [CHAINS];
  int  first_mismatch [CHAINS];

  function automatic void observe(int chain, int edges, logic value);
    logic expected;
    bit   known;
    known = value === 1'b0 || value === 1'b1;
    if (seen_length[chain] < 0 && known) begin
      seen_length[chain] = edges;
      seen_inverted[chain] = value ^ stream[chain][0];
    end
    if (length[chain] == 0 || edges < length[chain])
      return;
    expected = stream[chain][edges - length[chain]] ^ inverted[chain];
    if (!known) begin
      unknown[chain]++;
    end else if (value !== expected) begin
      if (mismatches[chain] == 0)
        first_mismatch[chain] = edges;
      mismatches[chain]++;
    end
  endfunction

  // SHIFT

  initial begin
    int failed;

    #0;
    make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen_length[chain] = -1;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("%0d chains, %0d shift cycles, longest expected chain %0d", CHAINS, total, longest);

    for (int cycle = 0; cycle < total; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(HALF_PERIOD) scan_clk = 1'b1;
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observe(chain, cycle + 1, scan_out[chain]);
      #1.0 scan_clk = 1'b0;
    end

    // VERDICT

    failed = 0;
    $display("");
    $display("chain  length  inverted  seen length  seen inverted  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = length[chain] > 0 && seen_length[chain] == length[chain] && seen_inverted[chain] == inverted[chain] &&
             mismatches[chain] == 0 && unknown[chain] == 0;
      failed += !pass;
      $display("%5d  %6d  %8d  %11d  %13s  %10d  %7d  %s", chain, length[chain], inverted[chain], seen_length[chain],
               seen_length[chain] < 0 ? "-" : $sformatf("%0d", seen_inverted[chain]), mismatches[chain],
               unknown[chain], pass ? "PASS" : "FAIL");
      if (mismatches[chain] > 0)
        $display("       first mismatch after edge %0d", first_mismatch[chain]);
    end
    $display("");
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
