// Unit testbench of the clock-domain crossing with a fast source and a slow destination.
`timescale 1ps/1ps
module mve_crossing_tb #(
  parameter int SOURCE_HALF_PERIOD = 555,
  parameter int DESTINATION_HALF_PERIOD = 2500
);

  localparam int SLOW_HALF_PERIOD = SOURCE_HALF_PERIOD > DESTINATION_HALF_PERIOD ? SOURCE_HALF_PERIOD : DESTINATION_HALF_PERIOD;
  localparam int MINIMUM_UPDATES = 200 * DESTINATION_HALF_PERIOD / (8 * SLOW_HALF_PERIOD);

  logic        source_clk = 1'b0;
  logic        destination_clk = 1'b0;
  logic        source_rst_n = 1'b0;
  logic        destination_rst_n = 1'b0;
  logic [15:0] source_data = 16'd0;
  logic [15:0] destination_data;
  logic        destination_update;
  int          errors = 0;
  int          updates = 0;

  always #SOURCE_HALF_PERIOD source_clk = ~source_clk;
  always #DESTINATION_HALF_PERIOD destination_clk = ~destination_clk;

  mve_crossing #(.WIDTH(16), .RESET_VALUE(16'h0001)) dut (.*);

  // SOURCE COUNTER

  always_ff @(posedge source_clk) begin
    if (!source_rst_n)
      source_data <= 16'd0;
    else
      source_data <= source_data + 16'd3;
  end

  // CHECKS

  logic [15:0] last_seen;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      last_seen <= 16'h0001;
      if (destination_update) begin
        $error("update during destination reset");
        errors++;
      end
    end else if (destination_update) begin
      updates++;
      if (destination_data % 3 != 0 || (destination_data < last_seen && last_seen != 16'h0001)) begin
        $error("captured %0d after %0d", destination_data, last_seen);
        errors++;
      end
      last_seen <= destination_data;
    end
  end

  always @(posedge source_clk) begin
    if (dut.request && dut.load) begin
      $error("held register loaded while the request is high");
      errors++;
    end
  end

  // SEQUENCE

  initial begin
    repeat (10) @(posedge destination_clk);
    source_rst_n = 1'b1;
    destination_rst_n = 1'b1;
    @(posedge destination_clk);
    #1;
    if (destination_data != 16'h0001) begin
      $error("destination left reset with %h", destination_data);
      errors++;
    end

    repeat (200) @(posedge destination_clk);
    // The round trip must stay under 8 cycles of the slower clock.
    if (updates < MINIMUM_UPDATES) begin
      $error("only %0d updates in 200 destination cycles", updates);
      errors++;
    end

    // Source reset alone: the destination keeps its value, then sees the restarted count.
    @(posedge source_clk);
    source_rst_n = 1'b0;
    repeat (2) @(posedge destination_clk);
    begin
      automatic logic [15:0] kept = destination_data;
      repeat (6) @(posedge destination_clk);
      if (destination_data != kept) begin
        $error("destination changed while the source was in reset");
        errors++;
      end
    end
    @(posedge source_clk);
    source_rst_n = 1'b1;
    last_seen = 16'h0001;
    repeat (20 * SLOW_HALF_PERIOD / DESTINATION_HALF_PERIOD) @(posedge destination_clk);
    if (destination_data > 16'd400) begin
      $error("destination did not follow the restarted source: %0d", destination_data);
      errors++;
    end

    // Destination reset alone: reset value, then fresh captures.
    @(posedge destination_clk);
    destination_rst_n = 1'b0;
    repeat (3) @(posedge destination_clk);
    #1;
    if (destination_data != 16'h0001) begin
      $error("destination reset gave %h", destination_data);
      errors++;
    end
    destination_rst_n = 1'b1;
    last_seen = 16'h0001;
    updates = 0;
    repeat (20 * SLOW_HALF_PERIOD / DESTINATION_HALF_PERIOD) @(posedge destination_clk);
    if (updates == 0) begin
      $error("no capture after the destination reset");
      errors++;
    end

    // Stopped source: the destination ends on the last value.
    @(posedge source_clk);
    force source_data = 16'd999;
    repeat (20 * SLOW_HALF_PERIOD / DESTINATION_HALF_PERIOD) @(posedge destination_clk);
    if (destination_data != 16'd999) begin
      $error("destination holds %0d, not 999", destination_data);
      errors++;
    end
    release source_data;

    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
