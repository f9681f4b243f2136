module spc_top
  import spc_pkg::*;
(
  input  logic                      clk,
  input  logic                      cfg_clk,
  input  logic                      rst_n,
  input  logic                      cfg_rst_n,

  input  logic                      scan_en,
  input  logic [SCAN_WIDTH_TOP-1:0] scan_in,
  output logic [SCAN_WIDTH_TOP-1:0] scan_out,

  input  logic                      dfe0_valid,
  input  logic [15:0]               dfe0_i,
  input  logic [15:0]               dfe0_q,
  input  logic                      dfe1_valid,
  input  logic [15:0]               dfe1_i,
  input  logic [15:0]               dfe1_q,
  input  logic                      dfe2_valid,
  input  logic [15:0]               dfe2_i,
  input  logic [15:0]               dfe2_q,
  input  logic                      dfe3_valid,
  input  logic [15:0]               dfe3_i,
  input  logic [15:0]               dfe3_q,

  output logic                      out0_valid,
  output logic [15:0]               out0_i,
  output logic [15:0]               out0_q,
  output logic                      out1_valid,
  output logic [15:0]               out1_i,
  output logic [15:0]               out1_q,
  output logic                      out2_valid,
  output logic [15:0]               out2_i,
  output logic [15:0]               out2_q,
  output logic                      out3_valid,
  output logic [15:0]               out3_i,
  output logic [15:0]               out3_q,

  input  logic                      tdd_strobe,
  input  logic [1:0]                tdd_context,

  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [15:0]               s_axi_awaddr,
  input  logic [2:0]                s_axi_awprot,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [15:0]               s_axi_araddr,
  input  logic [2:0]                s_axi_arprot,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp
);

  // resets
  logic [CHAINS-1:0] chain_reset_n;
  logic              basis_reset_n;
  logic              core_reset_n;
  logic [CHAINS-1:0] input_station_reset_n;
  logic [CHAINS-1:0] output_station_reset_n;
  logic              axi_reset_n;
  logic              register_file_reset_n;
  logic              handshake_reset_n;

  spc_reset_distribution u_reset (
    .clk                    (clk),
    .cfg_clk                (cfg_clk),
    .rst_n                  (rst_n),
    .cfg_rst_n              (cfg_rst_n),
    .chain_reset_n          (chain_reset_n),
    .basis_reset_n          (basis_reset_n),
    .core_reset_n           (core_reset_n),
    .input_station_reset_n  (input_station_reset_n),
    .output_station_reset_n (output_station_reset_n),
    .axi_reset_n            (axi_reset_n),
    .register_file_reset_n  (register_file_reset_n),
    .handshake_reset_n      (handshake_reset_n)
  );

  // axi4-lite slave and register file
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_answer_valid;
  logic [1:0]  access_answer_resp;
  logic [31:0] access_answer_rdata;

  logic        cfg_request_valid;
  logic        cfg_request_write;
  logic [15:0] cfg_request_addr;
  logic [31:0] cfg_request_wdata;
  logic        cfg_answer_valid;
  logic        cfg_answer_error;
  logic [31:0] cfg_answer_rdata;

  spc_axi_slave u_axi (
    .cfg_clk       (cfg_clk),
    .reset_n       (axi_reset_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_wstrb  (access_wstrb),
    .answer_valid  (access_answer_valid),
    .answer_resp   (access_answer_resp),
    .answer_rdata  (access_answer_rdata)
  );

  spc_register_file u_register_file (
    .cfg_clk           (cfg_clk),
    .reset_n           (register_file_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_wstrb      (access_wstrb),
    .answer_valid      (access_answer_valid),
    .answer_resp       (access_answer_resp),
    .answer_rdata      (access_answer_rdata),
    .request_valid     (cfg_request_valid),
    .request_write     (cfg_request_write),
    .request_addr      (cfg_request_addr),
    .request_wdata     (cfg_request_wdata),
    .core_answer_valid (cfg_answer_valid),
    .core_answer_error (cfg_answer_error),
    .core_answer_rdata (cfg_answer_rdata)
  );

  // crossing to the core clock
  logic        core_request_valid;
  logic        core_request_write;
  logic [15:0] core_request_addr;
  logic [31:0] core_request_wdata;
  logic        core_answer_valid;
  logic        core_answer_error;
  logic [31:0] core_answer_rdata;

  spc_cfg_handshake u_handshake (
    .cfg_clk            (cfg_clk),
    .cfg_reset_n        (handshake_reset_n),
    .request_valid      (cfg_request_valid),
    .request_write      (cfg_request_write),
    .request_addr       (cfg_request_addr),
    .request_wdata      (cfg_request_wdata),
    .answer_valid       (cfg_answer_valid),
    .answer_error       (cfg_answer_error),
    .answer_rdata       (cfg_answer_rdata),
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_request_valid (core_request_valid),
    .core_request_write (core_request_write),
    .core_request_addr  (core_request_addr),
    .core_request_wdata (core_request_wdata),
    .core_answer_valid  (core_answer_valid),
    .core_answer_error  (core_answer_error),
    .core_answer_rdata  (core_answer_rdata)
  );

  // configuration fabric
  logic [CHAINS:0]           part_req;
  logic [CHAINS:0]           part_we;
  logic [CHAINS:0][11:0]     part_addr;
  logic [CHAINS:0][31:0]     part_wdata;
  logic [CHAINS:0]           part_ack;
  logic [CHAINS:0]           part_err;
  logic [CHAINS:0][31:0]     part_rdata;
  logic [CHAINS-1:0]         p_ready;
  logic [CHAINS:0]           part_run;
  logic                      run;
  logic                      status_clear;
  logic                      strobe_replaced;
  logic [1:0]                context_id;
  logic                      switch_busy;
  logic                      switch_pending;
  logic [CHAINS-1:0]         power_read;
  logic [CHAINS-1:0][31:0]   power_value;

  spc_cfg_fabric u_fabric (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .request_valid   (core_request_valid),
    .request_write   (core_request_write),
    .request_addr    (core_request_addr),
    .request_wdata   (core_request_wdata),
    .answer_valid    (core_answer_valid),
    .answer_error    (core_answer_error),
    .answer_rdata    (core_answer_rdata),
    .part_req        (part_req),
    .part_we         (part_we),
    .part_addr       (part_addr),
    .part_wdata      (part_wdata),
    .part_ack        (part_ack),
    .part_err        (part_err),
    .part_rdata      (part_rdata),
    .p_ready         (p_ready),
    .part_run        (part_run),
    .run             (run),
    .status_clear    (status_clear),
    .strobe_replaced (strobe_replaced),
    .context_id      (context_id),
    .switch_busy     (switch_busy),
    .switch_pending  (switch_pending),
    .power_read      (power_read),
    .power_value     (power_value)
  );

  // tdd context sequencer
  logic [CHAINS:0]      ctx_switch;
  logic [CHAINS:0][1:0] ctx_id;
  logic [CHAINS:0]      ctx_done;

  spc_tdd_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .tdd_strobe      (tdd_strobe),
    .tdd_context     (tdd_context),
    .run             (run),
    .status_clear    (status_clear),
    .strobe_replaced (strobe_replaced),
    .context_id      (context_id),
    .switch_busy     (switch_busy),
    .switch_pending  (switch_pending),
    .ctx_switch      (ctx_switch),
    .ctx_id          (ctx_id),
    .ctx_done        (ctx_done)
  );

  // sample pins
  logic [CHAINS-1:0]       dfe_valid;
  logic [CHAINS-1:0][15:0] dfe_i;
  logic [CHAINS-1:0][15:0] dfe_q;
  logic [CHAINS-1:0]       out_valid;
  logic [CHAINS-1:0][15:0] out_i;
  logic [CHAINS-1:0][15:0] out_q;

  assign dfe_valid = {dfe3_valid, dfe2_valid, dfe1_valid, dfe0_valid};
  assign dfe_i = {dfe3_i, dfe2_i, dfe1_i, dfe0_i};
  assign dfe_q = {dfe3_q, dfe2_q, dfe1_q, dfe0_q};

  assign {out3_valid, out2_valid, out1_valid, out0_valid} = out_valid;
  assign {out3_i, out2_i, out1_i, out0_i} = out_i;
  assign {out3_q, out2_q, out1_q, out0_q} = out_q;

  // basis buses between the chains and the basis generator
  logic [CHAINS-1:0]       basis_valid;
  logic [CHAINS-1:0][PAIR_BITS-1:0] basis_pair;
  logic [CHAINS-1:0][63:0] basis_data;
  logic [CHAINS-1:0]       basis_advance;
  logic [CHAINS-1:0]       basis_restart;

  // chain sample ports
  logic [CHAINS-1:0]       chain_in_valid;
  logic [CHAINS-1:0][15:0] chain_in_i;
  logic [CHAINS-1:0][15:0] chain_in_q;
  logic [CHAINS-1:0]       chain_out_valid;
  logic [CHAINS-1:0][15:0] chain_out_i;
  logic [CHAINS-1:0][15:0] chain_out_q;

  // stations and meters
  for (genvar h = 0; h < CHAINS; h++) begin : g_chain
    logic        middle_valid;
    logic [15:0] middle_i;
    logic [15:0] middle_q;

    spc_input_station u_input_station (
      .clk         (clk),
      .reset_n     (input_station_reset_n[h]),
      .pin_valid   (dfe_valid[h]),
      .pin_i       (dfe_i[h]),
      .pin_q       (dfe_q[h]),
      .chain_valid (chain_in_valid[h]),
      .chain_i     (chain_in_i[h]),
      .chain_q     (chain_in_q[h])
    );

    spc_output_station u_output_station (
      .clk          (clk),
      .reset_n      (output_station_reset_n[h]),
      .chain_valid  (chain_out_valid[h]),
      .chain_i      (chain_out_i[h]),
      .chain_q      (chain_out_q[h]),
      .middle_valid (middle_valid),
      .middle_i     (middle_i),
      .middle_q     (middle_q),
      .pin_valid    (out_valid[h]),
      .pin_i        (out_i[h]),
      .pin_q        (out_q[h])
    );

    spc_power_meter u_power_meter (
      .clk          (clk),
      .reset_n      (output_station_reset_n[h]),
      .sample_valid (middle_valid),
      .sample_i     (middle_i),
      .sample_q     (middle_q),
      .read         (power_read[h]),
      .value        (power_value[h])
    );
  end

  spc_chain u_chain0 (
    .clk           (clk),
    .rst_n         (chain_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN +: CHAIN_SCAN]),
    .scan_out      (scan_out[TOP_SCAN +: CHAIN_SCAN]),
    .in_valid      (chain_in_valid[0]),
    .in_i          (chain_in_i[0]),
    .in_q          (chain_in_q[0]),
    .out_valid     (chain_out_valid[0]),
    .out_i         (chain_out_i[0]),
    .out_q         (chain_out_q[0]),
    .basis_valid   (basis_valid[0]),
    .basis_pair    (basis_pair[0]),
    .basis_data    (basis_data[0]),
    .basis_advance (basis_advance[0]),
    .basis_restart (basis_restart[0]),
    .cfg_req       (part_req[0]),
    .cfg_we        (part_we[0]),
    .cfg_addr      (part_addr[0]),
    .cfg_wdata     (part_wdata[0]),
    .cfg_ack       (part_ack[0]),
    .cfg_err       (part_err[0]),
    .cfg_rdata     (part_rdata[0]),
    .run           (part_run[0]),
    .ctx_switch    (ctx_switch[0]),
    .ctx_id        (ctx_id[0]),
    .ctx_done      (ctx_done[0]),
    .p_ready       (p_ready[0])
  );

  spc_chain u_chain1 (
    .clk           (clk),
    .rst_n         (chain_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + 1 * CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + 1 * CHAIN_SCAN +: CHAIN_SCAN]),
    .in_valid      (chain_in_valid[1]),
    .in_i          (chain_in_i[1]),
    .in_q          (chain_in_q[1]),
    .out_valid     (chain_out_valid[1]),
    .out_i         (chain_out_i[1]),
    .out_q         (chain_out_q[1]),
    .basis_valid   (basis_valid[1]),
    .basis_pair    (basis_pair[1]),
    .basis_data    (basis_data[1]),
    .basis_advance (basis_advance[1]),
    .basis_restart (basis_restart[1]),
    .cfg_req       (part_req[1]),
    .cfg_we        (part_we[1]),
    .cfg_addr      (part_addr[1]),
    .cfg_wdata     (part_wdata[1]),
    .cfg_ack       (part_ack[1]),
    .cfg_err       (part_err[1]),
    .cfg_rdata     (part_rdata[1]),
    .run           (part_run[1]),
    .ctx_switch    (ctx_switch[1]),
    .ctx_id        (ctx_id[1]),
    .ctx_done      (ctx_done[1]),
    .p_ready       (p_ready[1])
  );

  spc_chain u_chain2 (
    .clk           (clk),
    .rst_n         (chain_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + 2 * CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + 2 * CHAIN_SCAN +: CHAIN_SCAN]),
    .in_valid      (chain_in_valid[2]),
    .in_i          (chain_in_i[2]),
    .in_q          (chain_in_q[2]),
    .out_valid     (chain_out_valid[2]),
    .out_i         (chain_out_i[2]),
    .out_q         (chain_out_q[2]),
    .basis_valid   (basis_valid[2]),
    .basis_pair    (basis_pair[2]),
    .basis_data    (basis_data[2]),
    .basis_advance (basis_advance[2]),
    .basis_restart (basis_restart[2]),
    .cfg_req       (part_req[2]),
    .cfg_we        (part_we[2]),
    .cfg_addr      (part_addr[2]),
    .cfg_wdata     (part_wdata[2]),
    .cfg_ack       (part_ack[2]),
    .cfg_err       (part_err[2]),
    .cfg_rdata     (part_rdata[2]),
    .run           (part_run[2]),
    .ctx_switch    (ctx_switch[2]),
    .ctx_id        (ctx_id[2]),
    .ctx_done      (ctx_done[2]),
    .p_ready       (p_ready[2])
  );

  spc_chain u_chain3 (
    .clk           (clk),
    .rst_n         (chain_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN + 3 * CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out      (scan_out[TOP_SCAN + 3 * CHAIN_SCAN +: CHAIN_SCAN]),
    .in_valid      (chain_in_valid[3]),
    .in_i          (chain_in_i[3]),
    .in_q          (chain_in_q[3]),
    .out_valid     (chain_out_valid[3]),
    .out_i         (chain_out_i[3]),
    .out_q         (chain_out_q[3]),
    .basis_valid   (basis_valid[3]),
    .basis_pair    (basis_pair[3]),
    .basis_data    (basis_data[3]),
    .basis_advance (basis_advance[3]),
    .basis_restart (basis_restart[3]),
    .cfg_req       (part_req[3]),
    .cfg_we        (part_we[3]),
    .cfg_addr      (part_addr[3]),
    .cfg_wdata     (part_wdata[3]),
    .cfg_ack       (part_ack[3]),
    .cfg_err       (part_err[3]),
    .cfg_rdata     (part_rdata[3]),
    .run           (part_run[3]),
    .ctx_switch    (ctx_switch[3]),
    .ctx_id        (ctx_id[3]),
    .ctx_done      (ctx_done[3]),
    .p_ready       (p_ready[3])
  );

  spc_basis u_basis (
    .clk            (clk),
    .rst_n          (basis_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN + CHAINS * CHAIN_SCAN +: BASIS_SCAN]),
    .scan_out       (scan_out[TOP_SCAN + CHAINS * CHAIN_SCAN +: BASIS_SCAN]),
    .cfg_req        (part_req[CHAINS]),
    .cfg_we         (part_we[CHAINS]),
    .cfg_addr       (part_addr[CHAINS]),
    .cfg_wdata      (part_wdata[CHAINS]),
    .cfg_ack        (part_ack[CHAINS]),
    .cfg_err        (part_err[CHAINS]),
    .cfg_rdata      (part_rdata[CHAINS]),
    .run            (part_run[CHAINS]),
    .ctx_switch     (ctx_switch[CHAINS]),
    .ctx_id         (ctx_id[CHAINS]),
    .ctx_done       (ctx_done[CHAINS]),
    .basis0_valid   (basis_valid[0]),
    .basis0_pair    (basis_pair[0]),
    .basis0_data    (basis_data[0]),
    .basis0_advance (basis_advance[0]),
    .basis0_restart (basis_restart[0]),
    .basis1_valid   (basis_valid[1]),
    .basis1_pair    (basis_pair[1]),
    .basis1_data    (basis_data[1]),
    .basis1_advance (basis_advance[1]),
    .basis1_restart (basis_restart[1]),
    .basis2_valid   (basis_valid[2]),
    .basis2_pair    (basis_pair[2]),
    .basis2_data    (basis_data[2]),
    .basis2_advance (basis_advance[2]),
    .basis2_restart (basis_restart[2]),
    .basis3_valid   (basis_valid[3]),
    .basis3_pair    (basis_pair[3]),
    .basis3_data    (basis_data[3]),
    .basis3_advance (basis_advance[3]),
    .basis3_restart (basis_restart[3])
  );

  // the top's own scan chains are stitched in the layout
  logic unused_scan;
  assign unused_scan = ^scan_in[TOP_SCAN-1:0];
  assign scan_out[TOP_SCAN-1:0] = '0;

endmodule
