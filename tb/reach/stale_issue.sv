module stale_issue_check
  import spc_pkg::*;
#(
  parameter int TAG_BITS = 13,
  parameter int UPDATE_LENGTH = 18
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     px_issue,
  input logic [4:0]               step,
  input logic                     px_valid [2],
  input logic [26:0]              calc,
  input logic [UPDATE_LENGTH-1:0] update,
  input logic                     sum_valid [PAIRS],
  input logic [TAG_BITS-1:0]      sum_tag [PAIRS]
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // px_valid[0] as it would be without its reset: it holds through a reset
  // the issue of the cycle before, or its start value, taken as 1
  logic kept = 1'b1;
  logic kept_late;

  always @(posedge clk) begin
    if (rst_n) begin
      kept <= px_issue;
    end
    kept_late <= rst_n && kept;
  end

  // The kept operation's sum reaches the row accumulators four cycles later
  // and its ceiling test acts at once. Both must be preset by the first step
  // of a P times x no earlier than the sum, and read by nothing before.
  logic       stale;
  logic       preset;
  logic       acc_read;
  logic       ceiling_read;
  logic [2:0] landing = '0;
  logic       dirty = 1'b0;

  assign stale = reset_seen && kept_late === 1'b1 && px_valid[1] !== 1'b1;
  assign preset = px_issue && step == 5'd0;
  assign acc_read = calc[6];

  always_comb begin
    ceiling_read = update[0];
    for (int lane = 0; lane < PAIRS; lane++) begin
      if (sum_valid[lane] && sum_tag[lane][TAG_BITS-1 -: 3] == OP_PUPDATE) begin
        ceiling_read = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    landing <= {landing[1:0], stale};
    if (stale) begin
      dirty <= 1'b1;
    end else if (preset === 1'b1 && landing === 3'b000) begin
      dirty <= 1'b0;
    end
    if (reset_seen && rst_n === 1'b1 && preset === 1'b1 && (stale || landing !== 3'b000)) begin
      $error("stale_issue: P times x preset while a kept operation is in the lanes");
    end
    if (reset_seen && rst_n === 1'b1 && dirty && (acc_read === 1'b1 || ceiling_read === 1'b1)) begin
      $error("stale_issue: accumulators or ceiling read after a kept operation");
    end
  end

endmodule

bind spc_chain_rls stale_issue_check #(.TAG_BITS(TAG_BITS), .UPDATE_LENGTH(UPDATE_LENGTH)) u_stale_issue (
  .clk       (clk),
  .rst_n     (rst_n),
  .px_issue  (px_issue),
  .step      (step),
  .px_valid  (px_valid),
  .calc      (calc),
  .update    (update),
  .sum_valid (sum_valid),
  .sum_tag   (sum_tag)
);
