module pop_distance_check (
  input logic        clk,
  input logic        rst_n,
  input logic        held_valid,
  input logic [15:0] held_index,
  input logic        replica_valid,
  input logic [15:0] replica_index
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [15:0] distance;

  assign distance = replica_index - held_index;

  // The pop test depends on bit 2 of the held index only where that bit is
  // 0 and the head replica is 1 to 4 samples ahead of the held sample, or
  // half the index range behind it.
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && held_valid === 1'b1 && replica_valid === 1'b1 && held_index[2] === 1'b0
        && distance inside {[16'd1 : 16'd4], [16'h8000 : 16'h8003]}) begin
      $error("pop_distance: replica %0d at the head while sample %0d is held", replica_index, held_index);
    end
  end

endmodule

bind spc_chain_canceller pop_distance_check u_pop_distance (
  .clk           (clk),
  .rst_n         (rst_n),
  .held_valid    (held_valid),
  .held_index    (held_index),
  .replica_valid (replica_valid),
  .replica_index (replica_index)
);
