module chain_offset_check (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_req,
  input logic [11:0] cfg_addr
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no request reaches a chain at the unmapped offset 0x040
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && cfg_req === 1'b1 && cfg_addr === 12'h040) begin
      $error("chain_offset: request at offset 0x040");
    end
  end

endmodule

bind spc_chain_control chain_offset_check u_chain_offset (
  .clk      (clk),
  .rst_n    (rst_n),
  .cfg_req  (cfg_req),
  .cfg_addr (cfg_addr)
);
