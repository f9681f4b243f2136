module spc_chain_replica
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block,
  input  logic        flush,
  input  logic [15:0] samples_arrived,

  // basis buffer
  input  logic        set_ready,
  input  logic [1:0]  set_slot,
  output logic        set_retire,
  output logic [1:0]  read_slot,
  output logic [PAIR_BITS-1:0] read_pair,
  input  logic [63:0] read_data,

  // new weights from the rls engine
  input  logic [TONES-1:0] next_write,
  input  logic [47:0] next_data [TONES],
  input  logic        next_expected,
  input  logic [15:0] next_index,

  // weights restored at a context switch
  input  logic [TONES-1:0] restore_write,
  input  logic [47:0] restore_data [TONES],
  input  logic        restore_clear,

  output logic [47:0] weight_in_use [TONE_SLOTS],
  output logic [47:0] weight_next [TONE_SLOTS],
  output logic        next_pending,

  // replicas for the canceller
  input  logic        replica_pop,
  input  logic [15:0] samples_passed,
  output logic        replica_valid,
  output logic [15:0] replica_index,
  output logic signed [21:0] replica_re,
  output logic signed [21:0] replica_im
);

  // issue: one set in four cycles, a pair a cycle, never more than two
  // samples ahead of the last arrival
  logic        active;
  logic [PAIR_BITS-1:0] pair;
  logic [1:0]  slot;
  logic [15:0] set_index;
  logic [15:0] issue_index;
  logic signed [15:0] lag;
  logic signed [15:0] due;
  logic        stall;
  logic        discard;
  logic        start;
  logic        swap;

  logic        held;
  logic        catching;
  logic        dropping;

  assign lag = $signed(samples_arrived - set_index);
  assign due = $signed(set_index - next_index);
  assign stall = due >= 0 && next_expected && !next_pending;
  assign held = CATCH_UP == 0 || set_slot != 2'd3;
  assign discard = !active && !block && set_ready && (lag > 0 || catching);
  assign start = !active && !block && set_ready && held && !catching && lag >= -1 && lag <= 0 && !stall;
  assign swap = start && due >= 0 && next_pending;
  assign set_retire = discard || start;

  assign read_slot = active ? slot : set_slot;
  assign read_pair = active ? pair : PAIR_BITS'(0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      pair <= '0;
      set_index <= '0;
    end else begin
      if (set_retire) begin
        set_index <= set_index + 16'd1;
      end
      if (start) begin
        active <= 1'b1;
        pair <= PAIR_BITS'(1);
        slot <= set_slot;
        issue_index <= set_index;
      end else if (active) begin
        pair <= pair + PAIR_BITS'(1);
        if (pair == PAIR_BITS'(PAIRS - 1)) begin
          active <= 1'b0;
        end
      end
    end
  end

  // weights in use and the next set, each behind a clock gate
  logic use_load;
  logic use_clock;
  logic next_clock;

  assign use_load = swap || (|restore_write);

  spc_clock_gate u_use_gate (
    .clk         (clk),
    .enable      (use_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (use_clock)
  );

  spc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (|next_write),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge use_clock) begin
    for (int tone = 0; tone < TONES; tone++) begin
      if (!rst_n) begin
        weight_in_use[tone] <= '0;
      end else if (restore_write[tone]) begin
        weight_in_use[tone] <= restore_data[tone];
      end else if (swap) begin
        weight_in_use[tone] <= weight_next[tone];
      end
    end
    for (int tone = TONES; tone < TONE_SLOTS; tone++) begin
      weight_in_use[tone] <= '0;
    end
  end

  always_ff @(posedge next_clock) begin
    for (int tone = 0; tone < TONES; tone++) begin
      if (next_write[tone]) begin
        weight_next[tone] <= next_data[tone];
      end
    end
    for (int tone = TONES; tone < TONE_SLOTS; tone++) begin
      weight_next[tone] <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restore_clear) begin
      next_pending <= 1'b0;
    end else if (next_write[TONES-1]) begin
      next_pending <= 1'b1;
    end else if (swap) begin
      next_pending <= 1'b0;
    end
  end

  // operands: the first pair of a swapping set reads the new weights directly
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [15:0] operand_index;
  logic signed [15:0] basis_re [2];
  logic signed [15:0] basis_im [2];
  logic signed [23:0] weight_re [2];
  logic signed [23:0] weight_im [2];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= start || active;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= start;
    operand_last <= active && pair == PAIR_BITS'(PAIRS - 1);
    operand_index <= start ? set_index : issue_index;
    for (int half = 0; half < 2; half++) begin
      logic [47:0] weight;
      weight = swap ? weight_next[2*read_pair+half] : weight_in_use[2*read_pair+half];
      basis_re[half] <= read_data[32*half +: 16];
      basis_im[half] <= read_data[32*half+16 +: 16];
      weight_re[half] <= weight[23:0];
      weight_im[half] <= weight[47:24];
    end
  end

  // conj(w) * x: re = w_re x_re + w_im x_im, im = w_re x_im - w_im x_re
  logic signed [39:0] product_rr [2];
  logic signed [39:0] product_ii [2];
  logic signed [39:0] product_ri [2];
  logic signed [39:0] product_ir [2];

  for (genvar half = 0; half < 2; half++) begin : g_tone
    spc_chain_multiplier #(.A_BITS(24), .B_BITS(16), .ADD_BITS(1)) u_rr (
      .clk (clk), .a (weight_re[half]), .b (basis_re[half]), .addend (1'b0), .product (product_rr[half])
    );
    spc_chain_multiplier #(.A_BITS(24), .B_BITS(16), .ADD_BITS(1)) u_ii (
      .clk (clk), .a (weight_im[half]), .b (basis_im[half]), .addend (1'b0), .product (product_ii[half])
    );
    spc_chain_multiplier #(.A_BITS(24), .B_BITS(16), .ADD_BITS(1)) u_ri (
      .clk (clk), .a (weight_re[half]), .b (basis_im[half]), .addend (1'b0), .product (product_ri[half])
    );
    spc_chain_multiplier #(.A_BITS(24), .B_BITS(16), .ADD_BITS(1)) u_ir (
      .clk (clk), .a (weight_im[half]), .b (basis_re[half]), .addend (1'b0), .product (product_ir[half])
    );
  end

  logic        stage_valid [3];
  logic        stage_first [3];
  logic        stage_last [3];
  logic [15:0] stage_index [3];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int stage = 0; stage < 3; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= operand_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_first[0] <= operand_first;
    stage_last[0] <= operand_last;
    stage_index[0] <= operand_index;
    for (int stage = 1; stage < 3; stage++) begin
      stage_first[stage] <= stage_first[stage-1];
      stage_last[stage] <= stage_last[stage-1];
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // pair sums, then the accumulator preset with the rounding constant 2^21
  localparam int ACC_BITS = 44;

  logic signed [ACC_BITS-1:0] pair_re;
  logic signed [ACC_BITS-1:0] pair_im;
  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;
  logic signed [ACC_BITS-1:0] total_re;
  logic signed [ACC_BITS-1:0] total_im;

  always_ff @(posedge clk) begin
    pair_re <= ACC_BITS'(product_rr[0]) + ACC_BITS'(product_ii[0])
             + ACC_BITS'(product_rr[1]) + ACC_BITS'(product_ii[1]);
    pair_im <= ACC_BITS'(product_ri[0]) - ACC_BITS'(product_ir[0])
             + ACC_BITS'(product_ri[1]) - ACC_BITS'(product_ir[1]);
  end

  assign total_re = (stage_first[2] ? ACC_BITS'(1 << 21) : acc_re) + pair_re;
  assign total_im = (stage_first[2] ? ACC_BITS'(1 << 21) : acc_im) + pair_im;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      acc_re <= total_re;
      acc_im <= total_im;
    end
  end

  // results: three entries, since a replica starts once sample n - 2 has arrived;
  // one that lands after its sample passed is dropped
  logic        entry_valid [3];
  logic [15:0] entry_index [3];
  logic signed [21:0] entry_re [3];
  logic signed [21:0] entry_im [3];
  logic        land;
  logic        push;
  logic signed [15:0] late;

  assign land = stage_valid[2] && stage_last[2];
  assign late = $signed(stage_index[2] - samples_passed);
  assign push = land && late >= 0 && !dropping;

  // Catch-up: once a sample after the lead window has passed without its
  // replica, the next CATCH_UP numbers are retired without their sets, so
  // that the generator skips far enough ahead to send sets that arrive in
  // time. The window ends when the replica of the last early sample would
  // have landed, so early samples never start it, and a burst that pauses
  // after them keeps the sets that wait for its next samples. A replica that
  // lands late while the next set is already under way starts it only at
  // full rate, where that set gains nothing on its sample. Replicas still
  // under way when it starts are dropped, even if in time, so that no sample
  // is cancelled just ahead of the numbers it retires.
  localparam int WINDOW = LEAD + PAIRS + 4;

  if (CATCH_UP > 0) begin : g_catch_up
    logic [7:0] window;
    logic [3:0] remaining;
    logic       missed;
    logic       late_land;
    logic       next_started;
    logic       arrived_parity;
    logic [3:0] interval;
    logic [3:0] interval_last;
    logic       full_rate;
    logic       sacrifice;
    logic [15:0] first_ahead;

    assign late_land = land && late < 0;
    assign next_started = set_index != stage_index[2] + 16'd1;
    assign full_rate = interval_last <= 4'(PAIRS);
    assign missed = window == 8'(WINDOW)
                    && ((discard && lag > 0) || (late_land && (!next_started || full_rate)));
    assign catching = remaining != 4'd0;
    assign dropping = sacrifice && $signed(stage_index[2] - first_ahead) < 0;

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        window <= '0;
        remaining <= '0;
        sacrifice <= 1'b0;
        interval <= '0;
        interval_last <= '1;
      end else begin
        if (window != 8'(WINDOW)) begin
          window <= window + 8'd1;
        end
        if (missed) begin
          remaining <= 4'(CATCH_UP);
        end else if (discard && catching && lag <= 0) begin
          remaining <= remaining - 4'd1;
        end
        if (missed) begin
          sacrifice <= 1'b1;
          first_ahead <= set_index;
        end else if (land && !dropping) begin
          sacrifice <= 1'b0;
        end
        if (samples_arrived[0] != arrived_parity) begin
          interval <= '0;
          interval_last <= interval + 4'd1;
        end else if (interval != '1) begin
          interval <= interval + 4'd1;
        end
      end
    end

    // cycles between sample arrivals
    always_ff @(posedge clk) begin
      arrived_parity <= samples_arrived[0];
    end
  end else begin : g_no_catch_up
    assign catching = 1'b0;
    assign dropping = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int entry = 0; entry < 3; entry++) begin
        entry_valid[entry] <= 1'b0;
      end
    end else begin
      logic        shifted_valid [3];
      logic [15:0] shifted_index [3];
      logic signed [21:0] shifted_re [3];
      logic signed [21:0] shifted_im [3];
      for (int entry = 0; entry < 3; entry++) begin
        if (replica_pop) begin
          shifted_valid[entry] = entry < 2 ? entry_valid[entry+1] : 1'b0;
          shifted_index[entry] = entry_index[entry < 2 ? entry + 1 : 2];
          shifted_re[entry] = entry_re[entry < 2 ? entry + 1 : 2];
          shifted_im[entry] = entry_im[entry < 2 ? entry + 1 : 2];
        end else begin
          shifted_valid[entry] = entry_valid[entry];
          shifted_index[entry] = entry_index[entry];
          shifted_re[entry] = entry_re[entry];
          shifted_im[entry] = entry_im[entry];
        end
      end
      for (int entry = 0; entry < 3; entry++) begin
        logic first_free;
        first_free = !shifted_valid[entry] && (entry == 0 || shifted_valid[entry == 0 ? 0 : entry - 1]);
        entry_valid[entry] <= shifted_valid[entry] || (push && first_free);
        entry_index[entry] <= (push && first_free) ? stage_index[2] : shifted_index[entry];
        entry_re[entry] <= (push && first_free) ? 22'(total_re >>> 22) : shifted_re[entry];
        entry_im[entry] <= (push && first_free) ? 22'(total_im >>> 22) : shifted_im[entry];
      end
    end
  end

  assign replica_valid = entry_valid[0];
  assign replica_index = entry_index[0];
  assign replica_re = entry_re[0];
  assign replica_im = entry_im[0];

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
      assert (!(push && entry_valid[2] && !replica_pop))
        else $error("replica results overflow");
    end
  end

endmodule
