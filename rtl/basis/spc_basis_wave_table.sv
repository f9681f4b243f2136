module spc_basis_wave_table (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        issue,
  input  logic [7:0]  phase_index,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  index,
  input  logic [31:0] wdata,

  output logic [31:0] word
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] rdata;
  logic [31:0] word_q;

  // macro inputs from registers; the generator never issues in an access cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= issue | access;
      write_q <= access & write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= access ? index : phase_index;
  end

  // wdata is held by the configuration interface until its next access
  spc_qw_ram u_table (
    .clk   (clk),
    .enable(enable_q),
    .write (write_q),
    .addr  (address_q),
    .wdata (wdata),
    .rdata (rdata)
  );

  // registered before any logic
  always_ff @(posedge clk) begin
    word_q <= rdata;
  end

  assign word = word_q;

endmodule
