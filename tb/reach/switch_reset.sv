module switch_reset_check (
  input logic clk,
  input logic rst_n,
  input logic switch_now
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic switch_in_reset;

  // no switch in the last cycle of a reset
  always @(posedge clk) begin
    switch_in_reset <= !rst_n && switch_now;
    if (reset_seen && rst_n === 1'b1 && switch_in_reset === 1'b1) begin
      $error("switch_reset: switch in the last cycle of a reset");
    end
  end

endmodule

bind spc_chain_control switch_reset_check u_switch_reset (
  .clk        (clk),
  .rst_n      (rst_n),
  .switch_now (switch_now)
);
