module spc_basis_side
  import spc_pkg::*;
#(
  parameter bit READ_BACK = 1'b0
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic                      switch_now,
  input  logic                      table_loaded,
  input  logic [63:0]               table_data,
  input  logic [3:0]                ring_load,

  input  logic                      wave_write,
  input  logic                      wave_read,
  input  logic [7:0]                wave_index,
  input  logic [31:0]               wave_wdata,
  output logic [31:0]               wave_rdata,

  output logic [1:0]                basis_valid,
  output logic [1:0][PAIR_BITS-1:0] basis_pair,
  output logic [1:0][63:0]          basis_data,
  input  logic [1:0]                basis_advance,
  input  logic [1:0]                basis_restart
);

  logic [31:0] lower_wave_rdata;
  logic [31:0] upper_wave_rdata;

  // the lower chain holds table 0 on the side that reads back
  spc_basis_chain #(
    .READ_BACK (READ_BACK)
  ) u_lower (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .switch_now    (switch_now),
    .table_loaded  (table_loaded),
    .table_data    (table_data),
    .ring_load     (ring_load[1:0]),
    .wave_write    (wave_write),
    .wave_read     (wave_read),
    .wave_index    (wave_index),
    .wave_wdata    (wave_wdata),
    .wave_rdata    (lower_wave_rdata),
    .basis_valid   (basis_valid[0]),
    .basis_pair    (basis_pair[0]),
    .basis_data    (basis_data[0]),
    .basis_advance (basis_advance[0]),
    .basis_restart (basis_restart[0])
  );

  spc_basis_chain #(
    .READ_BACK (1'b0)
  ) u_upper (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .switch_now    (switch_now),
    .table_loaded  (table_loaded),
    .table_data    (table_data),
    .ring_load     (ring_load[3:2]),
    .wave_write    (wave_write),
    .wave_read     (wave_read),
    .wave_index    (wave_index),
    .wave_wdata    (wave_wdata),
    .wave_rdata    (upper_wave_rdata),
    .basis_valid   (basis_valid[1]),
    .basis_pair    (basis_pair[1]),
    .basis_data    (basis_data[1]),
    .basis_advance (basis_advance[1]),
    .basis_restart (basis_restart[1])
  );

  assign wave_rdata = lower_wave_rdata | upper_wave_rdata;

endmodule
