module read_past_end (
  input  logic       clk,
  input  logic       select,
  input  logic [7:0] words [8],
  output logic [7:0] picked [4]
);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] word;
      word = words[select ? lane + 4 : lane];
      picked[lane] <= word;
    end
  end

endmodule
