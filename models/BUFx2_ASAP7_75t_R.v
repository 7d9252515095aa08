// Behavioural model of the kit's buffer, for simulation only
module BUFx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = A;

endmodule
