module spc_chain
  import spc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CHAIN_SCAN-1:0] scan_in,
  output logic [CHAIN_SCAN-1:0] scan_out,

  input  logic                  in_valid,
  input  logic [15:0]           in_i,
  input  logic [15:0]           in_q,
  output logic                  out_valid,
  output logic [15:0]           out_i,
  output logic [15:0]           out_q,

  input  logic                  basis_valid,
  input  logic [PAIR_BITS-1:0]  basis_pair,
  input  logic [63:0]           basis_data,
  output logic                  basis_advance,
  output logic                  basis_restart,

  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,

  input  logic                  run,
  input  logic                  ctx_switch,
  input  logic [1:0]            ctx_id,
  output logic                  ctx_done,
  output logic                  p_ready
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // port registers
  logic        reset_n;
  logic        sample_valid;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        beat_valid;
  logic [PAIR_BITS-1:0] beat_pair;
  logic [63:0] beat_data;
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        run_enable;
  logic        switch_now;
  logic [1:0]  switch_context;
  logic        cancelled_valid;
  logic [15:0] cancelled_i;
  logic [15:0] cancelled_q;
  logic        retire;
  logic        restart;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic        switch_done;
  logic        initialized;

  spc_chain_ports u_ports (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_i               (in_i),
    .in_q               (in_q),
    .basis_valid        (basis_valid),
    .basis_pair         (basis_pair),
    .basis_data         (basis_data),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .run                (run),
    .ctx_switch         (ctx_switch),
    .ctx_id             (ctx_id),
    .out_valid          (out_valid),
    .out_i              (out_i),
    .out_q              (out_q),
    .basis_advance      (basis_advance),
    .basis_restart      (basis_restart),
    .cfg_ack            (cfg_ack),
    .cfg_err            (cfg_err),
    .cfg_rdata          (cfg_rdata),
    .ctx_done           (ctx_done),
    .p_ready            (p_ready),
    .reset_n            (reset_n),
    .core_in_valid      (sample_valid),
    .core_in_i          (sample_i),
    .core_in_q          (sample_q),
    .core_basis_valid   (beat_valid),
    .core_basis_pair    (beat_pair),
    .core_basis_data    (beat_data),
    .core_cfg_req       (request),
    .core_cfg_we        (request_write),
    .core_cfg_addr      (request_address),
    .core_cfg_wdata     (request_data),
    .core_run           (run_enable),
    .core_ctx_switch    (switch_now),
    .core_ctx_id        (switch_context),
    .core_out_valid     (cancelled_valid),
    .core_out_i         (cancelled_i),
    .core_out_q         (cancelled_q),
    .core_basis_advance (retire),
    .core_basis_restart (restart),
    .core_cfg_ack       (answer),
    .core_cfg_err       (answer_error),
    .core_cfg_rdata     (answer_data),
    .core_ctx_done      (switch_done),
    .core_p_ready       (initialized)
  );

  // controller
  logic        flush;
  logic        drop;
  logic        block;
  logic        switch_cut;
  logic        sample_loaded;
  logic        loaded;
  logic        sample_early;
  logic        sample_update;
  logic        set_done;
  logic        set_update;
  logic        cancel_en;
  logic        adapt_en;
  logic [3:0]  forget_m;
  logic [1:0]  context_id;
  logic        early_sample;
  logic        ceiling_hit;
  logic        den_guard;
  logic        update_abandoned;
  logic        update_done;
  logic        init_request;
  logic        rls_busy;
  logic        rls_committed;
  logic        identity_taken;
  logic        identity_lost;
  logic        control_busy;
  logic        control_hold;
  logic        init_pending;
  logic        init_due;
  logic [23:0] init_delta;
  logic        control_owns;
  logic        control_read;
  logic [5:0]  control_read_address;
  logic        control_write;
  logic [5:0]  control_write_address;
  logic [47:0] control_write_data [PAIRS];
  logic [47:0] bank_read_data [PAIRS];
  logic [47:0] weight_in_use [TONE_SLOTS];
  logic [47:0] weight_next [TONE_SLOTS];
  logic        next_pending;
  logic [TONES-1:0] restore_write;
  logic [47:0] restore_data [TONES];
  logic        restore_clear;

  spc_chain_control u_control (
    .clk                (clk),
    .rst_n              (reset_n),
    .cfg_req            (request),
    .cfg_we             (request_write),
    .cfg_addr           (request_address),
    .cfg_wdata          (request_data),
    .cfg_ack            (answer),
    .cfg_err            (answer_error),
    .cfg_rdata          (answer_data),
    .ctx_switch         (switch_now),
    .ctx_id             (switch_context),
    .ctx_done           (switch_done),
    .basis_restart      (restart),
    .p_ready            (initialized),
    .flush              (flush),
    .drop               (drop),
    .block              (block),
    .switch_cut         (switch_cut),
    .run                (run_enable),
    .sample_valid       (sample_valid),
    .sample_loaded      (sample_loaded),
    .loaded             (loaded),
    .sample_early       (sample_early),
    .sample_update      (sample_update),
    .set_done           (set_done),
    .set_update         (set_update),
    .cancel_en          (cancel_en),
    .adapt_en           (adapt_en),
    .forget_m           (forget_m),
    .context_id         (context_id),
    .early_sample       (early_sample),
    .ceiling_hit        (ceiling_hit),
    .den_guard          (den_guard),
    .update_abandoned   (update_abandoned),
    .update_done        (update_done),
    .init_request       (init_request),
    .rls_busy           (rls_busy),
    .rls_committed      (rls_committed),
    .identity_taken     (identity_taken),
    .identity_lost      (identity_lost),
    .control_busy       (control_busy),
    .control_hold       (control_hold),
    .init_pending       (init_pending),
    .init_due           (init_due),
    .init_delta         (init_delta),
    .bank_owned         (control_owns),
    .bank_read          (control_read),
    .bank_read_address  (control_read_address),
    .bank_write         (control_write),
    .bank_write_address (control_write_address),
    .bank_write_data    (control_write_data),
    .bank_read_data     (bank_read_data),
    .weight_in_use      (weight_in_use),
    .weight_next        (weight_next),
    .next_pending       (next_pending),
    .restore_write      (restore_write),
    .restore_data       (restore_data),
    .restore_clear      (restore_clear)
  );

  // basis buffer
  logic        accept_valid;
  logic        accept_arm;
  logic [15:0] accept_index;
  logic        set_ready;
  logic [1:0]  set_slot;
  logic [1:0]  read_slot;
  logic [PAIR_BITS-1:0] read_pair;
  logic [63:0] read_data;
  logic [15:0] samples_arrived;
  logic [15:0] samples_passed;

  spc_chain_buffer u_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .drop            (drop),
    .flush           (flush),
    .beat_valid      (beat_valid),
    .beat_pair       (beat_pair),
    .beat_data       (beat_data),
    .set_update      (set_update),
    .samples_arrived (samples_arrived),
    .set_done        (set_done),
    .accept_valid    (accept_valid),
    .accept_arm      (accept_arm),
    .accept_index    (accept_index),
    .set_ready       (set_ready),
    .set_slot        (set_slot),
    .set_retire      (retire),
    .read_slot       (read_slot),
    .read_pair       (read_pair),
    .read_data       (read_data)
  );

  // replica engine
  logic [TONES-1:0] next_write;
  logic [47:0] next_data [TONES];
  logic        next_expected;
  logic [15:0] next_index;
  logic        replica_pop;
  logic        replica_valid;
  logic [15:0] replica_index;
  logic signed [21:0] replica_re;
  logic signed [21:0] replica_im;

  spc_chain_replica u_replica (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .block           (block),
    .flush           (flush),
    .samples_arrived (samples_arrived),
    .set_ready       (set_ready),
    .set_slot        (set_slot),
    .set_retire      (retire),
    .read_slot       (read_slot),
    .read_pair       (read_pair),
    .read_data       (read_data),
    .next_write      (next_write),
    .next_data       (next_data),
    .next_expected   (next_expected),
    .next_index      (next_index),
    .restore_write   (restore_write),
    .restore_data    (restore_data),
    .restore_clear   (restore_clear),
    .weight_in_use   (weight_in_use),
    .weight_next     (weight_next),
    .next_pending    (next_pending),
    .replica_pop     (replica_pop),
    .samples_passed  (samples_passed),
    .replica_valid   (replica_valid),
    .replica_index   (replica_index),
    .replica_re      (replica_re),
    .replica_im      (replica_im)
  );

  // canceller
  logic        commit_valid;
  logic        commit_ok;
  logic [15:0] commit_index;

  spc_chain_canceller u_canceller (
    .clk             (clk),
    .rst_n           (reset_n),
    .switch_now      (switch_now),
    .flush           (flush),
    .cancel_en       (cancel_en),
    .adapt_en        (adapt_en),
    .in_valid        (sample_valid),
    .in_i            (sample_i),
    .in_q            (sample_q),
    .sample_loaded   (sample_loaded),
    .sample_early    (sample_early),
    .sample_update   (sample_update),
    .replica_valid   (replica_valid),
    .replica_index   (replica_index),
    .replica_re      (replica_re),
    .replica_im      (replica_im),
    .replica_pop     (replica_pop),
    .samples_arrived (samples_arrived),
    .samples_passed  (samples_passed),
    .early_sample    (early_sample),
    .out_valid       (cancelled_valid),
    .out_i           (cancelled_i),
    .out_q           (cancelled_q),
    .commit_valid    (commit_valid),
    .commit_ok       (commit_ok),
    .commit_index    (commit_index)
  );

  // rls engine and its p banks
  logic [PAIRS-1:0] engine_read;
  logic [5:0]  engine_read_address [PAIRS];
  logic [PAIRS-1:0] engine_write;
  logic [5:0]  engine_write_address [PAIRS];
  logic [47:0] engine_write_data [PAIRS];

  spc_chain_rls u_rls (
    .clk                 (clk),
    .rst_n               (reset_n),
    .forget_m            (forget_m),
    .context_id          (context_id),
    .beat_valid          (accept_valid),
    .beat_pair           (beat_pair),
    .beat_data           (beat_data),
    .beat_arm            (accept_arm),
    .beat_index          (accept_index),
    .commit_valid        (commit_valid),
    .commit_ok           (commit_ok),
    .commit_index        (commit_index),
    .commit_error_re     (cancelled_i),
    .commit_error_im     (cancelled_q),
    .switch_cut          (switch_cut),
    .loaded              (loaded),
    .control_busy        (control_busy),
    .control_hold        (control_hold),
    .init_pending        (init_pending),
    .init_due            (init_due),
    .init_delta          (init_delta),
    .bank_read           (engine_read),
    .bank_read_address   (engine_read_address),
    .bank_write          (engine_write),
    .bank_write_address  (engine_write_address),
    .bank_write_data     (engine_write_data),
    .bank_read_data      (bank_read_data),
    .weight_in_use       (weight_in_use),
    .weight_write        (next_write),
    .weight_data         (next_data),
    .weight_expected     (next_expected),
    .weight_switch_index (next_index),
    .busy                (rls_busy),
    .committed           (rls_committed),
    .identity_taken      (identity_taken),
    .identity_lost       (identity_lost),
    .ceiling_hit         (ceiling_hit),
    .den_guard           (den_guard),
    .abandoned           (update_abandoned),
    .update_done         (update_done),
    .init_request        (init_request)
  );

  spc_chain_pbanks u_pbanks (
    .clk                   (clk),
    .engine_read           (engine_read),
    .engine_read_address   (engine_read_address),
    .engine_write          (engine_write),
    .engine_write_address  (engine_write_address),
    .engine_write_data     (engine_write_data),
    .control_owns          (control_owns),
    .control_read          (control_read),
    .control_read_address  (control_read_address),
    .control_write         (control_write),
    .control_write_address (control_write_address),
    .control_write_data    (control_write_data),
    .read_data             (bank_read_data)
  );

endmodule
