module spc_chain_rls
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  forget_m,
  input  logic [1:0]  context_id,

  // beats of the update set, from the basis buffer
  input  logic        beat_valid,
  input  logic [PAIR_BITS-1:0] beat_pair,
  input  logic [63:0] beat_data,
  input  logic        beat_arm,
  input  logic [15:0] beat_index,

  // the update sample, from the canceller
  input  logic        commit_valid,
  input  logic        commit_ok,
  input  logic [15:0] commit_index,
  input  logic [15:0] commit_error_re,
  input  logic [15:0] commit_error_im,

  input  logic        switch_cut,
  input  logic        loaded,
  input  logic        control_busy,
  input  logic        control_hold,
  input  logic        init_pending,
  input  logic        init_due,
  input  logic [23:0] init_delta,

  // p banks
  output logic [PAIRS-1:0] bank_read,
  output logic [5:0]  bank_read_address [PAIRS],
  output logic [PAIRS-1:0] bank_write,
  output logic [5:0]  bank_write_address [PAIRS],
  output logic [47:0] bank_write_data [PAIRS],
  input  logic [47:0] bank_read_data [PAIRS],

  // weights
  input  logic [47:0] weight_in_use [TONE_SLOTS],
  output logic [TONES-1:0] weight_write,
  output logic [47:0] weight_data [TONES],
  output logic        weight_expected,
  output logic [15:0] weight_switch_index,

  output logic        busy,
  output logic        committed,
  output logic        identity_taken,
  output logic        identity_lost,
  output logic        ceiling_hit,
  output logic        den_guard,
  output logic        abandoned,
  output logic        update_done,
  output logic        init_request
);

  typedef enum logic [2:0] {
    IDLE,
    PRODUCT,
    GAIN,
    WAIT,
    UPDATE,
    DRAIN
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic [5:0]  timer;

  // update set, and whether it takes P = delta I and does a waiting initialization
  logic        identity;
  logic        carried;
  logic [23:0] delta;
  logic        armed;
  logic [15:0] armed_index;
  logic        seen;
  logic        seen_ok;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic signed [15:0] x_re [TONE_SLOTS];
  logic signed [15:0] x_im [TONE_SLOTS];
  logic [PAIR_SLOTS-1:0] x_have;

  logic        arm_now;
  logic        capturing;
  logic        commit_match;
  logic        ok_known;
  logic        fail_now;
  logic        cut_now;
  logic        stop_now;
  logic        was_loaded;

  // An update whose sample has not come is dropped while no context is
  // loaded. The drop waits a cycle more, so that an update sample that
  // arrived while run was 1 is seen first.
  always_ff @(posedge clk) begin
    was_loaded <= loaded;
  end

  // no update set is taken while the chain holds no context
  assign arm_now = beat_valid && beat_arm && beat_pair == PAIR_BITS'(0) && !armed && loaded;
  assign commit_match = commit_valid && armed && commit_index == armed_index;
  assign ok_known = seen && seen_ok;
  assign fail_now = (commit_match && !commit_ok) || stop_now;
  assign cut_now = switch_cut && armed && !seen;
  assign stop_now = !loaded && !was_loaded && armed && !seen;

  always_ff @(posedge clk) begin
    if (beat_valid && (arm_now || capturing)) begin
      for (int half = 0; half < 2; half++) begin
        x_re[2*beat_pair+half] <= beat_data[32*half +: 16];
        x_im[2*beat_pair+half] <= beat_data[32*half+16 +: 16];
      end
    end
    if (commit_match) begin
      error_re <= commit_error_re;
      error_im <= commit_error_im;
    end
  end

  // the last beat of a set clears nothing: x stays until the next arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_have <= '0;
    end else if (arm_now) begin
      x_have <= PAIRS'(1);
    end else if (beat_valid && capturing) begin
      x_have[beat_pair] <= 1'b1;
    end
  end

  // the beats of the armed set follow its first one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capturing <= 1'b0;
    end else if (arm_now) begin
      capturing <= 1'b1;
    end else if (beat_valid && beat_pair == PAIR_BITS'(PAIRS - 1)) begin
      capturing <= 1'b0;
    end
  end

  // schedule tables
  logic [STEP_BITS-1:0] px_step;
  logic [SLOT_BITS-1:0] step_slot [PAIRS];
  logic [ROW_BITS-1:0]  step_row [PAIRS];
  logic [ROW_BITS-1:0]  step_column [PAIRS];
  logic [PAIR_BITS-1:0] step_pair;
  logic [SLOT_BITS-1:0] update_slot;
  logic [SLOT_BITS-1:0] next_slot;
  logic [ROW_BITS-1:0]  next_row [PAIRS];
  logic [ROW_BITS-1:0]  next_column [PAIRS];
  logic [ROW_BITS-1:0]  entry_row [PAIRS];
  logic [ROW_BITS-1:0]  entry_column [PAIRS];

  assign px_step = step[STEP_BITS-1:0];

  spc_chain_schedule u_schedule (
    .step         (px_step),
    .slot         (next_slot),
    .step_slot    (step_slot),
    .step_row     (step_row),
    .step_column  (step_column),
    .step_pair    (step_pair),
    .entry_row    (next_row),
    .entry_column (next_column)
  );

  // p times x issue: a step waits for the pairs of x it needs
  logic px_ready;
  logic px_issue;
  logic px_last;
  logic start_now;

  // the controller may hold back a new update, but not one whose sample was cancelled
  assign start_now = state == IDLE && (armed || arm_now) && !control_busy
                     && (!control_hold || committed);
  assign px_ready = x_have[step_pair] || (beat_valid && beat_pair == step_pair && (arm_now || capturing));
  assign px_issue = (start_now || state == PRODUCT) && px_ready;
  assign px_last = px_issue && step == 5'(PX_STEPS - 1);

  // events after the last read of p times x, and after the update starts;
  // each is a register, since each steers wide operand multiplexers
  localparam int CALC_LENGTH = 27;
  localparam int UPDATE_LENGTH = TONES + 10;

  logic [CALC_LENGTH-1:0]   calc;
  logic [UPDATE_LENGTH-1:0] update;
  logic        abandon;
  logic        update_go;
  logic        guard;
  logic        gain_done;
  logic        update_load;
  logic [3:0]  m_update;

  assign abandon = (fail_now || cut_now) && state != UPDATE && state != DRAIN;
  assign gain_done = calc[26];
  assign update_go = ((state == GAIN && gain_done) || state == WAIT) && ok_known && !guard && !abandon;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      calc <= '0;
      update <= '0;
      update_load <= 1'b0;
    end else begin
      calc <= {calc[CALC_LENGTH-2:0], px_last};
      update <= {update[UPDATE_LENGTH-2:0], update_go};
      update_load <= (update[0] || update_load) && !update[TONES+1];
    end
  end

  // the entry of the next slot is looked up a cycle ahead
  assign next_slot = update[0] ? SLOT_BITS'(0) : (update_load ? update_slot + SLOT_BITS'(1) : update_slot);

  always_ff @(posedge clk) begin
    update_slot <= next_slot;
    entry_row <= next_row;
    entry_column <= next_column;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      timer <= '0;
      armed <= 1'b0;
      seen <= 1'b0;
      seen_ok <= 1'b0;
      identity <= 1'b0;
      carried <= 1'b0;
    end else begin
      if (arm_now) begin
        armed <= 1'b1;
        armed_index <= beat_index;
        seen <= 1'b0;
      end
      if (commit_match) begin
        seen <= 1'b1;
        seen_ok <= commit_ok;
      end

      case (state)
        IDLE: begin
          step <= '0;
          identity <= init_due;
          carried <= init_pending;
          delta <= init_delta;
          if (start_now) begin
            state <= PRODUCT;
            m_update <= forget_m;
            step <= px_ready ? 5'd1 : 5'd0;
          end
        end
        PRODUCT: begin
          if (px_issue) begin
            step <= step + 5'd1;
          end
          if (px_last) begin
            state <= GAIN;
          end
        end
        GAIN: begin
          if (update_go) begin
            state <= UPDATE;
          end else if (gain_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (update_go) begin
            state <= UPDATE;
          end else if (ok_known && guard) begin
            state <= IDLE;
            armed <= 1'b0;
          end
        end
        UPDATE: begin
          if (update[UPDATE_LENGTH-1]) begin
            state <= IDLE;
            armed <= 1'b0;
          end
        end
        DRAIN: begin
          timer <= timer + 6'd1;
          if (timer == 6'd8) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (abandon) begin
        armed <= 1'b0;
        timer <= '0;
        state <= (state == IDLE) ? IDLE : DRAIN;
      end
    end
  end

  assign busy = state != IDLE;
  assign committed = armed && ok_known;

  // an update that takes P = delta I does the initialization that waited,
  // unless it is abandoned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      identity_taken <= 1'b0;
      identity_lost <= 1'b0;
    end else begin
      identity_taken <= start_now && !abandon && init_pending;
      identity_lost <= abandon && carried && state != IDLE;
    end
  end

  // p times x: read at issue, x picked at issue + 1, operands at issue + 2
  logic       px_valid [2];
  logic [ROW_BITS-1:0] px_row [2][PAIRS];
  logic [ROW_BITS-1:0] px_column [2][PAIRS];
  logic signed [15:0] x_pick_re [PAIRS];
  logic signed [15:0] x_pick_im [PAIRS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid[0] <= 1'b0;
      px_valid[1] <= 1'b0;
    end else begin
      px_valid[0] <= px_issue;
      px_valid[1] <= px_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    px_row[0] <= step_row;
    px_column[0] <= step_column;
    px_row[1] <= px_row[0];
    px_column[1] <= px_column[0];
    for (int lane = 0; lane < PAIRS; lane++) begin
      x_pick_re[lane] <= x_re[px_column[0][lane]];
      x_pick_im[lane] <= x_im[px_column[0][lane]];
    end
  end

  // bank ports: a p update reads its entry two cycles before its operands;
  // the address depends on registers only, the enable on the issue
  logic [5:0] context_base;

  always_ff @(posedge clk) begin
    context_base <= 6'(context_id) * 6'(BANK_SLOTS);
  end

  always_comb begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      bank_read[lane] = px_issue || update_load;
      bank_read_address[lane] = context_base + 6'(update_load ? update_slot : step_slot[lane]);
    end
  end

  // An update that starts while P is to be initialized takes delta I in
  // place of every word that it reads, and writes the whole of P at its end.
  // The diagonal flag of each read follows its data.
  logic [PAIRS-1:0] read_diagonal;
  logic [PAIRS-1:0] word_diagonal;
  logic [47:0]      p_word [PAIRS];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      read_diagonal[lane] <= update_load ? entry_row[lane] == entry_column[lane] : step_row[lane] == step_column[lane];
    end
    word_diagonal <= read_diagonal;
  end

  always_comb begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      p_word[lane] = bank_read_data[lane];
      if (identity) begin
        p_word[lane] = {24'd0, word_diagonal[lane] ? delta : 24'd0};
      end
    end
  end

  // saturation
  function automatic logic signed [23:0] sat24(logic signed [50:0] value);
    if (value > 51'sd8388607) begin
      return 24'sh7fffff;
    end else if (value < -51'sd8388608) begin
      return 24'sh800000;
    end else begin
      return value[23:0];
    end
  endfunction

  // gain k = sat24((g * y) >>> (27 - s))
  logic [2:0] recip_shift;

  function automatic logic signed [23:0] gain_value(logic signed [48:0] value, logic [2:0] shift);
    logic signed [48:0] shifted;
    case (shift)
      3'd1: shifted = value >>> 26;
      3'd2: shifted = value >>> 25;
      3'd3: shifted = value >>> 24;
      3'd4: shifted = value >>> 23;
      default: shifted = value >>> 22;
    endcase
    return sat24(51'(shifted));
  endfunction

  // tag: kind, row, conjugate, diagonal, slot, high tone
  localparam int TAG_BITS = 6 + ROW_BITS + SLOT_BITS;

  function automatic logic [TAG_BITS-1:0] make_tag(logic [2:0] kind, logic [ROW_BITS-1:0] row,
                                                  logic conjugate, logic diagonal,
                                                  logic [SLOT_BITS-1:0] slot, logic high);
    return {kind, row, conjugate, diagonal, slot, high};
  endfunction

  // row accumulators of p times x, preset with the rounding constant
  localparam int ACC_BITS = 45;

  logic signed [ACC_BITS-1:0] acc_re [TONES];
  logic signed [ACC_BITS-1:0] acc_im [TONES];
  logic signed [23:0]   g_re [TONE_SLOTS];
  logic signed [23:0]   g_im [TONE_SLOTS];
  logic signed [23:0]   k_re [TONE_SLOTS];
  logic signed [23:0]   k_im [TONE_SLOTS];
  logic [23:0]          reciprocal;

  // lane operands: every operation goes through one register per lane
  logic                 lane_valid;
  logic [TAG_BITS-1:0]  lane_tag [PAIRS];
  logic [3:0]           lane_negate [PAIRS];
  logic signed [23:0]   lane_a [PAIRS][4];
  logic signed [24:0]   lane_b [PAIRS][4];
  logic signed [50:0]   addend_re [PAIRS];
  logic signed [50:0]   addend_im [PAIRS];
  logic                 sum_valid [PAIRS];
  logic [TAG_BITS-1:0]  sum_tag [PAIRS];
  logic signed [48:0]   product [PAIRS][4];
  logic signed [50:0]   sum_re [PAIRS];
  logic signed [50:0]   sum_im [PAIRS];

  // g = sat24(rnd(G, 17)), read off the accumulators
  logic signed [23:0]   g_now_re [TONE_SLOTS];
  logic signed [23:0]   g_now_im [TONE_SLOTS];

  always_comb begin
    for (int row = 0; row < TONES; row++) begin
      g_now_re[row] = sat24(51'(acc_re[row] >>> 17));
      g_now_im[row] = sat24(51'(acc_im[row] >>> 17));
    end
    for (int row = TONES; row < TONE_SLOTS; row++) begin
      g_now_re[row] = '0;
      g_now_im[row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= px_valid[1] || calc[6] || calc[23] || update_go || update[0] || update_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      logic signed [23:0] a_re;
      logic signed [23:0] a_im;
      logic signed [23:0] b_re;
      logic signed [23:0] b_im;

      // complex operand pairs: a = (re, im, im, re), b = (re, im, re, im)
      a_re = k_re[lane];
      a_im = k_im[lane];
      b_re = 24'(error_re);
      b_im = 24'(error_im);
      if (gain_done) begin
        a_re = gain_value(product[lane][0], recip_shift);
        a_im = gain_value(product[lane][1], recip_shift);
      end
      if (update[0]) begin
        a_re = k_re[lane+PAIRS];
        a_im = k_im[lane+PAIRS];
      end
      if (update_load) begin
        a_re = k_re[entry_row[lane]];
        a_im = k_im[entry_row[lane]];
        b_re = g_re[entry_column[lane]];
        b_im = g_im[entry_column[lane]];
      end
      lane_a[lane] <= '{a_re, a_im, a_im, a_re};
      lane_b[lane] <= '{25'(b_re), 25'(b_im), 25'(b_re), 25'(b_im)};
      lane_tag[lane] <= make_tag(update_load ? OP_PUPDATE : OP_WEIGHT, ROW_BITS'(0), 1'b0,
                                 entry_row[lane] == entry_column[lane], update_slot, update[0]);
      lane_negate[lane] <= update_load ? 4'b0111 : 4'b1000;

      if (px_valid[1]) begin
        lane_a[lane] <= '{$signed(p_word[lane][23:0]), $signed(p_word[lane][47:24]),
                          $signed(p_word[lane][47:24]), $signed(p_word[lane][23:0])};
        lane_b[lane] <= '{25'(x_pick_re[lane]), 25'(x_pick_im[lane]),
                          25'(x_pick_re[lane]), 25'(x_pick_im[lane])};
        lane_tag[lane] <= make_tag(OP_PX, px_row[1][lane], px_row[1][lane] > px_column[1][lane],
                                   px_row[1][lane] == px_column[1][lane], SLOT_BITS'(0), 1'b0);
        lane_negate[lane] <= (px_row[1][lane] > px_column[1][lane]) ? 4'b0100 : 4'b0010;
      end

      // den: x^H g of rows lane and lane + K/2; gain: the same g by y
      if (calc[6]) begin
        lane_a[lane] <= '{g_now_re[lane], g_now_im[lane], g_now_re[lane+PAIRS], g_now_im[lane+PAIRS]};
        lane_b[lane] <= '{25'(x_re[lane]), 25'(x_im[lane]), 25'(x_re[lane+PAIRS]), 25'(x_im[lane+PAIRS])};
        lane_tag[lane] <= make_tag(OP_DEN, ROW_BITS'(0), 1'b0, 1'b0, SLOT_BITS'(0), 1'b0);
        lane_negate[lane] <= 4'b0000;
      end
      if (calc[23]) begin
        lane_a[lane] <= '{g_re[lane], g_im[lane], g_re[lane+PAIRS], g_im[lane+PAIRS]};
        lane_b[lane] <= '{$signed({1'b0, reciprocal}), $signed({1'b0, reciprocal}),
                          $signed({1'b0, reciprocal}), $signed({1'b0, reciprocal})};
        lane_tag[lane] <= make_tag(OP_GAIN, ROW_BITS'(0), 1'b0, 1'b0, SLOT_BITS'(0), 1'b0);
        lane_negate[lane] <= 4'b0000;
      end
    end
  end

  // addends, given at the partial stage: w * 2^11 + 2^10, or P * 2^16 + 2^15 - 1
  logic weight_partial;
  logic weight_partial_high;
  logic update_partial;

  always_ff @(posedge clk) begin
    if (!rst_n || abandon) begin
      weight_partial <= 1'b0;
      weight_partial_high <= 1'b0;
      update_partial <= 1'b0;
    end else begin
      weight_partial <= update[0] || update[1];
      weight_partial_high <= update[1];
      update_partial <= update[2] || (update_partial && !update[TONES+3]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      logic [47:0] weight;
      weight = weight_partial_high ? weight_in_use[lane + PAIRS] : weight_in_use[lane];
      addend_re[lane] = '0;
      addend_im[lane] = '0;
      if (weight_partial) begin
        addend_re[lane] = 51'($signed({weight[23:0], 11'h400}));
        addend_im[lane] = 51'($signed({weight[47:24], 11'h400}));
      end
      if (update_partial) begin
        addend_re[lane] = 51'($signed({p_word[lane][23:0], 16'h7fff}));
        addend_im[lane] = 51'($signed({p_word[lane][47:24], 16'h7fff}));
      end
    end
  end

  for (genvar lane = 0; lane < PAIRS; lane++) begin : g_lane
    spc_chain_lane #(
      .TAG_BITS (TAG_BITS)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_valid),
      .in_tag    (lane_tag[lane]),
      .in_negate (lane_negate[lane]),
      .in_a      (lane_a[lane]),
      .in_b      (lane_b[lane]),
      .addend_re (addend_re[lane]),
      .addend_im (addend_im[lane]),
      .product   (product[lane]),
      .sum_valid (sum_valid[lane]),
      .sum_tag   (sum_tag[lane]),
      .sum_re    (sum_re[lane]),
      .sum_im    (sum_im[lane])
    );
  end

  // row accumulation and the ceiling check on the stored diagonal
  logic ceiling;

  always_ff @(posedge clk) begin
    if (px_issue && step == 5'd0) begin
      for (int row = 0; row < TONES; row++) begin
        acc_re[row] <= ACC_BITS'(1 << 16);
        acc_im[row] <= ACC_BITS'(1 << 16);
      end
    end else begin
      for (int row = 0; row < TONES; row++) begin
        for (int lane = 0; lane < PAIRS; lane++) begin
          if (sum_valid[lane] && sum_tag[lane][TAG_BITS-1 -: 3] == OP_PX
              && sum_tag[lane][TAG_BITS-4 -: ROW_BITS] == ROW_BITS'(row)) begin
            acc_re[row] <= acc_re[row] + ACC_BITS'(sum_re[lane]);
            acc_im[row] <= acc_im[row] + ACC_BITS'(sum_im[lane]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (px_issue && step == 5'd0) begin
      ceiling <= 1'b0;
    end else begin
      for (int lane = 0; lane < PAIRS; lane++) begin
        if (px_valid[1] && px_row[1][lane] == px_column[1][lane]
            && p_word[lane][23:22] == 2'b01) begin
          ceiling <= 1'b1;
        end
      end
    end
  end

  // g and k
  always_ff @(posedge clk) begin
    if (calc[6]) begin
      g_re <= g_now_re;
      g_im <= g_now_im;
    end
    if (gain_done) begin
      for (int lane = 0; lane < PAIRS; lane++) begin
        k_re[lane] <= gain_value(product[lane][0], recip_shift);
        k_im[lane] <= gain_value(product[lane][1], recip_shift);
        k_re[lane+PAIRS] <= gain_value(product[lane][2], recip_shift);
        k_im[lane+PAIRS] <= gain_value(product[lane][3], recip_shift);
      end
      for (int row = TONES; row < TONE_SLOTS; row++) begin
        k_re[row] <= '0;
        k_im[row] <= '0;
      end
    end
  end

  // denominator: D + 2^13 + (2^19 - 2^(19-m)) * 2^14, then >>> 14
  logic signed [46:0] den_part [2];
  logic signed [23:0] den;
  logic signed [46:0] den_constant;
  logic signed [23:0] forget_floor;

  assign forget_floor = 24'sd524288 - (24'sd1 <<< (5'd19 - 5'(m_update)));
  assign den_constant = 47'sd8192 + (47'(forget_floor) <<< 14);

  // the lanes' terms in two halves; at K = 8 written out
  logic signed [46:0] den_half [2];

  always_comb begin
    den_half[0] = '0;
    den_half[1] = '0;
    for (int lane = 0; lane < PAIRS; lane++) begin
      if (lane < PAIRS / 2) begin
        den_half[0] = den_half[0] + 47'(sum_re[lane]) + 47'(sum_im[lane]);
      end else begin
        den_half[1] = den_half[1] + 47'(sum_re[lane]) + 47'(sum_im[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (calc[10]) begin
      if (PAIRS == 4) begin
        den_part[0] <= 47'(sum_re[0]) + 47'(sum_im[0]) + 47'(sum_re[PAIRS/2-1]) + 47'(sum_im[PAIRS/2-1]);
        den_part[1] <= 47'(sum_re[PAIRS/2]) + 47'(sum_im[PAIRS/2]) + 47'(sum_re[PAIRS-1]) + 47'(sum_im[PAIRS-1]);
      end else begin
        den_part <= den_half;
      end
    end
    if (calc[11]) begin
      den <= sat24(51'(den_part[0]) + 51'(den_part[1]) + 51'(den_constant) >>> 14);
    end
    if (calc[12]) begin
      guard <= den < forget_floor;
    end
  end

  spc_chain_reciprocal u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (calc[12]),
    .denominator (den),
    .shift       (recip_shift),
    .reciprocal  (reciprocal)
  );

  // new weights: sat24((w * 2^11 + 2^10 + k * conj(e)) >>> 11)
  always_comb begin
    for (int tone = 0; tone < TONES; tone++) begin
      weight_write[tone] = 1'b0;
      weight_data[tone] = '0;
    end
    for (int lane = 0; lane < PAIRS; lane++) begin
      if (sum_valid[lane] && sum_tag[lane][TAG_BITS-1 -: 3] == OP_WEIGHT) begin
        weight_write[sum_tag[lane][0] ? lane + PAIRS : lane] = 1'b1;
        weight_data[sum_tag[lane][0] ? lane + PAIRS : lane] = {sat24(sum_im[lane] >>> 11),
                                                           sat24(sum_re[lane] >>> 11)};
      end
    end
  end

  // p update: t = sum >>> 16, scaled by 1 + 2^-m + 2^-2m unless at the ceiling
  localparam int T_BITS = 37;

  logic                     shift_valid [PAIRS];
  logic [SLOT_BITS-1:0]     shift_slot [PAIRS];
  logic                     shift_diagonal [PAIRS];
  logic signed [T_BITS-1:0] shift_re [3][PAIRS];
  logic signed [T_BITS-1:0] shift_im [3][PAIRS];
  logic                     scale_valid [PAIRS];
  logic [SLOT_BITS-1:0]     scale_slot [PAIRS];
  logic                     scale_diagonal [PAIRS];
  logic signed [T_BITS-1:0] scale_re [PAIRS];
  logic signed [T_BITS-1:0] scale_im [PAIRS];
  logic                     write_valid [PAIRS];
  logic [5:0]               write_address [PAIRS];
  logic [47:0]              write_word [PAIRS];

  // the shifts and the sum take a stage each
  logic [3:0] shift_once;
  logic [4:0] shift_twice;

  always_ff @(posedge clk) begin
    shift_once <= m_update;
    shift_twice <= {m_update, 1'b0};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      logic signed [T_BITS-1:0] t_re;
      logic signed [T_BITS-1:0] t_im;
      logic signed [23:0] p_re;
      logic signed [23:0] p_im;
      t_re = T_BITS'(sum_re[lane] >>> 16);
      t_im = T_BITS'(sum_im[lane] >>> 16);
      shift_valid[lane] <= rst_n && sum_valid[lane] && sum_tag[lane][TAG_BITS-1 -: 3] == OP_PUPDATE;
      shift_slot[lane] <= sum_tag[lane][SLOT_BITS:1];
      shift_diagonal[lane] <= sum_tag[lane][SLOT_BITS+1];
      shift_re[0][lane] <= t_re;
      shift_im[0][lane] <= t_im;
      shift_re[1][lane] <= t_re >>> shift_once;
      shift_im[1][lane] <= t_im >>> shift_once;
      shift_re[2][lane] <= t_re >>> shift_twice;
      shift_im[2][lane] <= t_im >>> shift_twice;
      if (ceiling) begin
        shift_re[1][lane] <= '0;
        shift_im[1][lane] <= '0;
        shift_re[2][lane] <= '0;
        shift_im[2][lane] <= '0;
      end

      scale_valid[lane] <= rst_n && shift_valid[lane];
      scale_slot[lane] <= shift_slot[lane];
      scale_diagonal[lane] <= shift_diagonal[lane];
      scale_re[lane] <= shift_re[0][lane] + shift_re[1][lane] + shift_re[2][lane];
      scale_im[lane] <= shift_im[0][lane] + shift_im[1][lane] + shift_im[2][lane];

      p_re = sat24(51'(scale_re[lane]));
      p_im = sat24(51'(scale_im[lane]));
      if (scale_diagonal[lane]) begin
        p_im = '0;
        if (p_re > 24'sd4194304) begin
          p_re = 24'sd4194304;
        end
      end
      write_valid[lane] <= rst_n && scale_valid[lane];
      write_address[lane] <= context_base + 6'(scale_slot[lane]);
      write_word[lane] <= {p_im, p_re};
    end
  end

  always_comb begin
    for (int lane = 0; lane < PAIRS; lane++) begin
      bank_write[lane] = write_valid[lane];
      bank_write_address[lane] = write_address[lane];
      bank_write_data[lane] = write_word[lane];
    end
  end

  // status and the weights that the replica engine waits for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_expected <= 1'b0;
    end else if (commit_match && commit_ok) begin
      weight_expected <= 1'b1;
      weight_switch_index <= commit_index + 16'(WEIGHT_DELAY);
    end else if (weight_write[TONES-1] || abandon || den_guard) begin
      weight_expected <= 1'b0;
    end
  end

  assign ceiling_hit = update[0] && ceiling;
  assign den_guard = state == WAIT && ok_known && guard;
  assign init_request = den_guard;
  assign abandoned = cut_now;
  assign update_done = update[UPDATE_LENGTH-1];

  // The checks wait for a first reset: until the synchronized reset has
  // been low once, it and the registers hold their random start values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // one operation per lane and cycle, one lane per row accumulator
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ($onehot0({px_valid[1], calc[6], calc[23], update_go, update[0], update_load}))
        else $error("two operations issued on the mac lanes in one cycle");
      for (int row = 0; row < TONES; row++) begin
        int hits;
        hits = 0;
        for (int lane = 0; lane < PAIRS; lane++) begin
          if (sum_valid[lane] && sum_tag[lane][TAG_BITS-1 -: 3] == OP_PX
              && sum_tag[lane][TAG_BITS-4 -: ROW_BITS] == ROW_BITS'(row)) begin
            hits++;
          end
        end
        assert (hits <= 1) else $error("two lanes reached one row accumulator");
      end
    end
  end

endmodule
