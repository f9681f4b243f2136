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
  output logic [PAIR_BITS-1:0] pair,
  output logic                 skip,
  output logic                 marker
);

  // sets that may be sent ahead of the chain
  localparam logic signed [15:0] CREDITS = 16'sd3;

  // one unit makes both tones of a pair, one a cycle
  localparam bit ONE_UNIT = UNITS == 1;

  logic                 advance_q;
  logic                 restart_q;
  logic                 sending;
  logic                 restart_seen;
  logic signed [15:0]   ahead;
  logic signed [15:0]   ahead_kept;
  logic signed [15:0]   ahead_moved;
  logic                 room;
  logic                 behind;
  logic                 skip_q;
  logic                 marker_due;
  logic [PAIR_BITS-1:0] pair_q;
  logic                 half_q;
  logic                 set_start;
  logic                 set_end;
  logic                 first_slot;

  // port registers
  always_ff @(posedge clk) begin
    advance_q <= basis_advance;
    restart_q <= basis_restart;
  end

  // a set, once started, goes out beat after beat unless a table access
  // or a switch takes the cycle; one unit looks up a beat's tones in turn
  assign marker = sending & !switch_now & marker_due;
  assign issue = sending & !stall & !switch_now & !marker_due
                 & ((pair_q != '0) | (ONE_UNIT & half_q) | room);
  assign beat = issue & (!ONE_UNIT | half_q);
  assign first_slot = (pair_q == '0) & !(ONE_UNIT & half_q);
  assign set_start = issue & first_slot;
  assign set_end = beat & (pair_q == PAIR_BITS'(PAIRS - 1));

  // The chain returns one advance for every set number it retires, and it
  // retires a number without its set once that sample has passed. ahead is
  // the number of the set at the head of the rings less the numbers retired.
  // When the number after the head has been retired too, this set steps the
  // rings two numbers, and a marker after its last beat tells the chain. In
  // the first slot of a set a ring moves only if the set starts.
  assign skip = first_slot ? behind : skip_q;

  // both outcomes of the cycle, so that a start only chooses between them
  assign ahead_kept = ahead - ((advance_q & restart_seen) ? 16'sd1 : 16'sd0);
  assign ahead_moved = ahead_kept + (behind ? 16'sd2 : 16'sd1);

  // stop at the switch; count advances from the chain's restart, and send
  // once the table is loaded as well
  always_ff @(posedge clk) begin
    if (!reset_n || switch_now) begin
      sending <= 1'b0;
      restart_seen <= 1'b0;
      ahead <= '0;
      room <= 1'b1;
      behind <= 1'b0;
      skip_q <= 1'b0;
      marker_due <= 1'b0;
      pair_q <= '0;
      half_q <= 1'b0;
    end else begin
      if (restart_q) begin
        restart_seen <= 1'b1;
      end
      if (table_loaded & (restart_seen | restart_q)) begin
        sending <= 1'b1;
      end
      if (set_start) begin
        ahead <= ahead_moved;
        room <= ahead_moved < CREDITS;
        behind <= ahead_moved < -16'sd1;
        skip_q <= behind;
      end else begin
        ahead <= ahead_kept;
        room <= ahead_kept < CREDITS;
        behind <= ahead_kept < -16'sd1;
      end
      if (set_end) begin
        marker_due <= skip_q;
      end else if (marker) begin
        marker_due <= 1'b0;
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
