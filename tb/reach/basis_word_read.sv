module basis_word_read_check
  import spc_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 flush,
  input logic                 accept_valid,
  input logic [1:0]           write_slot,
  input logic [PAIR_BITS-1:0] beat_pair,
  input logic                 issue,
  input logic [1:0]           read_slot,
  input logic [PAIR_BITS-1:0] read_pair
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The operand registers of the replica engine take read_data in every
  // cycle, and it becomes an operand where the engine issues outside a reset
  // or a flush. A word's clock gate opens for its write and in scan shift.
  logic operand;
  logic open;

  assign operand = issue && rst_n && !flush;
  assign open = (accept_valid && write_slot == read_slot && beat_pair == read_pair) || scan_en;

  // no word taken as an operand at the end of a cycle in which it is written
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && operand === 1'b1 && open !== 1'b0) begin
      $error("basis_word_read: slot %0d pair %0d read in the cycle it is written", read_slot, read_pair);
    end
  end

endmodule

bind spc_chain basis_word_read_check u_basis_word_read (
  .clk          (clk),
  .rst_n        (reset_n),
  .scan_en      (scan_en),
  .flush        (flush),
  .accept_valid (accept_valid),
  .write_slot   (u_buffer.write_slot),
  .beat_pair    (beat_pair),
  .issue        (u_replica.start || u_replica.active),
  .read_slot    (read_slot),
  .read_pair    (read_pair)
);
