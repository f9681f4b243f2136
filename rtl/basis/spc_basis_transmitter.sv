module spc_basis_transmitter
  import spc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 switch_now,
  input  logic                 table_loaded,
  input  logic                 stall,

  input  logic                 basis_advance,
  input  logic                 basis_restart,

  output logic                 issue,
  output logic                 beat,
  output logic [PAIR_BITS-1:0] pair
);

  // sets that may be sent ahead after a restart
  localparam logic [1:0] CREDITS = 2'd3;

  // one unit makes both tones of a pair, one a cycle
  localparam bit ONE_UNIT = UNITS == 1;

  logic                 advance_q;
  logic                 restart_q;
  logic                 sending;
  logic                 restart_seen;
  logic [1:0]           credits;
  logic [PAIR_BITS-1:0] pair_q;
  logic                 half_q;
  logic                 set_start;

  // port registers
  always_ff @(posedge clk) begin
    advance_q <= basis_advance;
    restart_q <= basis_restart;
  end

  // a set, once started, goes out beat after beat unless a table access
  // or a switch takes the cycle; one unit looks up a beat's tones in turn
  assign issue = sending & !stall & !switch_now
                 & ((pair_q != '0) | (ONE_UNIT & half_q) | (credits != 2'd0));
  assign beat = issue & (!ONE_UNIT | half_q);
  assign set_start = issue & (pair_q == '0) & !(ONE_UNIT & half_q);

  // stop at the switch; restart when the table is loaded and the chain has
  // flushed, with advances ignored until then
  always_ff @(posedge clk) begin
    if (!reset_n || switch_now) begin
      sending <= 1'b0;
      restart_seen <= 1'b0;
      credits <= '0;
      pair_q <= '0;
      half_q <= 1'b0;
    end else if (!sending) begin
      if (restart_q) begin
        restart_seen <= 1'b1;
      end
      if (table_loaded & (restart_seen | restart_q)) begin
        sending <= 1'b1;
        credits <= CREDITS;
      end
    end else begin
      if (advance_q & !set_start & (credits != CREDITS)) begin
        credits <= credits + 1'b1;
      end
      if (set_start & !advance_q) begin
        credits <= credits - 1'b1;
      end
      if (beat) begin
        pair_q <= (pair_q == PAIR_BITS'(PAIRS - 1)) ? '0 : pair_q + 1'b1;
      end
      if (ONE_UNIT & issue) begin
        half_q <= !half_q;
      end
    end
  end

  assign pair = pair_q;

endmodule
