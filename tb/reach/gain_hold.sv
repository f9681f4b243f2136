module gain_hold_check
  import spc_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                calc_start,
  input logic                gain_read,
  input logic                update_load,
  input logic [ROW_BITS-1:0] entry_column [PAIRS],
  input logic signed [23:0]  g_now_im [TONES],
  input logic signed [23:0]  g_im [TONES]
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic               start_before;
  logic signed [23:0] now_before [TONES];

  always @(posedge clk) begin
    start_before <= calc_start;
    now_before <= g_now_im;
  end

  // at every read of g_im, the accumulators gave the same value one cycle
  // before, and g_im was not loaded in that cycle
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && (gain_read === 1'b1 || update_load === 1'b1)) begin
      if (start_before !== 1'b0) begin
        $error("gain_hold: g_im read in the cycle after it was loaded");
      end
      for (int tone = 0; tone < TONES; tone++) begin
        logic read;
        read = gain_read;
        for (int lane = 0; lane < PAIRS; lane++) begin
          if (update_load && entry_column[lane] == ROW_BITS'(tone)) begin
            read = 1'b1;
          end
        end
        if (read && now_before[tone] !== g_im[tone]) begin
          $error("gain_hold: g_im[%0d] read while the accumulators moved", tone);
        end
      end
    end
  end

endmodule

bind spc_chain_rls gain_hold_check u_gain_hold (
  .clk          (clk),
  .rst_n        (rst_n),
  .calc_start   (calc[6]),
  .gain_read    (calc[23]),
  .update_load  (update_load),
  .entry_column (entry_column),
  .g_now_im     (g_now_im),
  .g_im         (g_im)
);
