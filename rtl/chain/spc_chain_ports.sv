module spc_chain_ports
  import spc_pkg::*;
(
  input  logic        clk,

  // pins
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        basis_valid,
  input  logic [PAIR_BITS-1:0] basis_pair,
  input  logic [63:0] basis_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        run,
  input  logic        ctx_switch,
  input  logic [1:0]  ctx_id,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        basis_advance,
  output logic        basis_restart,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        ctx_done,
  output logic        p_ready,

  // core side
  output logic        reset_n,
  output logic        core_in_valid,
  output logic [15:0] core_in_i,
  output logic [15:0] core_in_q,
  output logic        core_basis_valid,
  output logic [PAIR_BITS-1:0] core_basis_pair,
  output logic [63:0] core_basis_data,
  output logic        core_cfg_req,
  output logic        core_cfg_we,
  output logic [11:0] core_cfg_addr,
  output logic [31:0] core_cfg_wdata,
  output logic        core_run,
  output logic        core_ctx_switch,
  output logic [1:0]  core_ctx_id,
  input  logic        core_out_valid,
  input  logic [15:0] core_out_i,
  input  logic [15:0] core_out_q,
  input  logic        core_basis_advance,
  input  logic        core_basis_restart,
  input  logic        core_cfg_ack,
  input  logic        core_cfg_err,
  input  logic [31:0] core_cfg_rdata,
  input  logic        core_ctx_done,
  input  logic        core_p_ready
);

  // the reset pin is already synchronous; it is registered once more here
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_in_valid <= 1'b0;
      core_basis_valid <= 1'b0;
      core_cfg_req <= 1'b0;
      core_run <= 1'b0;
      core_ctx_switch <= 1'b0;
    end else begin
      core_in_valid <= in_valid;
      core_basis_valid <= basis_valid;
      core_cfg_req <= cfg_req;
      core_run <= run;
      core_ctx_switch <= ctx_switch;
    end
  end

  always_ff @(posedge clk) begin
    core_in_i <= in_i;
    core_in_q <= in_q;
    core_basis_pair <= basis_pair;
    core_basis_data <= basis_data;
    core_cfg_we <= cfg_we;
    core_cfg_addr <= cfg_addr;
    core_cfg_wdata <= cfg_wdata;
    core_ctx_id <= ctx_id;
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      basis_advance <= 1'b0;
      basis_restart <= 1'b0;
      cfg_ack <= 1'b0;
      ctx_done <= 1'b0;
      p_ready <= 1'b0;
    end else begin
      out_valid <= core_out_valid;
      basis_advance <= core_basis_advance;
      basis_restart <= core_basis_restart;
      cfg_ack <= core_cfg_ack;
      ctx_done <= core_ctx_done;
      p_ready <= core_p_ready;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= core_out_i;
    out_q <= core_out_q;
    cfg_err <= core_cfg_err;
    cfg_rdata <= core_cfg_rdata;
  end

endmodule
