module spc_chain_control
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // configuration bus
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  input  logic        ctx_switch,
  input  logic [1:0]  ctx_id,
  output logic        ctx_done,
  output logic        basis_restart,
  output logic        p_ready,

  // switch steps for the other units
  output logic        flush,
  output logic        drop,
  output logic        block,
  output logic        switch_cut,

  // schedules of samples and sets
  input  logic        run,
  input  logic        sample_valid,
  output logic        sample_loaded,
  output logic        loaded,
  output logic        sample_early,
  output logic        sample_update,
  input  logic        set_done,
  output logic        set_update,

  output logic        cancel_en,
  output logic        adapt_en,
  output logic [3:0]  forget_m,
  output logic [1:0]  context_id,

  // status events
  input  logic        early_sample,
  input  logic        ceiling_hit,
  input  logic        den_guard,
  input  logic        update_abandoned,
  input  logic        update_done,
  input  logic        init_request,

  input  logic        rls_busy,
  input  logic        rls_committed,
  input  logic        identity_taken,
  input  logic        identity_lost,
  output logic        control_busy,
  output logic        control_hold,
  output logic        init_pending,
  output logic        init_due,
  output logic [23:0] init_delta,

  // p banks
  output logic        bank_owned,
  output logic        bank_read,
  output logic [5:0]  bank_read_address,
  output logic        bank_write,
  output logic [5:0]  bank_write_address,
  output logic [47:0] bank_write_data [PAIRS],
  input  logic [47:0] bank_read_data [PAIRS],

  // weights
  input  logic [47:0] weight_in_use [TONE_SLOTS],
  input  logic [47:0] weight_next [TONE_SLOTS],
  input  logic        next_pending,
  output logic [TONES-1:0] restore_write,
  output logic [47:0] restore_data [TONES],
  output logic        restore_clear
);

  typedef enum logic [2:0] {
    INIT_ALL,
    IDLE,
    INIT_CONTEXT,
    SAVE,
    RESTORE,
    DONE
  } state_t;

  state_t      state;
  logic [5:0]  address;
  logic [SLOT_BITS-1:0] slot;
  logic [23:0] p_init;
  logic        init_next;
  logic        switching;
  logic        cut_seen;
  logic [1:0]  new_context;
  logic [3:0]  restart_count;
  logic        switch_delay;

  // switch steps: samples in flight finish first, then the rls engine is cut
  logic switch_now;

  assign switch_now = ctx_switch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_delay <= 1'b0;
      flush <= 1'b0;
      switch_cut <= 1'b0;
    end else begin
      switch_delay <= switch_now;
      flush <= switch_now;
      switch_cut <= switch_delay;
    end
  end

  // beats are dropped for 8 cycles, the longest that one launched before the
  // generator saw the switch can take to arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      restart_count <= '0;
      basis_restart <= 1'b0;
    end else begin
      basis_restart <= 1'b0;
      if (switch_now) begin
        drop <= 1'b1;
        restart_count <= 4'd1;
      end else if (drop) begin
        restart_count <= restart_count + 4'd1;
        if (restart_count == 4'd8) begin
          drop <= 1'b0;
          basis_restart <= 1'b1;
        end
      end
    end
  end

  assign block = switching || switch_now;

  // lead rule: a sample fewer than LEAD cycles after the switch is not cancelled
  logic [7:0] lead_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_count <= 8'(LEAD);
    end else if (switch_now) begin
      lead_count <= 8'd1;
    end else if (lead_count < 8'(LEAD)) begin
      lead_count <= lead_count + 8'd1;
    end
  end

  assign sample_early = switch_now || lead_count < 8'(LEAD);

  // a switch taken while run is 1 loads its context, and the context is
  // dropped when run falls, so that only the next switch loads one again
  assign sample_loaded = run && (switch_now || loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= sample_loaded;
    end
  end

  // update schedule: samples 15, 30, 46, 61, 77 and so on after a switch
  logic [3:0] sample_count;
  logic       sample_long;
  logic [3:0] set_count;
  logic       set_long;

  assign sample_update = !switch_now && sample_count == 4'd0;
  assign set_update = set_count == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count <= 4'd15;
      sample_long <= 1'b0;
    end else if (switch_now) begin
      sample_count <= sample_valid ? 4'd14 : 4'd15;
      sample_long <= 1'b0;
    end else if (sample_valid) begin
      if (sample_count == 4'd0) begin
        sample_count <= sample_long ? 4'd15 : 4'd14;
        sample_long <= !sample_long;
      end else begin
        sample_count <= sample_count - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      set_count <= 4'd15;
      set_long <= 1'b0;
    end else if (set_done) begin
      if (set_count == 4'd0) begin
        set_count <= set_long ? 4'd15 : 4'd14;
        set_long <= !set_long;
      end else begin
        set_count <= set_count - 4'd1;
      end
    end
  end

  // configuration registers
  logic [3:0]  status;
  logic [15:0] updates;
  logic        request_write;
  logic        m_legal;
  logic        command;
  logic        switch_end;
  logic        rls_free;

  assign request_write = cfg_req && cfg_we;
  assign m_legal = cfg_wdata[11:8] >= 4'd2 && cfg_wdata[11:8] <= 4'd12;
  assign command = request_write && cfg_addr == 12'h010 && cfg_wdata[0];
  assign switch_end = state == DONE && !drop;
  assign rls_free = !rls_busy && !rls_committed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_en <= 1'b1;
      adapt_en <= 1'b1;
      forget_m <= 4'd6;
      p_init <= 24'h100000;
      status <= '0;
      updates <= '0;
      init_pending <= 1'b0;
    end else begin
      if (request_write && cfg_addr == 12'h000 && m_legal) begin
        cancel_en <= cfg_wdata[0];
        adapt_en <= cfg_wdata[1];
        forget_m <= cfg_wdata[11:8];
      end
      if (request_write && cfg_addr == 12'h004) begin
        p_init <= cfg_wdata[23:0];
      end

      status <= (status & ~((request_write && cfg_addr == 12'h008) ? cfg_wdata[3:0] : 4'd0))
              | {update_abandoned, den_guard, ceiling_hit, early_sample};

      if (update_done) begin
        updates <= updates + 16'd1;
      end

      // A command during a switch waits for the new context. An update that
      // starts while an initialization is due does it, unless abandoned.
      if (init_request || identity_lost || (command && (!block || switch_end)) || (switch_end && init_next)) begin
        init_pending <= 1'b1;
      end else if ((state == IDLE && rls_free) || identity_taken) begin
        init_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_next <= 1'b0;
    end else if (switch_end) begin
      init_next <= 1'b0;
    end else if (command && block) begin
      init_next <= 1'b1;
    end
  end

  // answer in the cycle after the request
  logic [31:0] read_value;
  logic        read_error;
  logic        weight_address;
  logic [ROW_BITS-1:0] weight_tone;
  logic [47:0] weight_word;
  logic [23:0] imaginary_word;

  assign weight_address = cfg_addr[11:8] == 4'h1 && (TONES == 8 ? cfg_addr[7:6] == 2'b00 : cfg_addr[7:3] < 5'(TONES))
                          && cfg_addr[1:0] == 2'b00;
  assign weight_tone = cfg_addr[ROW_BITS+2:3];
  assign weight_word = weight_in_use[weight_tone];

  // capture the imaginary part along with the real part, so that the two
  // reads of one weight come from the same update
  logic        weight_read;
  logic        last_read_real;
  logic [ROW_BITS-1:0] last_read_tone;
  logic [23:0] captured_imaginary;

  assign weight_read = cfg_req && !cfg_we && weight_address;
  assign imaginary_word = (last_read_real && last_read_tone == weight_tone) ? captured_imaginary : weight_word[47:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_real <= 1'b0;
      last_read_tone <= '0;
      captured_imaginary <= '0;
    end else if (weight_read) begin
      last_read_real <= !cfg_addr[2];
      if (!cfg_addr[2]) begin
        last_read_tone <= weight_tone;
        captured_imaginary <= weight_word[47:24];
      end
    end
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (weight_address) begin
      read_value = cfg_addr[2] ? 32'($signed(imaginary_word)) : 32'($signed(weight_word[23:0]));
      read_error = cfg_we;
    end else begin
      case (cfg_addr)
        12'h000: begin
          read_value = {20'd0, forget_m, 6'd0, adapt_en, cancel_en};
          read_error = cfg_we && !m_legal;
        end
        12'h004: read_value = {8'd0, p_init};
        12'h008: read_value = {28'd0, status};
        12'h00c: begin
          read_value = {16'd0, updates};
          read_error = cfg_we;
        end
        12'h010: read_value = '0;
        default: read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    cfg_err <= read_error;
    cfg_rdata <= cfg_we ? 32'd0 : read_value;
  end

  // initialization values: delta on the diagonal slots of each bank
  logic [SLOT_BITS-1:0] unused_step_slot [PAIRS];
  logic [ROW_BITS-1:0]  unused_step_row [PAIRS];
  logic [ROW_BITS-1:0]  unused_step_column [PAIRS];
  logic [PAIR_BITS-1:0] unused_step_pair;
  logic [ROW_BITS-1:0]  entry_row [PAIRS];
  logic [ROW_BITS-1:0]  entry_column [PAIRS];

  spc_chain_schedule u_schedule (
    .step         (STEP_BITS'(0)),
    .slot         (slot),
    .step_slot    (unused_step_slot),
    .step_row     (unused_step_row),
    .step_column  (unused_step_column),
    .step_pair    (unused_step_pair),
    .entry_row    (entry_row),
    .entry_column (entry_column)
  );

  // sequences on the p banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= INIT_ALL;
      address <= '0;
      slot <= '0;
      switching <= 1'b0;
      cut_seen <= 1'b0;
      context_id <= '0;
      p_ready <= 1'b0;
      ctx_done <= 1'b0;
    end else begin
      ctx_done <= 1'b0;
      if (switch_now) begin
        switching <= 1'b1;
        cut_seen <= 1'b0;
        new_context <= ctx_id;
      end
      if (switch_cut) begin
        cut_seen <= 1'b1;
      end

      case (state)
        INIT_ALL: begin
          slot <= (slot == SLOT_BITS'(BANK_SLOTS - 1)) ? SLOT_BITS'(0) : slot + SLOT_BITS'(1);
          address <= address + 6'd1;
          if (address == 6'(BANK_WORDS - 1)) begin
            state <= IDLE;
            p_ready <= 1'b1;
          end
        end
        IDLE: begin
          address <= '0;
          slot <= '0;
          if (init_pending && rls_free) begin
            state <= INIT_CONTEXT;
            address <= 6'(context_id) * 6'(BANK_SLOTS);
          end else if (switching && cut_seen && rls_free) begin
            state <= SAVE;
          end
        end
        INIT_CONTEXT: begin
          slot <= slot + SLOT_BITS'(1);
          address <= address + 6'd1;
          if (slot == SLOT_BITS'(BANK_SLOTS - 1)) begin
            state <= IDLE;
          end
        end
        SAVE: begin
          address <= address + 6'd1;
          if (address == 6'd1) begin
            state <= RESTORE;
            address <= '0;
          end
        end
        RESTORE: begin
          address <= address + 6'd1;
          if (address == 6'd3) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!drop) begin
            state <= IDLE;
            switching <= 1'b0;
            context_id <= new_context;
            ctx_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The delta follows P_INIT but holds while an initialization runs. An
  // update that starts meanwhile takes the same delta and reads no P, so it
  // need not wait for the initialization.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_delta <= 24'h100000;
    end else if (state != INIT_CONTEXT) begin
      init_delta <= p_init;
    end
  end

  assign control_busy = state == INIT_ALL || state == SAVE || state == RESTORE;
  assign control_hold = block;
  assign init_due = init_pending || state == INIT_CONTEXT;

  // bank port: init writes, weight save and restore
  logic [47:0] saved [TONES];
  logic        diagonal [PAIRS];

  always_comb begin
    for (int tone = 0; tone < TONES; tone++) begin
      saved[tone] = next_pending ? weight_next[tone] : weight_in_use[tone];
    end
  end

  always_comb begin
    bank_owned = state != IDLE && state != DONE;
    bank_read = state == RESTORE && address <= 6'd1;
    bank_read_address = 6'(WEIGHT_WORDS) + {3'd0, new_context, address[0]};
    bank_write = state == INIT_ALL || state == INIT_CONTEXT || state == SAVE;
    bank_write_address = state == SAVE ? 6'(WEIGHT_WORDS) + {3'd0, context_id, address[0]} : address;
    for (int bank = 0; bank < PAIRS; bank++) begin
      diagonal[bank] = entry_row[bank] == entry_column[bank] && address < 6'(WEIGHT_WORDS);
      if (state == SAVE) begin
        bank_write_data[bank] = address[0] ? saved[bank + PAIRS] : saved[bank];
      end else begin
        bank_write_data[bank] = diagonal[bank] ? {24'd0, init_delta} : 48'd0;
      end
    end
  end

  // restored weights come two cycles after their read
  always_comb begin
    for (int tone = 0; tone < TONES; tone++) begin
      restore_write[tone] = 1'b0;
      restore_data[tone] = bank_read_data[tone % PAIRS];
    end
    if (state == RESTORE && address == 6'd2) begin
      for (int bank = 0; bank < PAIRS; bank++) begin
        restore_write[bank] = 1'b1;
      end
    end
    if (state == RESTORE && address == 6'd3) begin
      for (int bank = 0; bank < PAIRS; bank++) begin
        restore_write[bank + PAIRS] = 1'b1;
      end
    end
  end

  assign restore_clear = state == RESTORE && address == 6'd3;

endmodule
