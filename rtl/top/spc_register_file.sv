module spc_register_file
  import spc_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        reset_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        answer_valid,
  output logic [1:0]  answer_resp,
  output logic [31:0] answer_rdata,

  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_answer_valid,
  input  logic        core_answer_error,
  input  logic [31:0] core_answer_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h5350_C000 + 32'(TONES);
  localparam int WEIGHT_BYTES = 8 * TONES;

  logic [31:0] scratch;
  logic        decode_valid;
  logic        request_strobe_full;
  logic        waiting;
  logic        top_window;
  logic        chain_window;
  logic        basis_window;
  logic [9:0]  chain_offset;
  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_context;
  logic        is_scratch;
  logic        is_cmd;
  logic        is_power;
  logic        chain_mapped;
  logic        read_only;
  logic        mapped;
  logic        core_target;
  logic        strobe_error;
  logic        local_error;
  logic [31:0] local_rdata;

  // the access is registered first and decoded from the request registers
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 16'h0;
      request_wdata <= 32'h0;
      request_strobe_full <= 1'b0;
    end else begin
      decode_valid <= access_valid;
      if (access_valid) begin
        request_write <= access_write;
        request_addr <= access_addr;
        request_wdata <= access_wdata;
        request_strobe_full <= access_wstrb == 4'hF;
      end
    end
  end

  // address decode
  assign top_window = request_addr[15:12] == 4'h0;
  assign chain_window = request_addr[15:12] == 4'h1;
  // the context table reaches into 0x2400 at K = 10
  assign basis_window = (request_addr[15:12] == 4'h2)
                      & (~request_addr[10] | (TONES > 8 && request_addr[11:8] == 4'h4));
  assign chain_offset = request_addr[9:0];

  assign is_id = top_window & (request_addr[11:2] == 10'h000);
  assign is_ctrl = top_window & (request_addr[11:2] == 10'h001);
  assign is_status = top_window & (request_addr[11:2] == 10'h002);
  assign is_context = top_window & (request_addr[11:2] == 10'h003);
  assign is_scratch = top_window & (request_addr[11:2] == 10'h004);
  assign is_cmd = top_window & (request_addr[11:2] == 10'h005);
  assign is_power = top_window & (request_addr[11:4] == 8'h02);

  assign chain_mapped = (chain_offset[9:2] <= 8'h04)
                      | ((chain_offset[9:8] == 2'b01) & ({2'b00, chain_offset[7:0]} < 10'(WEIGHT_BYTES)));

  assign read_only = is_id | is_context | is_power;
  assign mapped = is_id | is_ctrl | is_status | is_context | is_scratch | is_cmd | is_power
                | (chain_window & chain_mapped) | basis_window;

  // a read of the write-only command register is answered here with zero
  assign core_target = is_ctrl | is_status | is_context | (is_cmd & request_write) | is_power
                     | chain_window | basis_window;

  assign strobe_error = request_write & ~request_strobe_full;
  assign local_error = strobe_error | (request_write & read_only);
  assign local_rdata = is_id ? ID_VALUE : (is_scratch ? scratch : 32'h0);

  // local registers and answers
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      scratch <= 32'h0;
      waiting <= 1'b0;
      request_valid <= 1'b0;
      answer_valid <= 1'b0;
      answer_resp <= OKAY;
      answer_rdata <= 32'h0;
    end else begin
      request_valid <= 1'b0;
      answer_valid <= 1'b0;

      if (decode_valid) begin
        if (!mapped) begin
          answer_valid <= 1'b1;
          answer_resp <= DECERR;
          answer_rdata <= 32'h0;
        end else if (local_error) begin
          answer_valid <= 1'b1;
          answer_resp <= SLVERR;
          answer_rdata <= 32'h0;
        end else if (core_target) begin
          request_valid <= 1'b1;
          waiting <= 1'b1;
        end else begin
          if (request_write & is_scratch) begin
            scratch <= request_wdata;
          end
          answer_valid <= 1'b1;
          answer_resp <= OKAY;
          answer_rdata <= request_write ? 32'h0 : local_rdata;
        end
      end

      if (waiting & core_answer_valid) begin
        waiting <= 1'b0;
        answer_valid <= 1'b1;
        answer_resp <= core_answer_error ? SLVERR : OKAY;
        answer_rdata <= core_answer_error ? 32'h0 : core_answer_rdata;
      end
    end
  end

endmodule
