module spc_chain_schedule
  import spc_pkg::*;
(
  input  logic [STEP_BITS-1:0] step,
  input  logic [SLOT_BITS-1:0] slot,
  output logic [SLOT_BITS-1:0] step_slot [PAIRS],
  output logic [ROW_BITS-1:0]  step_row [PAIRS],
  output logic [ROW_BITS-1:0]  step_column [PAIRS],
  output logic [PAIR_BITS-1:0] step_pair,
  output logic [ROW_BITS-1:0]  entry_row [PAIRS],
  output logic [ROW_BITS-1:0]  entry_column [PAIRS]
);

  // bank b holds the entries (i, j), i <= j, with i = j and b = i mod K/2, or
  // i < j and b = (i + j + j / (K/2)) mod K/2, in ascending order; every bank
  // is read once in each step of P times x, and the rows of a step differ, so
  // no bank or row accumulator is shared. The tables at K = 8 are those laid
  // out; the others are the schedules found for K = 4, 6 and 10.

  if (TONES == 8) begin : g_eight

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

  end

  if (TONES == 4) begin : g_four

    always_comb begin
      case (step)
        3'd0: begin
          step_slot = '{3'd0, 3'd0};
          step_row = '{2'd0, 2'd1};
          step_column = '{2'd0, 2'd0};
        end
        3'd1: begin
          step_slot = '{3'd1, 3'd1};
          step_row = '{2'd0, 2'd2};
          step_column = '{2'd3, 2'd0};
        end
        3'd2: begin
          step_slot = '{3'd1, 3'd0};
          step_row = '{2'd3, 2'd0};
          step_column = '{2'd0, 2'd1};
        end
        3'd3: begin
          step_slot = '{3'd2, 3'd1};
          step_row = '{2'd1, 2'd0};
          step_column = '{2'd2, 2'd2};
        end
        3'd4: begin
          step_slot = '{3'd2, 3'd2};
          step_row = '{2'd2, 2'd1};
          step_column = '{2'd1, 2'd1};
        end
        3'd5: begin
          step_slot = '{3'd3, 3'd3};
          step_row = '{2'd2, 2'd3};
          step_column = '{2'd2, 2'd1};
        end
        3'd6: begin
          step_slot = '{3'd4, 3'd4};
          step_row = '{2'd2, 2'd3};
          step_column = '{2'd3, 2'd3};
        end
        3'd7: begin
          step_slot = '{3'd4, 3'd3};
          step_row = '{2'd3, 2'd1};
          step_column = '{2'd2, 2'd3};
        end
        default: begin
          step_slot = '{3'd0, 3'd0};
          step_row = '{2'd0, 2'd0};
          step_column = '{2'd0, 2'd0};
        end
      endcase
    end

    always_comb begin
      case (step)
        3'd0: step_pair = 1'd0;
        default: step_pair = 1'd1;
      endcase
    end

    always_comb begin
      case (slot)
        3'd0: begin
          entry_row = '{2'd0, 2'd0};
          entry_column = '{2'd0, 2'd1};
        end
        3'd1: begin
          entry_row = '{2'd0, 2'd0};
          entry_column = '{2'd3, 2'd2};
        end
        3'd2: begin
          entry_row = '{2'd1, 2'd1};
          entry_column = '{2'd2, 2'd1};
        end
        3'd3: begin
          entry_row = '{2'd2, 2'd1};
          entry_column = '{2'd2, 2'd3};
        end
        3'd4: begin
          entry_row = '{2'd2, 2'd3};
          entry_column = '{2'd3, 2'd3};
        end
        default: begin
          entry_row = '{2'd0, 2'd0};
          entry_column = '{2'd0, 2'd0};
        end
      endcase
    end

  end

  if (TONES == 6) begin : g_six

    always_comb begin
      case (step)
        4'd0: begin
          step_slot = '{3'd0, 3'd0, 3'd0};
          step_row = '{3'd0, 3'd1, 3'd2};
          step_column = '{3'd0, 3'd0, 3'd0};
        end
        4'd1: begin
          step_slot = '{3'd1, 3'd0, 3'd1};
          step_row = '{3'd5, 3'd0, 3'd4};
          step_column = '{3'd0, 3'd1, 3'd0};
        end
        4'd2: begin
          step_slot = '{3'd1, 3'd1, 3'd2};
          step_row = '{3'd0, 3'd3, 3'd1};
          step_column = '{3'd5, 3'd0, 3'd3};
        end
        4'd3: begin
          step_slot = '{3'd2, 3'd1, 3'd2};
          step_row = '{3'd1, 3'd0, 3'd3};
          step_column = '{3'd2, 3'd3, 3'd1};
        end
        4'd4: begin
          step_slot = '{3'd2, 3'd2, 3'd0};
          step_row = '{3'd2, 3'd1, 3'd0};
          step_column = '{3'd1, 3'd1, 3'd2};
        end
        4'd5: begin
          step_slot = '{3'd3, 3'd3, 3'd1};
          step_row = '{3'd1, 3'd5, 3'd0};
          step_column = '{3'd4, 3'd1, 3'd4};
        end
        4'd6: begin
          step_slot = '{3'd3, 3'd3, 3'd3};
          step_row = '{3'd4, 3'd1, 3'd2};
          step_column = '{3'd1, 3'd5, 3'd2};
        end
        4'd7: begin
          step_slot = '{3'd4, 3'd4, 3'd4};
          step_row = '{3'd2, 3'd4, 3'd5};
          step_column = '{3'd3, 3'd2, 3'd2};
        end
        4'd8: begin
          step_slot = '{3'd4, 3'd4, 3'd5};
          step_row = '{3'd3, 3'd2, 3'd4};
          step_column = '{3'd2, 3'd4, 3'd3};
        end
        4'd9: begin
          step_slot = '{3'd5, 3'd5, 3'd6};
          step_row = '{3'd3, 3'd4, 3'd5};
          step_column = '{3'd3, 3'd4, 3'd5};
        end
        4'd10: begin
          step_slot = '{3'd6, 3'd6, 3'd4};
          step_row = '{3'd3, 3'd5, 3'd2};
          step_column = '{3'd5, 3'd4, 3'd5};
        end
        4'd11: begin
          step_slot = '{3'd6, 3'd6, 3'd5};
          step_row = '{3'd5, 3'd4, 3'd3};
          step_column = '{3'd3, 3'd5, 3'd4};
        end
        default: begin
          step_slot = '{3'd0, 3'd0, 3'd0};
          step_row = '{3'd0, 3'd0, 3'd0};
          step_column = '{3'd0, 3'd0, 3'd0};
        end
      endcase
    end

    always_comb begin
      case (step)
        4'd0: step_pair = 2'd0;
        4'd1: step_pair = 2'd1;
        default: step_pair = 2'd2;
      endcase
    end

    always_comb begin
      case (slot)
        3'd0: begin
          entry_row = '{3'd0, 3'd0, 3'd0};
          entry_column = '{3'd0, 3'd1, 3'd2};
        end
        3'd1: begin
          entry_row = '{3'd0, 3'd0, 3'd0};
          entry_column = '{3'd5, 3'd3, 3'd4};
        end
        3'd2: begin
          entry_row = '{3'd1, 3'd1, 3'd1};
          entry_column = '{3'd2, 3'd1, 3'd3};
        end
        3'd3: begin
          entry_row = '{3'd1, 3'd1, 3'd2};
          entry_column = '{3'd4, 3'd5, 3'd2};
        end
        3'd4: begin
          entry_row = '{3'd2, 3'd2, 3'd2};
          entry_column = '{3'd3, 3'd4, 3'd5};
        end
        3'd5: begin
          entry_row = '{3'd3, 3'd4, 3'd3};
          entry_column = '{3'd3, 3'd4, 3'd4};
        end
        3'd6: begin
          entry_row = '{3'd3, 3'd4, 3'd5};
          entry_column = '{3'd5, 3'd5, 3'd5};
        end
        default: begin
          entry_row = '{3'd0, 3'd0, 3'd0};
          entry_column = '{3'd0, 3'd0, 3'd0};
        end
      endcase
    end

  end

  if (TONES == 10) begin : g_ten

    always_comb begin
      case (step)
        5'd0: begin
          step_slot = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
          step_row = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4};
          step_column = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        end
        5'd1: begin
          step_slot = '{4'd1, 4'd0, 4'd1, 4'd1, 4'd1};
          step_row = '{4'd9, 4'd0, 4'd6, 4'd7, 4'd8};
          step_column = '{4'd0, 4'd1, 4'd0, 4'd0, 4'd0};
        end
        5'd2: begin
          step_slot = '{4'd2, 4'd1, 4'd2, 4'd2, 4'd2};
          step_row = '{4'd1, 4'd0, 4'd5, 4'd2, 4'd3};
          step_column = '{4'd4, 4'd5, 4'd1, 4'd1, 4'd1};
        end
        5'd3: begin
          step_slot = '{4'd2, 4'd1, 4'd0, 4'd2, 4'd3};
          step_row = '{4'd4, 4'd5, 4'd0, 4'd1, 4'd7};
          step_column = '{4'd1, 4'd0, 4'd2, 4'd2, 4'd1};
        end
        5'd4: begin
          step_slot = '{4'd1, 4'd2, 4'd3, 4'd3, 4'd5};
          step_row = '{4'd0, 4'd1, 4'd2, 4'd6, 4'd3};
          step_column = '{4'd9, 4'd1, 4'd2, 4'd1, 4'd5};
        end
        5'd5: begin
          step_slot = '{4'd3, 4'd3, 4'd1, 4'd4, 4'd4};
          step_row = '{4'd1, 4'd9, 4'd0, 4'd2, 4'd6};
          step_column = '{4'd8, 4'd1, 4'd6, 4'd5, 4'd2};
        end
        5'd6: begin
          step_slot = '{4'd3, 4'd3, 4'd4, 4'd0, 4'd5};
          step_row = '{4'd8, 4'd1, 4'd2, 4'd0, 4'd5};
          step_column = '{4'd1, 4'd9, 4'd9, 4'd3, 4'd3};
        end
        5'd7: begin
          step_slot = '{4'd4, 4'd4, 4'd2, 4'd1, 4'd7};
          step_row = '{4'd2, 4'd4, 4'd1, 4'd0, 4'd9};
          step_column = '{4'd3, 4'd2, 4'd5, 4'd7, 4'd4};
        end
        5'd8: begin
          step_slot = '{4'd4, 4'd4, 4'd4, 4'd3, 4'd0};
          step_row = '{4'd3, 4'd2, 4'd9, 4'd1, 4'd0};
          step_column = '{4'd2, 4'd4, 4'd2, 4'd6, 4'd4};
        end
        5'd9: begin
          step_slot = '{4'd5, 4'd5, 4'd5, 4'd4, 4'd1};
          step_row = '{4'd2, 4'd8, 4'd3, 4'd5, 4'd0};
          step_column = '{4'd7, 4'd2, 4'd4, 4'd2, 4'd8};
        end
        5'd10: begin
          step_slot = '{4'd5, 4'd5, 4'd5, 4'd5, 4'd2};
          step_row = '{4'd7, 4'd2, 4'd4, 4'd3, 4'd1};
          step_column = '{4'd2, 4'd8, 4'd3, 4'd3, 4'd3};
        end
        5'd11: begin
          step_slot = '{4'd6, 4'd6, 4'd6, 4'd6, 4'd3};
          step_row = '{4'd3, 4'd7, 4'd8, 4'd9, 4'd1};
          step_column = '{4'd6, 4'd3, 4'd3, 4'd3, 4'd7};
        end
        5'd12: begin
          step_slot = '{4'd6, 4'd6, 4'd7, 4'd7, 4'd4};
          step_row = '{4'd6, 4'd3, 4'd4, 4'd8, 4'd2};
          step_column = '{4'd3, 4'd7, 4'd7, 4'd4, 4'd6};
        end
        5'd13: begin
          step_slot = '{4'd7, 4'd7, 4'd6, 4'd8, 4'd8};
          step_row = '{4'd4, 4'd6, 4'd3, 4'd5, 4'd8};
          step_column = '{4'd5, 4'd4, 4'd8, 4'd7, 4'd5};
        end
        5'd14: begin
          step_slot = '{4'd7, 4'd7, 4'd7, 4'd6, 4'd9};
          step_row = '{4'd5, 4'd4, 4'd7, 4'd3, 4'd6};
          step_column = '{4'd4, 4'd6, 4'd4, 4'd9, 4'd7};
        end
        5'd15: begin
          step_slot = '{4'd8, 4'd8, 4'd9, 4'd7, 4'd10};
          step_row = '{4'd5, 4'd6, 4'd7, 4'd4, 4'd9};
          step_column = '{4'd5, 4'd6, 4'd7, 4'd8, 4'd9};
        end
        5'd16: begin
          step_slot = '{4'd9, 4'd9, 4'd10, 4'd9, 4'd9};
          step_row = '{4'd5, 4'd6, 4'd9, 4'd8, 4'd7};
          step_column = '{4'd9, 4'd9, 4'd7, 4'd8, 4'd6};
        end
        5'd17: begin
          step_slot = '{4'd9, 4'd10, 4'd8, 4'd10, 4'd6};
          step_row = '{4'd9, 4'd7, 4'd5, 4'd8, 4'd4};
          step_column = '{4'd5, 4'd8, 4'd6, 4'd9, 4'd4};
        end
        5'd18: begin
          step_slot = '{4'd10, 4'd10, 4'd10, 4'd10, 4'd7};
          step_row = '{4'd6, 4'd8, 4'd7, 4'd9, 4'd4};
          step_column = '{4'd8, 4'd7, 4'd9, 4'd8, 4'd9};
        end
        5'd19: begin
          step_slot = '{4'd10, 4'd9, 4'd8, 4'd8, 4'd8};
          step_row = '{4'd8, 4'd9, 4'd6, 4'd7, 4'd5};
          step_column = '{4'd6, 4'd6, 4'd5, 4'd5, 4'd8};
        end
        default: begin
          step_slot = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
          step_row = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
          step_column = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        end
      endcase
    end

    always_comb begin
      case (step)
        5'd0: step_pair = 3'd0;
        5'd1: step_pair = 3'd1;
        5'd2: step_pair = 3'd2;
        5'd3: step_pair = 3'd3;
        default: step_pair = 3'd4;
      endcase
    end

    always_comb begin
      case (slot)
        4'd0: begin
          entry_row = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
          entry_column = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4};
        end
        4'd1: begin
          entry_row = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
          entry_column = '{4'd9, 4'd5, 4'd6, 4'd7, 4'd8};
        end
        4'd2: begin
          entry_row = '{4'd1, 4'd1, 4'd1, 4'd1, 4'd1};
          entry_column = '{4'd4, 4'd1, 4'd5, 4'd2, 4'd3};
        end
        4'd3: begin
          entry_row = '{4'd1, 4'd1, 4'd2, 4'd1, 4'd1};
          entry_column = '{4'd8, 4'd9, 4'd2, 4'd6, 4'd7};
        end
        4'd4: begin
          entry_row = '{4'd2, 4'd2, 4'd2, 4'd2, 4'd2};
          entry_column = '{4'd3, 4'd4, 4'd9, 4'd5, 4'd6};
        end
        4'd5: begin
          entry_row = '{4'd2, 4'd2, 4'd3, 4'd3, 4'd3};
          entry_column = '{4'd7, 4'd8, 4'd4, 4'd3, 4'd5};
        end
        4'd6: begin
          entry_row = '{4'd3, 4'd3, 4'd3, 4'd3, 4'd4};
          entry_column = '{4'd6, 4'd7, 4'd8, 4'd9, 4'd4};
        end
        4'd7: begin
          entry_row = '{4'd4, 4'd4, 4'd4, 4'd4, 4'd4};
          entry_column = '{4'd5, 4'd6, 4'd7, 4'd8, 4'd9};
        end
        4'd8: begin
          entry_row = '{4'd5, 4'd6, 4'd5, 4'd5, 4'd5};
          entry_column = '{4'd5, 4'd6, 4'd6, 4'd7, 4'd8};
        end
        4'd9: begin
          entry_row = '{4'd5, 4'd6, 4'd7, 4'd8, 4'd6};
          entry_column = '{4'd9, 4'd9, 4'd7, 4'd8, 4'd7};
        end
        4'd10: begin
          entry_row = '{4'd6, 4'd7, 4'd7, 4'd8, 4'd9};
          entry_column = '{4'd8, 4'd8, 4'd9, 4'd9, 4'd9};
        end
        default: begin
          entry_row = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
          entry_column = '{4'd0, 4'd0, 4'd0, 4'd0, 4'd0};
        end
      endcase
    end

  end

endmodule
