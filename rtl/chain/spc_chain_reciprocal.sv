module spc_chain_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] denominator,
  output logic [2:0]  shift,
  output logic [23:0] reciprocal
);

  // y0 = 11842741 - ((N * 7895161) >> 24) is taken as
  // (N * -7895161 + 11842742 * 2^24 - 1) >> 24, and y * (2^23 - t) as
  // y * ~t + (y << 23) + y, so every step is one multiply with an addend;
  // y0 and y1 stay below 2^23, so (y << 23) + y is a concatenation
  localparam logic signed [24:0] SEED_SLOPE = -25'sd7895161;
  localparam logic signed [49:0] SEED_ADDEND = 50'sd198688240566271;

  // normalize: den >= 2^18 whenever the result is used, so six bits decide
  logic [2:0]  leading;
  logic [23:0] normalized;

  always_comb begin
    leading = 3'd6;
    for (int bit_index = 18; bit_index <= 23; bit_index++) begin
      if (denominator[bit_index]) begin
        leading = 3'(23 - bit_index);
      end
    end
    normalized = denominator << leading;
  end

  logic [23:0] norm_value;
  logic [23:0] estimate;
  logic [5:0]  step;

  always_ff @(posedge clk) begin
    if (start) begin
      norm_value <= normalized;
      shift <= leading;
    end
  end

  // products of the seed, t1, y1, t2 and y2 are ready at steps 3, 5, 7, 9 and 11
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 6'd1;
    end else if (step != 6'd0 && step != 6'd11) begin
      step <= step + 6'd1;
    end else begin
      step <= '0;
    end
  end

  logic signed [49:0] product;
  logic signed [24:0] operand_a;
  logic signed [24:0] operand_b;
  logic signed [49:0] addend;

  logic [23:0] product_t;
  logic [23:0] product_y;

  assign product_t = product[47:24];
  assign product_y = product[45:22];

  always_comb begin
    operand_a = $signed({1'b0, norm_value});
    operand_b = SEED_SLOPE;
    addend = SEED_ADDEND;
    case (step)
      6'd3: begin
        operand_b = $signed({1'b0, product_t});
        addend = '0;
      end
      6'd5: begin
        operand_a = $signed({1'b0, estimate});
        operand_b = $signed(~{1'b0, product_t});
        addend = $signed({3'b000, estimate, estimate[22:0]});
      end
      6'd7: begin
        operand_b = $signed({1'b0, product_y});
        addend = '0;
      end
      6'd9: begin
        operand_a = $signed({1'b0, estimate});
        operand_b = $signed(~{1'b0, product_t});
        addend = $signed({3'b000, estimate, estimate[22:0]});
      end
      default: begin
      end
    endcase
  end

  spc_chain_multiplier #(
    .A_BITS   (25),
    .B_BITS   (25),
    .ADD_BITS (50)
  ) u_multiplier (
    .clk     (clk),
    .a       (operand_a),
    .b       (operand_b),
    .addend  (addend),
    .product (product)
  );

  // keep y0 and y1 for the second multiply of their iteration
  always_ff @(posedge clk) begin
    if (step == 6'd3) begin
      estimate <= product_t;
    end
    if (step == 6'd7) begin
      estimate <= product_y;
    end
  end

  assign reciprocal = product_y;

endmodule
