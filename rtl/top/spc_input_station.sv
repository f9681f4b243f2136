module spc_input_station (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        pin_valid,
  input  logic [15:0] pin_i,
  input  logic [15:0] pin_q,
  output logic        chain_valid,
  output logic [15:0] chain_i,
  output logic [15:0] chain_q
);

  // three separate stages: pin register, middle stage, chain port stage
  logic        pin_valid_q;
  logic [15:0] pin_i_q;
  logic [15:0] pin_q_q;
  logic        middle_valid;
  logic [15:0] middle_i;
  logic [15:0] middle_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid_q <= 1'b0;
      middle_valid <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      pin_valid_q <= pin_valid;
      middle_valid <= pin_valid_q;
      chain_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_i_q <= pin_i;
    pin_q_q <= pin_q;
    middle_i <= pin_i_q;
    middle_q <= pin_q_q;
    chain_i <= middle_i;
    chain_q <= middle_q;
  end

endmodule
