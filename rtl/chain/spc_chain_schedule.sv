module spc_chain_schedule (
  input  logic [3:0] step,
  input  logic [3:0] slot,
  output logic [3:0] step_slot [4],
  output logic [2:0] step_row [4],
  output logic [2:0] step_column [4],
  output logic [1:0] step_pair,
  output logic [2:0] entry_row [4],
  output logic [2:0] entry_column [4]
);

  // the tables are for eight tones: bank b holds the entries (i, j), i <= j,
  // with i = j and b = i mod 4, or i < j and b = (i + j + j / 4) mod 4, in
  // ascending order; every bank is read once in each step of P times x, and the
  // four rows of a step differ, so no bank or row accumulator is shared

  // P times x: bank slot, row and column of each lane at each step
  always_comb begin
    case (step)
      4'd0: begin
        step_slot = '{4'd1, 4'd1, 4'd0, 4'd0};
        step_row = '{3'd7, 3'd4, 3'd2, 3'd3};
        step_column = '{3'd0, 3'd0, 3'd0, 3'd0};
      end
      4'd1: begin
        step_slot = '{4'd5, 4'd3, 4'd0, 4'd3};
        step_row = '{3'd4, 3'd7, 3'd0, 3'd5};
        step_column = '{3'd3, 3'd1, 3'd2, 3'd1};
      end
      4'd2: begin
        step_slot = '{4'd5, 4'd4, 4'd1, 4'd0};
        step_row = '{3'd3, 3'd2, 3'd5, 3'd0};
        step_column = '{3'd4, 3'd3, 3'd0, 3'd3};
      end
      4'd3: begin
        step_slot = '{4'd8, 4'd6, 4'd7, 4'd4};
        step_row = '{3'd5, 3'd3, 3'd6, 3'd2};
        step_column = '{3'd6, 3'd5, 3'd6, 3'd4};
      end
      4'd4: begin
        step_slot = '{4'd3, 4'd7, 4'd1, 4'd4};
        step_row = '{3'd1, 3'd5, 3'd0, 3'd4};
        step_column = '{3'd6, 3'd5, 3'd5, 3'd2};
      end
      4'd5: begin
        step_slot = '{4'd1, 4'd3, 4'd4, 4'd6};
        step_row = '{3'd0, 3'd1, 3'd2, 3'd7};
        step_column = '{3'd7, 3'd7, 3'd7, 3'd3};
      end
      4'd6: begin
        step_slot = '{4'd2, 4'd0, 4'd8, 4'd2};
        step_row = '{3'd1, 3'd0, 3'd6, 3'd2};
        step_column = '{3'd3, 3'd1, 3'd7, 3'd1};
      end
      4'd7: begin
        step_slot = '{4'd6, 4'd5, 4'd6, 4'd3};
        step_row = '{3'd4, 3'd6, 3'd5, 3'd1};
        step_column = '{3'd4, 3'd2, 3'd4, 3'd5};
      end
      4'd8: begin
        step_slot = '{4'd7, 4'd8, 4'd5, 4'd7};
        step_row = '{3'd7, 3'd5, 3'd6, 3'd4};
        step_column = '{3'd4, 3'd7, 3'd3, 3'd6};
      end
      4'd9: begin
        step_slot = '{4'd4, 4'd2, 4'd2, 4'd1};
        step_row = '{3'd2, 3'd1, 3'd4, 3'd6};
        step_column = '{3'd5, 3'd1, 3'd1, 3'd0};
      end
      4'd10: begin
        step_slot = '{4'd4, 4'd4, 4'd8, 4'd1};
        step_row = '{3'd5, 3'd3, 3'd7, 3'd0};
        step_column = '{3'd2, 3'd2, 3'd6, 3'd6};
      end
      4'd11: begin
        step_slot = '{4'd2, 4'd1, 4'd3, 4'd7};
        step_row = '{3'd3, 3'd0, 3'd2, 3'd6};
        step_column = '{3'd1, 3'd4, 3'd2, 3'd4};
      end
      4'd12: begin
        step_slot = '{4'd0, 4'd5, 4'd6, 4'd6};
        step_row = '{3'd0, 3'd2, 3'd4, 3'd3};
        step_column = '{3'd0, 3'd6, 3'd5, 3'd7};
      end
      4'd13: begin
        step_slot = '{4'd8, 4'd8, 4'd5, 4'd2};
        step_row = '{3'd6, 3'd7, 3'd3, 3'd1};
        step_column = '{3'd5, 3'd5, 3'd6, 3'd2};
      end
      4'd14: begin
        step_slot = '{4'd3, 4'd6, 4'd2, 4'd8};
        step_row = '{3'd6, 3'd5, 3'd1, 3'd7};
        step_column = '{3'd1, 3'd3, 3'd4, 3'd7};
      end
      4'd15: begin
        step_slot = '{4'd7, 4'd0, 4'd4, 4'd5};
        step_row = '{3'd4, 3'd1, 3'd7, 3'd3};
        step_column = '{3'd7, 3'd0, 3'd2, 3'd3};
      end
      default: begin
        step_slot = '{4'd0, 4'd0, 4'd0, 4'd0};
        step_row = '{3'd0, 3'd0, 3'd0, 3'd0};
        step_column = '{3'd0, 3'd0, 3'd0, 3'd0};
      end
    endcase
  end

  // the first steps need only the pairs of x already received
  always_comb begin
    case (step)
      4'd0: step_pair = 2'd0;
      4'd1: step_pair = 2'd1;
      4'd2: step_pair = 2'd2;
      default: step_pair = 2'd3;
    endcase
  end

  // P update: the entry in each slot of each bank
  always_comb begin
    case (slot)
      4'd0: begin
        entry_row = '{3'd0, 3'd0, 3'd0, 3'd0};
        entry_column = '{3'd0, 3'd1, 3'd2, 3'd3};
      end
      4'd1: begin
        entry_row = '{3'd0, 3'd0, 3'd0, 3'd0};
        entry_column = '{3'd7, 3'd4, 3'd5, 3'd6};
      end
      4'd2: begin
        entry_row = '{3'd1, 3'd1, 3'd1, 3'd1};
        entry_column = '{3'd3, 3'd1, 3'd4, 3'd2};
      end
      4'd3: begin
        entry_row = '{3'd1, 3'd1, 3'd2, 3'd1};
        entry_column = '{3'd6, 3'd7, 3'd2, 3'd5};
      end
      4'd4: begin
        entry_row = '{3'd2, 3'd2, 3'd2, 3'd2};
        entry_column = '{3'd5, 3'd3, 3'd7, 3'd4};
      end
      4'd5: begin
        entry_row = '{3'd3, 3'd2, 3'd3, 3'd3};
        entry_column = '{3'd4, 3'd6, 3'd6, 3'd3};
      end
      4'd6: begin
        entry_row = '{3'd4, 3'd3, 3'd4, 3'd3};
        entry_column = '{3'd4, 3'd5, 3'd5, 3'd7};
      end
      4'd7: begin
        entry_row = '{3'd4, 3'd5, 3'd6, 3'd4};
        entry_column = '{3'd7, 3'd5, 3'd6, 3'd6};
      end
      4'd8: begin
        entry_row = '{3'd5, 3'd5, 3'd6, 3'd7};
        entry_column = '{3'd6, 3'd7, 3'd7, 3'd7};
      end
      default: begin
        entry_row = '{3'd0, 3'd0, 3'd0, 3'd0};
        entry_column = '{3'd0, 3'd0, 3'd0, 3'd0};
      end
    endcase
  end

endmodule
