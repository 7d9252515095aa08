// Two-flop synchronizer of an input pin that belongs to the other clock
module ffe_pin_sync (
  input  logic clk,
  input  logic pin,
  output logic q
);

  logic pin_buffered;

  // The crossing's timing bound starts at this kit buffer, because the pin's own input delay
  // is the chip's budget on the other clock and no part of the crossing.
  BUFx2_ASAP7_75t_R u_pin_buffer (
    .A (pin),
    .Y (pin_buffered)
  );

  ffe_sync u_sync (
    .clk (clk),
    .d   (pin_buffered),
    .q   (q)
  );

endmodule
