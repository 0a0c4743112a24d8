// Flag that is high in the initial step of a proof.
module formal_initial (
  output initial_step
);

  assign initial_step = $initstate;

endmodule
