module spc_power_meter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sample_valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        read,
  output logic [31:0] value
);

  // each square is split into a signed high byte h and an unsigned low byte
  // l = 16*m + n, so v^2 = h^2 * 2^16 + h*m * 2^13 + h*n * 2^9 + l^2 and the
  // first stage holds no more than an 8-bit square or an 8x4 multiply

  logic               sample_valid_q;
  logic [15:0]        sample_i_q;
  logic [15:0]        sample_q_q;
  logic               product_valid;
  logic [14:0]        i_high_square;
  logic signed [11:0] i_cross_high;
  logic signed [11:0] i_cross_low;
  logic [15:0]        i_low_square;
  logic [14:0]        q_high_square;
  logic signed [11:0] q_cross_high;
  logic signed [11:0] q_cross_low;
  logic [15:0]        q_low_square;
  logic               power_valid;
  logic [23:0]        power;
  logic [31:0]        total;
  logic [31:0]        accumulator;
  logic [32:0]        accumulator_sum;
  logic [31:0]        accumulator_saturated;

  // own input register beside the pin register, so the station drives no multiplier
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_i_q <= sample_i;
    sample_q_q <= sample_q;
  end

  // partial products
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    i_high_square <= 15'($signed(sample_i_q[15:8]) * $signed(sample_i_q[15:8]));
    i_cross_high <= $signed(sample_i_q[15:8]) * $signed({1'b0, sample_i_q[7:4]});
    i_cross_low <= $signed(sample_i_q[15:8]) * $signed({1'b0, sample_i_q[3:0]});
    i_low_square <= sample_i_q[7:0] * sample_i_q[7:0];
    q_high_square <= 15'($signed(sample_q_q[15:8]) * $signed(sample_q_q[15:8]));
    q_cross_high <= $signed(sample_q_q[15:8]) * $signed({1'b0, sample_q_q[7:4]});
    q_cross_low <= $signed(sample_q_q[15:8]) * $signed({1'b0, sample_q_q[3:0]});
    q_low_square <= sample_q_q[7:0] * sample_q_q[7:0];
  end

  // power of one sample, i^2 + q^2 >> 8, at most 2^31 before the shift
  assign total = {1'b0, i_high_square, 16'h0000}
               + {{7{i_cross_high[11]}}, i_cross_high, 13'h0000}
               + {{11{i_cross_low[11]}}, i_cross_low, 9'h000}
               + {16'h0000, i_low_square}
               + {1'b0, q_high_square, 16'h0000}
               + {{7{q_cross_high[11]}}, q_cross_high, 13'h0000}
               + {{11{q_cross_low[11]}}, q_cross_low, 9'h000}
               + {16'h0000, q_low_square};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    power <= 24'(total >> 8);
  end

  // A read returns the sum so far and restarts the sum with the sample that is
  // added on the same edge, so no sample is lost or counted twice.
  assign accumulator_sum = {1'b0, accumulator} + {9'h000, power};
  assign accumulator_saturated = accumulator_sum[32] ? 32'hFFFF_FFFF : accumulator_sum[31:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accumulator <= 32'h0;
      value <= 32'h0;
    end else if (read) begin
      value <= accumulator;
      accumulator <= power_valid ? {8'h00, power} : 32'h0;
    end else if (power_valid) begin
      accumulator <= accumulator_saturated;
    end
  end

endmodule
