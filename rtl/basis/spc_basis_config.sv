module spc_basis_config
  import spc_pkg::*;
#(
  // one macro of 128 words, two at K = 10
  localparam int INDEX_BITS = CONTEXTS * CHAINS * TONES > 128 ? 8 : 7
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,
  input  logic                  run,

  input  logic [1:0]            current_context,
  output logic                  context_access,
  output logic                  context_write,
  output logic [INDEX_BITS-1:0] context_index,
  output logic [63:0]           context_wdata,
  input  logic [63:0]           context_rdata,

  output logic                  wave_write,
  output logic                  wave_read,
  output logic [7:0]            wave_index,
  output logic [31:0]           wave_wdata,
  input  logic [31:0]           wave_rdata
);

  // the window holds 128 words, and 160 at K = 10
  localparam int WINDOW_WORDS = CONTEXTS * CHAINS * TONES > 128 ? CONTEXTS * CHAINS * TONES : 128;

  // At K = 10 the units are busy in every cycle of a burst, so a table read
  // is refused while run is 1 instead of taking a cycle from them.
  localparam bit SPARE_BEAT = PAIRS < 5;

  logic        request_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] wdata_q;
  logic        run_q;
  logic        request;
  logic        context_hit;
  logic        wave_hit;
  logic        upper_half;
  logic        context_locked;
  logic        refused;
  logic        stage;
  logic        context_read;
  logic        wave_write_start;
  logic        wave_read_start;
  logic        answer_now;
  logic [31:0] staged_frequency;
  logic [2:0]  context_read_stage;
  logic [3:1]  wave_read_stage;
  logic        read_upper_half;
  logic        wave_write_q;
  logic        wave_read_q;
  logic [7:0]  wave_index_q;
  logic [31:0] wave_wdata_q;
  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;

  // port registers
  always_ff @(posedge clk) begin
    request_q <= cfg_req;
    write_q <= cfg_we;
    address_q <= cfg_addr[11:2];
    wdata_q <= cfg_wdata;
    run_q <= run;
  end

  // decode
  assign request = request_q & reset_n;
  assign context_hit = address_q[11:3] < 9'(WINDOW_WORDS);
  assign wave_hit = address_q[11:10] == 2'b10;
  assign upper_half = address_q[2];
  assign context_locked = run_q & (3'(context_index / (CHAINS * TONES)) == {1'b0, current_context});

  assign refused = request & ((context_hit & write_q & context_locked)
                              | (wave_hit & (write_q | !SPARE_BEAT) & run_q)
                              | !(context_hit | wave_hit));
  assign stage = request & context_hit & write_q & !upper_half & !context_locked;
  assign context_read = request & context_hit & !write_q;
  assign wave_write_start = request & wave_hit & write_q & !run_q;
  assign wave_read_start = request & wave_hit & !write_q & (SPARE_BEAT | !run_q);

  // writes and refusals are answered at once, reads when the data is back
  assign answer_now = request & write_q | refused;

  // context table: this access wins over the reload in the same cycle
  assign context_access = context_read
                          | (request & context_hit & write_q & upper_half & !context_locked);
  assign context_write = write_q;
  assign context_index = address_q[INDEX_BITS+2:3];
  assign context_wdata = {wdata_q, staged_frequency};

  // frequency half of the next start phase write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_frequency <= '0;
    end else if (stage) begin
      staged_frequency <= wdata_q;
    end
  end

  // quarter-wave tables: a one-cycle slot in the generators
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wave_write_q <= 1'b0;
      wave_read_q <= 1'b0;
    end else begin
      wave_write_q <= wave_write_start;
      wave_read_q <= wave_read_start;
    end
  end

  // held until the next table access, so the tables see a stable word
  always_ff @(posedge clk) begin
    if (wave_write_start | wave_read_start) begin
      wave_index_q <= address_q[9:2];
      wave_wdata_q <= wdata_q;
    end
  end

  assign wave_write = wave_write_q;
  assign wave_read = wave_read_q;
  assign wave_index = wave_index_q;
  assign wave_wdata = wave_wdata_q;

  // read latency: context table 3 cycles, quarter-wave table 4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_read_stage <= '0;
      wave_read_stage <= '0;
    end else begin
      context_read_stage <= {context_read_stage[1:0], context_read};
      wave_read_stage <= {wave_read_stage[2:1], wave_read_q};
    end
  end

  always_ff @(posedge clk) begin
    if (context_read) begin
      read_upper_half <= upper_half;
    end
  end

  // answer registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_q <= 1'b0;
      err_q <= 1'b0;
    end else begin
      ack_q <= answer_now | context_read_stage[2] | wave_read_stage[3];
      err_q <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (context_read_stage[2]) begin
      rdata_q <= read_upper_half ? context_rdata[63:32] : context_rdata[31:0];
    end else if (wave_read_stage[3]) begin
      rdata_q <= wave_rdata;
    end else begin
      rdata_q <= '0;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_err = err_q;
  assign cfg_rdata = rdata_q;

endmodule
