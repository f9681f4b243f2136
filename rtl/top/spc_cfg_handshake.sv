module spc_cfg_handshake (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        answer_valid,
  output logic        answer_error,
  output logic [31:0] answer_rdata,

  input  logic        clk,
  input  logic        core_reset_n,
  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [15:0] core_request_addr,
  output logic [31:0] core_request_wdata,
  input  logic        core_answer_valid,
  input  logic        core_answer_error,
  input  logic [31:0] core_answer_rdata
);

  // While either domain is in reset, both sides hold their toggles at zero and
  // act on nothing. The core side passes core_reset_n on but clears its own
  // toggles from core_reset_q, a cycle later, because a cfg_clk edge two core
  // cycles into the reset still acts on the old answer toggle.

  logic        core_active;
  logic        request_toggle;
  logic        answer_seen;
  logic        outstanding;
  logic        answer_arrived;

  logic        core_reset_q;
  logic        cfg_active;
  logic        request_taken;
  logic        answer_toggle;
  logic        busy;
  logic        request_arrived;
  logic        answer_error_hold;
  logic [31:0] answer_rdata_hold;

  // configuration side
  always_ff @(posedge cfg_clk) begin
    core_active <= core_reset_n;
  end

  assign answer_arrived = outstanding & (answer_toggle != answer_seen);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
      outstanding <= 1'b0;
      answer_valid <= 1'b0;
      answer_error <= 1'b0;
      answer_rdata <= 32'h0;
    end else if (!core_active) begin
      // core domain in reset, fail the access
      request_toggle <= 1'b0;
      answer_seen <= 1'b0;
      outstanding <= 1'b0;
      answer_valid <= outstanding | request_valid;
      answer_error <= 1'b1;
      answer_rdata <= 32'h0;
    end else begin
      answer_valid <= answer_arrived;

      if (request_valid) begin
        request_toggle <= ~request_toggle;
        outstanding <= 1'b1;
      end

      if (answer_arrived) begin
        answer_seen <= answer_toggle;
        outstanding <= 1'b0;
        answer_error <= answer_error_hold;
        answer_rdata <= answer_rdata_hold;
      end
    end
  end

  // core side
  always_ff @(posedge clk) begin
    core_reset_q <= core_reset_n;
    cfg_active <= cfg_reset_n;
  end

  assign request_arrived = ~busy & (request_toggle != request_taken);

  always_ff @(posedge clk) begin
    if (!core_reset_q) begin
      request_taken <= 1'b0;
      answer_toggle <= 1'b0;
      busy <= 1'b0;
      core_request_valid <= 1'b0;
    end else if (!cfg_active) begin
      // configuration domain in reset, an access in flight finishes
      request_taken <= 1'b0;
      answer_toggle <= 1'b0;
      busy <= busy & ~core_answer_valid;
      core_request_valid <= 1'b0;
    end else begin
      core_request_valid <= request_arrived;

      if (request_arrived) begin
        request_taken <= request_toggle;
        busy <= 1'b1;
      end

      // the answer to a request taken before a configuration reset copies the
      // cleared request_taken, so the toggle does not change and it is dropped
      if (busy & core_answer_valid) begin
        busy <= 1'b0;
        answer_toggle <= request_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_q) begin
      core_request_write <= 1'b0;
      core_request_addr <= 16'h0;
      core_request_wdata <= 32'h0;
    end else if (cfg_active & request_arrived) begin
      core_request_write <= request_write;
      core_request_addr <= request_addr;
      core_request_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_q) begin
      answer_error_hold <= 1'b0;
      answer_rdata_hold <= 32'h0;
    end else if (cfg_active & busy & core_answer_valid) begin
      answer_error_hold <= core_answer_error;
      answer_rdata_hold <= core_answer_rdata;
    end
  end

endmodule
