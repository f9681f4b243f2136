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
  logic [15:0] arrival;
  logic [15:0] retired;
  logic        pair_last;
  logic        after_last;
  logic        marker;
  logic        taken;
  logic        last_beat;
  logic        keep;
  logic        pop;
  logic        passed;

  // A beat of the last pair that follows another one is a marker: the
  // generator left out a set whose sample has passed. A marker and the end
  // of a set each take one set number. The rls engine gets markers too, and
  // ignores them, since it takes beats only from pair 0 of an armed set to
  // that set's last pair.
  assign pair_last = beat_pair == PAIR_BITS'(PAIRS - 1);
  assign accept_valid = beat_valid && !drop;
  assign marker = accept_valid && pair_last && after_last;
  assign taken = accept_valid && !marker;
  assign last_beat = taken && pair_last;
  assign set_done = last_beat || marker;
  assign accept_index = arrival;

  // an update set is armed only while its sample has not arrived; the test is
  // a cycle old, which at worst arms a set whose update is then abandoned
  logic        arm_ok;

  always_ff @(posedge clk) begin
    arm_ok <= $signed(arrival + 16'(set_done) - samples_arrived) >= 0;
  end

  assign accept_arm = set_update && arm_ok;

  // The replica engine retires the numbers in order: the set at the head or,
  // with none held, a number whose sample has passed, which it discards. The
  // test is a cycle old and allows for a retirement in that cycle, so the
  // engine never starts a number without its set. With none held a set
  // arrives with a number no later than the next to retire, and it is kept
  // only if it is that number.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      passed <= 1'b0;
    end else if (set_retire) begin
      passed <= $signed(samples_arrived - retired) > 16'sd1;
    end else begin
      passed <= $signed(samples_arrived - retired) > 16'sd0;
    end
  end

  // with catch-up the engine is always offered a number, and slot 3 marks
  // one without its set
  assign set_ready = count != 2'd0 || passed || CATCH_UP > 0;
  assign set_slot = (CATCH_UP > 0 && count == 2'd0) ? 2'd3 : head_slot;
  assign pop = set_retire && count != 2'd0;
  assign keep = last_beat && (count != 2'd0 || (arrival == retired && !set_retire));

  function automatic logic [1:0] next_slot(logic [1:0] value);
    return value == 2'(SLOTS - 1) ? 2'd0 : value + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_slot <= '0;
      head_slot <= '0;
      count <= '0;
      arrival <= '0;
      retired <= '0;
      after_last <= 1'b0;
    end else begin
      if (keep) begin
        write_slot <= next_slot(write_slot);
      end
      if (pop) begin
        head_slot <= next_slot(head_slot);
      end
      count <= count + 2'(keep) - 2'(pop);
      if (set_done) begin
        arrival <= arrival + 16'd1;
      end
      if (set_retire) begin
        retired <= retired + 16'd1;
      end
      if (accept_valid) begin
        after_last <= pair_last;
      end
    end
  end

  // storage, one clock gate per slot and pair
  logic [63:0] storage [SLOTS][PAIR_SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic        write_enable;
      logic        gated_clock;
      logic [63:0] word;

      assign write_enable = taken && write_slot == 2'(slot) && beat_pair == PAIR_BITS'(pair);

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
      assert (!(keep && count == 2'(SLOTS) && !pop))
        else $error("basis set beyond the three credits");
      assert (!(last_beat && count == 2'd0 && $signed(arrival - retired) > 0))
        else $error("basis set numbered past the next to retire");
    end
  end

endmodule
