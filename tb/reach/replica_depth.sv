module replica_depth_check (
  input logic clk,
  input logic rst_n,
  input logic entry_valid [3]
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // never three replicas held
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && entry_valid[2] !== 1'b0) begin
      $error("replica_depth: three replicas held");
    end
  end

endmodule

bind spc_chain_replica replica_depth_check u_replica_depth (
  .clk         (clk),
  .rst_n       (rst_n),
  .entry_valid (entry_valid)
);
