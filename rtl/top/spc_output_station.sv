module spc_output_station (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        chain_valid,
  input  logic [15:0] chain_i,
  input  logic [15:0] chain_q,
  output logic        middle_valid,
  output logic [15:0] middle_i,
  output logic [15:0] middle_q,
  output logic        pin_valid,
  output logic [15:0] pin_i,
  output logic [15:0] pin_q
);

  // three separate stages: chain port stage, middle stage, pin register
  logic        port_valid;
  logic [15:0] port_i;
  logic [15:0] port_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      middle_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      port_valid <= chain_valid;
      middle_valid <= port_valid;
      pin_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= chain_i;
    port_q <= chain_q;
    middle_i <= port_i;
    middle_q <= port_q;
    pin_i <= middle_i;
    pin_q <= middle_q;
  end

endmodule
