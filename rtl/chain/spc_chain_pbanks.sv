module spc_chain_pbanks
  import spc_pkg::*;
(
  input  logic        clk,

  // the rls engine, one port per bank
  input  logic [PAIRS-1:0] engine_read,
  input  logic [5:0]  engine_read_address [PAIRS],
  input  logic [PAIRS-1:0] engine_write,
  input  logic [5:0]  engine_write_address [PAIRS],
  input  logic [47:0] engine_write_data [PAIRS],

  // the controller, one address for all banks
  input  logic        control_owns,
  input  logic        control_read,
  input  logic [5:0]  control_read_address,
  input  logic        control_write,
  input  logic [5:0]  control_write_address,
  input  logic [47:0] control_write_data [PAIRS],

  output logic [47:0] read_data [PAIRS]
);

  for (genvar bank = 0; bank < PAIRS; bank++) begin : g_bank
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [47:0] write_data;
    logic [63:0] macro_data;

    assign read_enable = control_owns ? control_read : engine_read[bank];
    assign read_address = control_owns ? control_read_address : engine_read_address[bank];
    assign write_enable = control_owns ? control_write : engine_write[bank];
    assign write_address = control_owns ? control_write_address : engine_write_address[bank];
    assign write_data = control_owns ? control_write_data[bank] : engine_write_data[bank];

    spc_pbank_ram u_ram (
      .clk     (clk),
      .rd_en   (read_enable),
      .rd_addr (read_address),
      .rd_data (macro_data),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data ({16'd0, write_data})
    );

    // the macro output is registered before any logic
    always_ff @(posedge clk) begin
      read_data[bank] <= macro_data[47:0];
    end
  end

endmodule
