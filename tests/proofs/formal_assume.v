// Condition that a proof takes as given in every step.
module formal_assume (
  input condition
);

  always @*
    assume (condition);

endmodule
