// Clock of a proof that changes in every step.
module formal_clock (
  input clock
);

  reg last_clock;

  always @($global_clock)
    last_clock <= clock;

  always @*
    if (!$initstate)
      assume (clock != last_clock);

endmodule
