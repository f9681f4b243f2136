module spc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  // the kit's scan flops have no asynchronous reset, so the pin is
  // sampled like data and the reset is both asserted and released on clk
  spc_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (reset_n)
  );

endmodule
