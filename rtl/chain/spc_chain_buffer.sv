module spc_chain_buffer
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        drop,
  input  logic        flush,

  input  logic        beat_valid,
  input  logic [PAIR_BITS-1:0] beat_pair,
  input  logic [63:0] beat_data,

  // update schedule of the sets, from the controller
  input  logic        set_update,
  input  logic [15:0] samples_arrived,
  output logic        set_done,

  // the beat as accepted, for the rls engine
  output logic        accept_valid,
  output logic        accept_arm,
  output logic [15:0] accept_index,

  // replica engine
  output logic        set_ready,
  output logic [1:0]  set_slot,
  input  logic        set_retire,
  input  logic [1:0]  read_slot,
  input  logic [PAIR_BITS-1:0] read_pair,
  output logic [63:0] read_data
);

  // three sets, as the basis generator may send three ahead
  localparam int SLOTS = 3;

  logic [1:0]  write_slot;
  logic [1:0]  head_slot;
  logic [1:0]  count;
  logic [15:0] received;
  logic        last_beat;

  assign accept_valid = beat_valid && !drop;
  assign last_beat = accept_valid && beat_pair == PAIR_BITS'(PAIRS - 1);
  assign set_done = last_beat;
  assign accept_index = received;
  // an update set is armed only while its sample has not arrived; the test is
  // a cycle old, which at worst arms a set whose update is then abandoned
  logic        arm_ok;

  always_ff @(posedge clk) begin
    arm_ok <= $signed(received + 16'(last_beat) - samples_arrived) >= 0;
  end

  assign accept_arm = set_update && arm_ok;

  function automatic logic [1:0] next_slot(logic [1:0] value);
    return value == 2'(SLOTS - 1) ? 2'd0 : value + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot <= '0;
      head_slot <= '0;
      count <= '0;
      received <= '0;
    end else begin
      if (last_beat) begin
        write_slot <= next_slot(write_slot);
        received <= received + 16'd1;
      end
      if (set_retire) begin
        head_slot <= next_slot(head_slot);
      end
      count <= count + 2'(last_beat) - 2'(set_retire);
    end
  end

  assign set_ready = count != 2'd0;
  assign set_slot = head_slot;

  // storage, one clock gate per slot and pair
  logic [63:0] storage [SLOTS][PAIR_SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic        write_enable;
      logic        gated_clock;
      logic [63:0] word;

      assign write_enable = accept_valid && write_slot == 2'(slot) && beat_pair == PAIR_BITS'(pair);

      spc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clock)
      );

      always_ff @(posedge gated_clock) begin
        word <= beat_data;
      end

      assign storage[slot][pair] = word;
    end
    for (genvar pair = PAIRS; pair < PAIR_SLOTS; pair++) begin : g_no_pair
      assign storage[slot][pair] = '0;
    end
  end

  always_comb begin
    case (read_slot)
      2'd0: read_data = storage[0][read_pair];
      2'd1: read_data = storage[1][read_pair];
      default: read_data = storage[2][read_pair];
    endcase
  end

  // The checks wait for a first reset: until the synchronized reset has
  // been low once, it and the registers hold their random start values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(last_beat && count == 2'(SLOTS) && !set_retire))
        else $error("basis set beyond the three credits");
    end
  end

endmodule
