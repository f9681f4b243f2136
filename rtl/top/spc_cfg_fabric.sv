module spc_cfg_fabric
  import spc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        request_valid,
  input  logic                        request_write,
  input  logic [15:0]                 request_addr,
  input  logic [31:0]                 request_wdata,
  output logic                        answer_valid,
  output logic                        answer_error,
  output logic [31:0]                 answer_rdata,

  // partitions 0 to CHAINS-1 are the chains, CHAINS is the basis generator
  output logic [CHAINS:0]             part_req,
  output logic [CHAINS:0]             part_we,
  output logic [CHAINS:0][11:0]       part_addr,
  output logic [CHAINS:0][31:0]       part_wdata,
  input  logic [CHAINS:0]             part_ack,
  input  logic [CHAINS:0]             part_err,
  input  logic [CHAINS:0][31:0]       part_rdata,
  input  logic [CHAINS-1:0]           p_ready,
  output logic [CHAINS:0]             part_run,

  output logic                        run,
  output logic                        status_clear,
  input  logic                        strobe_replaced,
  input  logic [1:0]                  context_id,
  input  logic                        switch_busy,
  input  logic                        switch_pending,
  output logic [CHAINS-1:0]           power_read,
  input  logic [CHAINS-1:0][31:0]     power_value
);

  logic [CHAINS:0]       ack_q;
  logic [CHAINS:0]       err_q;
  logic [CHAINS:0][31:0] rdata_q;
  logic [CHAINS-1:0]     p_ready_q;

  logic                  op_valid;
  logic                  op_reject;
  logic [CHAINS:0]       op_part;
  logic                  op_ctrl;
  logic                  op_status;
  logic                  op_context;
  logic                  op_cmd;
  logic [CHAINS-1:0]     op_power;

  logic                  issue_part;
  logic [CHAINS:0]       issue_mask;
  logic                  waiting;
  logic [CHAINS:0]       wait_mask;
  logic                  wait_error;
  logic [CHAINS:0]       ack_hit;
  logic [CHAINS:0]       wait_left;
  logic [31:0]           ack_rdata;
  logic                  power_wait;
  logic [31:0]           power_rdata;
  logic [31:0]           top_rdata;

  // partition answers and status, registered at the boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_q <= '0;
      p_ready_q <= '0;
    end else begin
      ack_q <= part_ack;
      p_ready_q <= p_ready;
    end
  end

  always_ff @(posedge clk) begin
    err_q <= part_err;
    rdata_q <= part_rdata;
  end

  // decode
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
      op_reject <= 1'b0;
      op_part <= '0;
      op_ctrl <= 1'b0;
      op_status <= 1'b0;
      op_context <= 1'b0;
      op_cmd <= 1'b0;
      op_power <= '0;
    end else begin
      op_valid <= request_valid;
      if (request_valid) begin
        op_reject <= ~&p_ready_q;
        for (int h = 0; h < CHAINS; h++) begin
          op_part[h] <= (request_addr[15:12] == 4'h1) & (request_addr[11:10] == 2'(h));
          op_power[h] <= (request_addr[15:12] == 4'h0) & (request_addr[11:2] == 10'(8 + h));
        end
        op_part[CHAINS] <= request_addr[15:12] == 4'h2;
        op_ctrl <= (request_addr[15:12] == 4'h0) & (request_addr[11:2] == 10'h001);
        op_status <= (request_addr[15:12] == 4'h0) & (request_addr[11:2] == 10'h002);
        op_context <= (request_addr[15:12] == 4'h0) & (request_addr[11:2] == 10'h003);
        op_cmd <= (request_addr[15:12] == 4'h0) & (request_addr[11:2] == 10'h005) & request_write;
      end
    end
  end

  // issue, a command write going to every chain whose bit is set
  assign issue_part = op_valid & ~op_reject & (op_cmd | |op_part);
  assign issue_mask = op_cmd ? {1'b0, request_wdata[CHAINS-1:0]} : op_part;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_req <= '0;
    end else begin
      part_req <= issue_part ? issue_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h <= CHAINS; h++) begin
      part_we[h] <= op_cmd | request_write;
      if (op_cmd) begin
        part_addr[h] <= 12'h010;
        part_wdata[h] <= 32'h1;
      end else if (h == CHAINS) begin
        part_addr[h] <= request_addr[11:0];
        part_wdata[h] <= request_wdata;
      end else begin
        part_addr[h] <= {2'b00, request_addr[9:0]};
        part_wdata[h] <= request_wdata;
      end
    end
  end

  // collect acknowledges
  assign ack_hit = ack_q & wait_mask;
  assign wait_left = wait_mask & ~ack_q;

  always_comb begin
    ack_rdata = 32'h0;
    for (int h = 0; h <= CHAINS; h++) begin
      ack_rdata = ack_rdata | (ack_hit[h] ? rdata_q[h] : 32'h0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      wait_mask <= '0;
      wait_error <= 1'b0;
    end else if (issue_part) begin
      waiting <= 1'b1;
      wait_mask <= issue_mask;
      wait_error <= 1'b0;
    end else if (waiting) begin
      waiting <= |wait_left;
      wait_mask <= wait_left;
      wait_error <= wait_error | |(ack_hit & err_q);
    end
  end

  // top registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      status_clear <= 1'b0;
      power_read <= '0;
      power_wait <= 1'b0;
    end else begin
      status_clear <= op_valid & ~op_reject & op_status & request_write & request_wdata[0];
      power_read <= (op_valid & ~op_reject & ~request_write) ? op_power : '0;
      power_wait <= |power_read;
      if (op_valid & ~op_reject & op_ctrl & request_write) begin
        run <= request_wdata[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_run <= '0;
    end else begin
      part_run <= {(CHAINS + 1){run}};
    end
  end

  always_comb begin
    power_rdata = 32'h0;
    for (int h = 0; h < CHAINS; h++) begin
      power_rdata = power_rdata | (op_power[h] ? power_value[h] : 32'h0);
    end
  end

  assign top_rdata = ({32{op_ctrl}} & {31'h0, run})
                   | ({32{op_status}} & {31'h0, strobe_replaced})
                   | ({32{op_context}} & {26'h0, switch_pending, switch_busy, 2'b00, context_id});

  // answer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
      answer_error <= 1'b0;
      answer_rdata <= 32'h0;
    end else begin
      answer_valid <= 1'b0;
      if (op_valid & op_reject) begin
        answer_valid <= 1'b1;
        answer_error <= 1'b1;
        answer_rdata <= 32'h0;
      end else if (op_valid & ~issue_part & ~(|op_power & ~request_write)) begin
        answer_valid <= 1'b1;
        answer_error <= 1'b0;
        answer_rdata <= request_write ? 32'h0 : top_rdata;
      end else if (power_wait) begin
        answer_valid <= 1'b1;
        answer_error <= 1'b0;
        answer_rdata <= power_rdata;
      end else if (waiting & ~|wait_left) begin
        answer_valid <= 1'b1;
        answer_error <= wait_error | |(ack_hit & err_q);
        answer_rdata <= ack_rdata;
      end
    end
  end

endmodule
