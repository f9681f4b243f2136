module spc_basis_amplitude (
  input  logic        clk,

  // phase fields of the beat issued now
  input  logic [1:0]  quadrant,
  input  logic [9:0]  fraction,

  // table word of that beat, three cycles later
  input  logic [31:0] word,

  // two cycles after the word
  output logic [15:0] real_part,
  output logic [15:0] imag_part
);

  // one fraction step is 2 pi / 2^20 rad, so d = f * 8 pi, with 10 fraction bits
  localparam logic [14:0] FRACTION_SCALE = 15'd25736;

  logic [1:0]         quadrant_1;
  logic [9:0]         fraction_1;
  logic [1:0]         quadrant_2;
  logic [14:0]        delta_2;
  logic [1:0]         quadrant_3;
  logic [14:0]        delta_3;
  logic signed [15:0] table_sin;
  logic signed [15:0] table_cos;
  logic signed [5:0]  delta_slice [3];
  logic [1:0]         quadrant_4;
  logic signed [15:0] sin_4;
  logic signed [15:0] cos_4;
  logic signed [21:0] cos_slice_4 [3];
  logic signed [21:0] sin_slice_4 [3];
  logic signed [38:0] sin_total;
  logic signed [38:0] cos_total;
  logic [1:0]         quadrant_5;
  logic signed [16:0] sin_5;
  logic signed [16:0] cos_5;
  logic signed [15:0] sin_saturated;
  logic signed [15:0] cos_saturated;
  logic signed [15:0] sin_negated;
  logic signed [15:0] cos_negated;

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] negate(input logic signed [15:0] value);
    if (value == 16'sh8000) begin
      return 16'sh7fff;
    end
    return -value;
  endfunction

  // phase fields while the table is read
  always_ff @(posedge clk) begin
    quadrant_1 <= quadrant;
    fraction_1 <= fraction;
  end

  // d = (f * 25736) >> 10
  always_ff @(posedge clk) begin
    quadrant_2 <= quadrant_1;
    delta_2 <= 15'((25'(fraction_1) * 25'(FRACTION_SCALE)) >> 10);
    quadrant_3 <= quadrant_2;
    delta_3 <= delta_2;
  end

  // a * d in three slices of five bits of d
  assign table_sin = word[31:16];
  assign table_cos = word[15:0];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      delta_slice[i] = {1'b0, delta_3[5 * i +: 5]};
    end
  end

  always_ff @(posedge clk) begin
    quadrant_4 <= quadrant_3;
    sin_4 <= table_sin;
    cos_4 <= table_cos;
    for (int i = 0; i < 3; i++) begin
      cos_slice_4[i] <= table_cos * delta_slice[i];
      sin_slice_4[i] <= table_sin * delta_slice[i];
    end
  end

  // s1 = sin_a + ((cos_a * d) >>> 22) taken as (sin_a * 2^22 + cos_a * d) >>> 22,
  // and c1 = cos_a - ((sin_a * d) >>> 22) as (cos_a * 2^22 - sin_a * d + 2^22 - 1) >>> 22
  assign sin_total = (39'(sin_4) <<< 22) + (39'(cos_slice_4[2]) <<< 10)
                     + (39'(cos_slice_4[1]) <<< 5) + 39'(cos_slice_4[0]);
  assign cos_total = (39'(cos_4) <<< 22) - (39'(sin_slice_4[2]) <<< 10)
                     - (39'(sin_slice_4[1]) <<< 5) - 39'(sin_slice_4[0]) + 39'sd4194303;

  always_ff @(posedge clk) begin
    quadrant_5 <= quadrant_4;
    sin_5 <= 17'(sin_total >>> 22);
    cos_5 <= 17'(cos_total >>> 22);
  end

  // saturation and quadrant fold, into the port register
  assign sin_saturated = saturate(sin_5);
  assign cos_saturated = saturate(cos_5);
  assign sin_negated = negate(sin_saturated);
  assign cos_negated = negate(cos_saturated);

  always_comb begin
    case (quadrant_5)
      2'd0: begin
        real_part = cos_saturated;
        imag_part = sin_saturated;
      end
      2'd1: begin
        real_part = sin_negated;
        imag_part = cos_saturated;
      end
      2'd2: begin
        real_part = cos_negated;
        imag_part = sin_negated;
      end
      default: begin
        real_part = sin_saturated;
        imag_part = cos_negated;
      end
    endcase
  end

endmodule
