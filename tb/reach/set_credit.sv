module set_credit_check #(
  parameter int PAIR_WIDTH = 2
) (
  input logic                  clk,
  input logic                  reset_n,
  input logic                  switch_now,
  input logic                  sending,
  input logic                  issue,
  input logic                  set_start,
  input logic                  advance_q,
  input logic [PAIR_WIDTH-1:0] pair_q,
  input logic [1:0]            credits
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // From the first beat of a set up to the issue of its third, the credits
  // with that set's own still counted must not be full when an advance comes.
  logic counting;
  logic full;

  assign counting = reset_n && !switch_now && sending;
  assign full = (set_start && credits == 2'd3)
             || (pair_q inside {1, 2} && !(issue && pair_q == 2) && credits == 2'd2);

  always @(posedge clk) begin
    if (reset_seen && counting === 1'b1 && advance_q === 1'b1 && full === 1'b1) begin
      $error("set_credit: advance while the credits are full early in a set");
    end
  end

endmodule

bind spc_basis_transmitter set_credit_check #(.PAIR_WIDTH($bits(pair_q))) u_set_credit (
  .clk        (clk),
  .reset_n    (reset_n),
  .switch_now (switch_now),
  .sending    (sending),
  .issue      (issue),
  .set_start  (set_start),
  .advance_q  (advance_q),
  .pair_q     (pair_q),
  .credits    (credits)
);
