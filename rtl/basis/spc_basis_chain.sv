module spc_basis_chain
  import spc_pkg::*;
#(
  parameter bit READ_BACK = 1'b0
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 switch_now,
  input  logic                 table_loaded,
  input  logic [63:0]          table_data,
  input  logic [1:0]           ring_load,

  input  logic                 wave_write,
  input  logic                 wave_read,
  input  logic [7:0]           wave_index,
  input  logic [31:0]          wave_wdata,
  output logic [31:0]          wave_rdata,

  output logic                 basis_valid,
  output logic [PAIR_BITS-1:0] basis_pair,
  output logic [63:0]          basis_data,
  input  logic                 basis_advance,
  input  logic                 basis_restart
);

  // stages from issue to the port register
  localparam int DEPTH = 5;

  // At K = 4 the even unit takes the odd ring's tones in every second lookup.
  // The odd unit's table and amplitude stages get no lookup, access or reader,
  // so synthesis removes them, and keeping them in the text keeps the instance
  // names of K = 8.
  localparam bit ONE_UNIT = UNITS == 1;

  logic                            stall;
  logic                            issue;
  logic                            beat;
  logic                            skip;
  logic                            marker;
  logic [PAIR_BITS-1:0]            pair;
  logic [19:0]                     even_phase;
  logic [19:0]                     odd_phase;
  logic [31:0]                     even_word;
  logic [31:0]                     odd_word;
  logic [15:0]                     even_real;
  logic [15:0]                     even_imag;
  logic [15:0]                     odd_real;
  logic [15:0]                     odd_imag;
  logic [DEPTH-1:0]                beat_valid;
  logic [DEPTH-1:0]                marker_valid;
  logic [DEPTH-1:0]                first_valid;
  logic [15:0]                     first_real;
  logic [15:0]                     first_imag;
  logic [DEPTH-1:0][PAIR_BITS-1:0] beat_pair;
  logic                            valid_q;
  logic [PAIR_BITS-1:0]            pair_q;
  logic [63:0]                     data_q;

  // a table write takes one cycle from every chain, a read only from chain 0
  assign stall = wave_write | (READ_BACK & wave_read);

  spc_basis_transmitter u_transmitter (
    .clk           (clk),
    .reset_n       (reset_n),
    .switch_now    (switch_now),
    .table_loaded  (table_loaded),
    .stall         (stall),
    .basis_advance (basis_advance),
    .basis_restart (basis_restart),
    .issue         (issue),
    .beat          (beat),
    .pair          (pair),
    .skip          (skip),
    .marker        (marker)
  );

  // even tones
  spc_basis_phase_ring u_even_ring (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (ONE_UNIT ? issue & !beat : issue),
    .skip      (skip),
    .load      (ring_load[0]),
    .load_data (table_data),
    .phase     (even_phase)
  );

  spc_basis_wave_table u_even_table (
    .clk         (clk),
    .reset_n     (reset_n),
    .issue       (issue),
    .phase_index (ONE_UNIT & beat ? odd_phase[17:10] : even_phase[17:10]),
    .access      (stall),
    .write       (wave_write),
    .index       (wave_index),
    .wdata       (wave_wdata),
    .word        (even_word)
  );

  spc_basis_amplitude u_even_amplitude (
    .clk       (clk),
    .quadrant  (ONE_UNIT & beat ? odd_phase[19:18] : even_phase[19:18]),
    .fraction  (ONE_UNIT & beat ? odd_phase[9:0] : even_phase[9:0]),
    .word      (even_word),
    .real_part (even_real),
    .imag_part (even_imag)
  );

  // odd tones
  spc_basis_phase_ring u_odd_ring (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (ONE_UNIT ? beat : issue),
    .skip      (skip),
    .load      (ring_load[1]),
    .load_data (table_data),
    .phase     (odd_phase)
  );

  spc_basis_wave_table u_odd_table (
    .clk         (clk),
    .reset_n     (reset_n),
    .issue       (ONE_UNIT ? 1'b0 : issue),
    .phase_index (odd_phase[17:10]),
    .access      (ONE_UNIT ? 1'b0 : wave_write),
    .write       (ONE_UNIT ? 1'b0 : wave_write),
    .index       (wave_index),
    .wdata       (wave_wdata),
    .word        (odd_word)
  );

  spc_basis_amplitude u_odd_amplitude (
    .clk       (clk),
    .quadrant  (odd_phase[19:18]),
    .fraction  (odd_phase[9:0]),
    .word      (odd_word),
    .real_part (odd_real),
    .imag_part (odd_imag)
  );

  assign wave_rdata = READ_BACK ? even_word : '0;

  // beat tags beside the data, and with one unit the tags of first tones;
  // a marker repeats the last beat at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= '0;
      marker_valid <= '0;
      first_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[DEPTH-2:0], beat};
      marker_valid <= {marker_valid[DEPTH-2:0], marker};
      first_valid <= {first_valid[DEPTH-2:0], issue & !beat};
    end
  end

  always_ff @(posedge clk) begin
    beat_pair <= {beat_pair[DEPTH-2:0], pair};
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_valid[DEPTH-1] | marker_valid[DEPTH-1];
    end
  end

  // first tone of the beat, held until its second
  always_ff @(posedge clk) begin
    if (first_valid[DEPTH-1]) begin
      first_real <= even_real;
      first_imag <= even_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid[DEPTH-1]) begin
      pair_q <= beat_pair[DEPTH-1];
      if (ONE_UNIT) begin
        data_q <= {even_imag, even_real, first_imag, first_real};
      end else begin
        data_q <= {odd_imag, odd_real, even_imag, even_real};
      end
    end
  end

  assign basis_valid = valid_q;
  assign basis_pair = pair_q;
  assign basis_data = data_q;

endmodule
