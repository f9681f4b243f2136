module spc_basis
  import spc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [BASIS_SCAN-1:0] scan_in,
  output logic [BASIS_SCAN-1:0] scan_out,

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

  output logic                  basis0_valid,
  output logic [PAIR_BITS-1:0]  basis0_pair,
  output logic [63:0]           basis0_data,
  input  logic                  basis0_advance,
  input  logic                  basis0_restart,

  output logic                  basis1_valid,
  output logic [PAIR_BITS-1:0]  basis1_pair,
  output logic [63:0]           basis1_data,
  input  logic                  basis1_advance,
  input  logic                  basis1_restart,

  output logic                  basis2_valid,
  output logic [PAIR_BITS-1:0]  basis2_pair,
  output logic [63:0]           basis2_data,
  input  logic                  basis2_advance,
  input  logic                  basis2_restart,

  output logic                  basis3_valid,
  output logic [PAIR_BITS-1:0]  basis3_pair,
  output logic [63:0]           basis3_data,
  input  logic                  basis3_advance,
  input  logic                  basis3_restart
);

  // one macro of 128 words, two at K = 10
  localparam int INDEX_BITS = CONTEXTS * CHAINS * TONES > 128 ? 8 : 7;

  logic                      reset_n;
  logic [1:0]                current_context;
  logic                      context_access;
  logic                      context_write;
  logic [INDEX_BITS-1:0]     context_index;
  logic [63:0]               context_wdata;
  logic [63:0]               table_data;
  logic                      switch_now;
  logic                      table_loaded;
  logic [2*CHAINS-1:0]       ring_load;
  logic                      wave_write;
  logic                      wave_read;
  logic [7:0]                wave_index;
  logic [31:0]               wave_wdata;
  logic [31:0]               wave_rdata;
  logic [31:0]               west_wave_rdata;
  logic [31:0]               east_wave_rdata;
  logic [1:0]                west_valid;
  logic [1:0][PAIR_BITS-1:0] west_pair;
  logic [1:0][63:0]          west_data;
  logic [1:0]                east_valid;
  logic [1:0][PAIR_BITS-1:0] east_pair;
  logic [1:0][63:0]          east_data;

  // reset port register, fanned out from here
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  spc_basis_config u_config (
    .clk             (clk),
    .reset_n         (reset_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .run             (run),
    .current_context (current_context),
    .context_access  (context_access),
    .context_write   (context_write),
    .context_index   (context_index),
    .context_wdata   (context_wdata),
    .context_rdata   (table_data),
    .wave_write      (wave_write),
    .wave_read       (wave_read),
    .wave_index      (wave_index),
    .wave_wdata      (wave_wdata),
    .wave_rdata      (wave_rdata)
  );

  spc_basis_context u_context (
    .clk             (clk),
    .reset_n         (reset_n),
    .ctx_switch      (ctx_switch),
    .ctx_id          (ctx_id),
    .ctx_done        (ctx_done),
    .current_context (current_context),
    .context_access  (context_access),
    .context_write   (context_write),
    .context_index   (context_index),
    .context_wdata   (context_wdata),
    .table_data      (table_data),
    .switch_now      (switch_now),
    .table_loaded    (table_loaded),
    .ring_load       (ring_load)
  );

  // chains 0 and 1
  spc_basis_side #(
    .READ_BACK (1)
  ) u_west (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .switch_now    (switch_now),
    .table_loaded  (table_loaded),
    .table_data    (table_data),
    .ring_load     (ring_load[3:0]),
    .wave_write    (wave_write),
    .wave_read     (wave_read),
    .wave_index    (wave_index),
    .wave_wdata    (wave_wdata),
    .wave_rdata    (west_wave_rdata),
    .basis_valid   (west_valid),
    .basis_pair    (west_pair),
    .basis_data    (west_data),
    .basis_advance ({basis1_advance, basis0_advance}),
    .basis_restart ({basis1_restart, basis0_restart})
  );

  // chains 2 and 3
  spc_basis_side #(
    .READ_BACK (0)
  ) u_east (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .switch_now    (switch_now),
    .table_loaded  (table_loaded),
    .table_data    (table_data),
    .ring_load     (ring_load[7:4]),
    .wave_write    (wave_write),
    .wave_read     (wave_read),
    .wave_index    (wave_index),
    .wave_wdata    (wave_wdata),
    .wave_rdata    (east_wave_rdata),
    .basis_valid   (east_valid),
    .basis_pair    (east_pair),
    .basis_data    (east_data),
    .basis_advance ({basis3_advance, basis2_advance}),
    .basis_restart ({basis3_restart, basis2_restart})
  );

  // only table 0 answers reads, the other sides drive zero
  assign wave_rdata = west_wave_rdata | east_wave_rdata;

  assign basis0_valid = west_valid[0];
  assign basis0_pair = west_pair[0];
  assign basis0_data = west_data[0];
  assign basis1_valid = west_valid[1];
  assign basis1_pair = west_pair[1];
  assign basis1_data = west_data[1];
  assign basis2_valid = east_valid[0];
  assign basis2_pair = east_pair[0];
  assign basis2_data = east_data[0];
  assign basis3_valid = east_valid[1];
  assign basis3_pair = east_pair[1];
  assign basis3_data = east_data[1];

endmodule
