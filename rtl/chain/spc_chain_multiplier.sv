module spc_chain_multiplier #(
  parameter int A_BITS = 24,
  parameter int B_BITS = 25,
  parameter int ADD_BITS = 1
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  input  logic signed [ADD_BITS-1:0]       addend,
  output logic signed [A_BITS+B_BITS-1:0]  product
);

  // b is cut into bytes, the top slice signed, so each stage holds one
  // a x 8 partial product and the sum of the partials is the next stage
  localparam int SLICES = (B_BITS + 7) / 8;
  localparam int TOP_BITS = B_BITS - 8 * (SLICES - 1);
  localparam int PART_BITS = A_BITS + 9;
  localparam int PRODUCT_BITS = A_BITS + B_BITS;

  logic signed [PART_BITS-1:0]    partial [SLICES];
  logic signed [ADD_BITS-1:0]     addend_stage;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES - 1; slice++) begin
      partial[slice] <= a * $signed({1'b0, b[8*slice +: 8]});
    end
    partial[SLICES-1] <= a * $signed(b[B_BITS-1 -: TOP_BITS]);
    addend_stage <= addend;
  end

  logic signed [PRODUCT_BITS-1:0] sum;

  always_comb begin
    sum = PRODUCT_BITS'(addend_stage);
    for (int slice = 0; slice < SLICES; slice++) begin
      sum = sum + (PRODUCT_BITS'(partial[slice]) <<< (8 * slice));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
