// Behavioural model of the kit's buffer cell, for the project's own simulations
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
