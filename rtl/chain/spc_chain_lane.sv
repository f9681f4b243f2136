module spc_chain_lane #(
  parameter int TAG_BITS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // operands, captured by the first multiplier stage
  input  logic                      in_valid,
  input  logic [TAG_BITS-1:0]       in_tag,
  input  logic [3:0]                in_negate,
  input  logic signed [23:0]        in_a [4],
  input  logic signed [24:0]        in_b [4],

  // addend of the combine stage, given while the partial products are held
  input  logic signed [50:0]        addend_re,
  input  logic signed [50:0]        addend_im,

  // second stage: products
  output logic signed [48:0]        product [4],

  // third stage: combined real and imaginary parts
  output logic                      sum_valid,
  output logic [TAG_BITS-1:0]       sum_tag,
  output logic signed [50:0]        sum_re,
  output logic signed [50:0]        sum_im
);

  for (genvar index = 0; index < 4; index++) begin : g_multiplier
    spc_chain_multiplier #(
      .A_BITS   (24),
      .B_BITS   (25),
      .ADD_BITS (1)
    ) u_multiplier (
      .clk     (clk),
      .a       (in_a[index]),
      .b       (in_b[index]),
      .addend  (1'b0),
      .product (product[index])
    );
  end

  logic                  partial_valid;
  logic                  product_valid;
  logic [TAG_BITS-1:0]   product_tag;
  logic signed [50:0]    product_addend_re;
  logic signed [50:0]    product_addend_im;
  logic [TAG_BITS-1:0]   partial_tag;
  logic [3:0]            partial_negate;
  logic [3:0]            product_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      product_valid <= partial_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_tag <= in_tag;
    partial_negate <= in_negate;
    product_tag <= partial_tag;
    product_negate <= partial_negate;
    product_addend_re <= addend_re;
    product_addend_im <= addend_im;
    sum_tag <= product_tag;
  end

  // negation as inversion plus a carry in, so each sum is one carry-save tree
  logic signed [50:0] term [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      term[index] = 51'(product[index]) ^ {51{product_negate[index]}};
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= product_addend_re + term[0] + term[1] + 51'(product_negate[0]) + 51'(product_negate[1]);
    sum_im <= product_addend_im + term[2] + term[3] + 51'(product_negate[2]) + 51'(product_negate[3]);
  end

endmodule
