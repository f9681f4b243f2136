module spc_reset_distribution
  import spc_pkg::*;
(
  input  logic              clk,
  input  logic              cfg_clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,
  output logic [CHAINS-1:0] chain_reset_n,
  output logic              basis_reset_n,
  output logic              core_reset_n,
  output logic [CHAINS-1:0] input_station_reset_n,
  output logic [CHAINS-1:0] output_station_reset_n,
  output logic              axi_reset_n,
  output logic              register_file_reset_n,
  output logic              handshake_reset_n
);

  logic core_sync_n;
  logic cfg_sync_n;
  logic core_root_n;
  logic cfg_root_n;

  // synchronizers
  spc_reset_sync u_core_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_sync_n)
  );

  spc_reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .reset_pin_n (cfg_rst_n),
    .reset_n     (cfg_sync_n)
  );

  // core domain
  always_ff @(posedge clk) begin
    core_root_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    chain_reset_n <= {CHAINS{core_root_n}};
    basis_reset_n <= core_root_n;
    core_reset_n <= core_root_n;
    input_station_reset_n <= {CHAINS{core_root_n}};
    output_station_reset_n <= {CHAINS{core_root_n}};
  end

  // configuration domain
  always_ff @(posedge cfg_clk) begin
    cfg_root_n <= cfg_sync_n;
  end

  always_ff @(posedge cfg_clk) begin
    axi_reset_n <= cfg_root_n;
    register_file_reset_n <= cfg_root_n;
    handshake_reset_n <= cfg_root_n;
  end

endmodule
