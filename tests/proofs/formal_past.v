// Value of a signal in the previous step of a proof.
module formal_past (
  input      value,
  output reg past
);

  always @($global_clock)
    past <= value;

endmodule
