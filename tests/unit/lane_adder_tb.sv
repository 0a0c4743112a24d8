// Testbench of the lane adder against precomputed reference vectors.
module lane_adder_tb;

  logic        clk = 1'b0;
  logic        int_mode = 1'b0;
  logic [31:0] sum_in = '0;
  logic [31:0] addend_in = '0;
  logic [31:0] sum_out;
  logic        saturated;

  always #5 clk = ~clk;

  mve_lane_adder dut (
    .clk       (clk),
    .int_mode  (int_mode),
    .sum_in    (sum_in),
    .addend_in (addend_in),
    .sum_out   (sum_out),
    .saturated (saturated)
  );

  // STIMULUS AND CHECK

  // A vector driven in cycle n is checked in cycle n + 4.
  string       path;
  int          file;
  int          fields;
  int          passed = 0;
  int          failed = 0;
  logic        next_mode;
  logic [31:0] next_sum;
  logic [31:0] next_addend;
  logic [31:0] next_result;
  logic        next_saturated;
  logic [31:0] expected_sum [$];
  logic        expected_saturated [$];
  logic [31:0] operands [$];

  task automatic check_oldest();
    logic [31:0] want_sum;
    logic        want_saturated;
    logic [31:0] left;
    logic [31:0] right;
    want_sum = expected_sum.pop_front();
    want_saturated = expected_saturated.pop_front();
    left = operands.pop_front();
    right = operands.pop_front();
    if (sum_out === want_sum && saturated === want_saturated) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("mismatch: %h + %h gave %h sat %b, expected %h sat %b", left, right, sum_out, saturated, want_sum, want_saturated);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    forever begin
      @(negedge clk);
      if (expected_sum.size() == 4)
        check_oldest();
      fields = $fscanf(file, "%h %h %h %h %h\n", next_mode, next_sum, next_addend, next_result, next_saturated);
      if (fields != 5)
        break;
      int_mode = next_mode;
      sum_in = next_sum;
      addend_in = next_addend;
      expected_sum.push_back(next_result);
      expected_saturated.push_back(next_saturated);
      operands.push_back(next_sum);
      operands.push_back(next_addend);
    end

    while (expected_sum.size() != 0) begin
      @(negedge clk);
      check_oldest();
    end

    $display("lane_adder: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "lane adder test failed");
    $finish;
  end

endmodule
