module spc_basis_context
  import spc_pkg::*;
#(
  // one macro of 128 words, two at K = 10
  localparam int INDEX_BITS = CONTEXTS * CHAINS * TONES > 128 ? 8 : 7
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  ctx_switch,
  input  logic [1:0]            ctx_id,
  output logic                  ctx_done,
  output logic [1:0]            current_context,

  input  logic                  context_access,
  input  logic                  context_write,
  input  logic [INDEX_BITS-1:0] context_index,
  input  logic [63:0]           context_wdata,
  output logic [63:0]           table_data,

  output logic                  switch_now,
  output logic                  table_loaded,
  output logic [2*CHAINS-1:0]   ring_load
);

  // one word per chain and tone, address c*4K + h*K + k
  localparam int WORDS = CHAINS * TONES;
  localparam int WORD_BITS = $clog2(WORDS);

  // words 128 to 159 of K = 10 sit in a second macro
  localparam bit UPPER_MACRO = INDEX_BITS > 7;

  logic                  switch_q;
  logic [1:0]            switch_context_q;
  logic [1:0]            context_q;
  logic                  reload_active;
  logic [WORD_BITS-1:0]  reload_word;
  logic                  reload_read;
  logic                  ram_enable_q;
  logic                  ram_write_q;
  logic [INDEX_BITS-1:0] ram_index_q;
  logic [63:0]           ram_wdata_q;
  logic [63:0]           ram_rdata;
  logic [63:0]           upper_rdata;
  logic                  read_upper_q;
  logic [63:0]           table_data_q;
  logic                  read_valid_q;
  logic                  read_last_q;
  logic [2:0]            read_ring_q;
  logic                  data_valid_q;
  logic                  data_last_q;
  logic [2:0]            data_ring_q;
  logic [2*CHAINS-1:0]   ring_load_q;
  logic                  load_last_q;
  logic                  loaded_q;
  logic                  done_q;

  // port registers
  always_ff @(posedge clk) begin
    switch_q <= ctx_switch;
    switch_context_q <= ctx_id;
  end

  assign switch_now = switch_q & reset_n;

  // reload of all accumulators from the new context
  assign reload_read = reload_active & !context_access;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_q <= '0;
      reload_active <= 1'b0;
      reload_word <= '0;
    end else if (switch_now) begin
      context_q <= switch_context_q;
      reload_active <= 1'b1;
      reload_word <= '0;
    end else if (reload_read) begin
      reload_word <= reload_word + 1'b1;
      if (reload_word == WORD_BITS'(WORDS - 1)) begin
        reload_active <= 1'b0;
      end
    end
  end

  // table port, registered before the macro
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
    end else begin
      ram_enable_q <= context_access | reload_read;
      ram_write_q <= context_access & context_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_index_q <= context_access ? context_index
                                  : INDEX_BITS'(context_q * WORDS) + INDEX_BITS'(reload_word);
    ram_wdata_q <= context_wdata;
  end

  spc_ctx_ram u_table (
    .clk    (clk),
    .enable (UPPER_MACRO ? ram_enable_q & !ram_index_q[INDEX_BITS-1] : ram_enable_q),
    .write  (ram_write_q),
    .addr   (ram_index_q[6:0]),
    .wdata  (ram_wdata_q),
    .rdata  (ram_rdata)
  );

  // Below K = 10 this macro is never enabled and nothing reads it, so
  // synthesis removes it.
  spc_ctx_ram u_upper_table (
    .clk    (clk),
    .enable (UPPER_MACRO & ram_enable_q & ram_index_q[INDEX_BITS-1]),
    .write  (ram_write_q),
    .addr   (ram_index_q[6:0]),
    .wdata  (ram_wdata_q),
    .rdata  (upper_rdata)
  );

  always_ff @(posedge clk) begin
    if (ram_enable_q) begin
      read_upper_q <= ram_index_q[INDEX_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    table_data_q <= (UPPER_MACRO & read_upper_q) ? upper_rdata : ram_rdata;
  end

  assign table_data = table_data_q;

  // reload words in flight; a new switch drops those of the old one
  always_ff @(posedge clk) begin
    if (!reset_n || switch_now) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      ring_load_q <= '0;
      load_last_q <= 1'b0;
    end else begin
      read_valid_q <= reload_read;
      data_valid_q <= read_valid_q;
      ring_load_q <= data_valid_q ? (2*CHAINS)'(1) << data_ring_q : '0;
      load_last_q <= data_valid_q & data_last_q;
    end
  end

  // ring of chain h, tone k: 2h + k[0]
  always_ff @(posedge clk) begin
    read_ring_q <= {2'(reload_word / TONES), reload_word[0]};
    read_last_q <= reload_word == WORD_BITS'(WORDS - 1);
    data_ring_q <= read_ring_q;
    data_last_q <= read_last_q;
  end

  assign ring_load = ring_load_q;

  // done when the last word is in its ring
  always_ff @(posedge clk) begin
    if (!reset_n || switch_now) begin
      loaded_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (load_last_q) begin
        loaded_q <= 1'b1;
      end
      done_q <= load_last_q;
    end
  end

  assign table_loaded = loaded_q;
  assign ctx_done = done_q;
  assign current_context = context_q;

endmodule
