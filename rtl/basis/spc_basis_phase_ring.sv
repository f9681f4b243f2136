module spc_basis_phase_ring
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        advance,
  input  logic        skip,
  input  logic        load,
  input  logic [63:0] load_data,

  output logic [19:0] phase
);

  // one entry a tone of this unit; the head is the tone of the next beat
  localparam int DEPTH = PAIRS;

  logic        ring_clk;
  logic [31:0] accumulator [DEPTH];
  logic [31:0] step [DEPTH];
  logic [31:0] stride;

  spc_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | load),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  assign stride = skip ? {step[0][30:0], 1'b0} : step[0];

  // a load enters {start phase, frequency} at the tail, an advance moves the
  // head to the tail one frequency step on, or two when a set is skipped
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      accumulator[i] <= accumulator[i + 1];
      step[i] <= step[i + 1];
    end

    if (load) begin
      accumulator[DEPTH - 1] <= load_data[63:32];
      step[DEPTH - 1] <= load_data[31:0];
    end else begin
      accumulator[DEPTH - 1] <= accumulator[0] + stride;
      step[DEPTH - 1] <= step[0];
    end
  end

  // quadrant, table index and fraction
  assign phase = accumulator[0][31:12];

endmodule
