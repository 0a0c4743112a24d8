// Condition that a proof must show in every step.
module formal_assert (
  input condition
);

  always @*
    assert (condition);

endmodule
