`timescale 1ns / 1ps

module xcheck_tb;

  import spc_pkg::*;

  localparam real PERIOD_NS = 0.8138;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_CYCLES = 400;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  int cycle = 0;
  int errors = 0;

  // data pins carry no meaning while their valid is low, so they stay unknown
  logic [SCAN_WIDTH_TOP-1:0] scan_in = 'x;
  logic [SCAN_WIDTH_TOP-1:0] scan_out;
  logic [1:0] tdd_context = 'x;
  logic [15:0] dfe_data = 'x;
  logic [15:0] axi_address = 'x;
  logic [31:0] axi_data = 'x;
  logic [2:0] axi_prot = 'x;
  logic [3:0] axi_strobes = 'x;

  logic out0_valid;
  logic out1_valid;
  logic out2_valid;
  logic out3_valid;
  logic [15:0] out_i[4];
  logic [15:0] out_q[4];
  logic awready;
  logic wready;
  logic bvalid;
  logic [1:0] bresp;
  logic arready;
  logic rvalid;
  logic [31:0] rdata;
  logic [1:0] rresp;

  // cfg_clk rises with every second clk rising edge
  always begin
    cycle = cycle + 1;
    clk = 1;
    cfg_clk = ~cfg_clk;
    #(PERIOD_NS / 2.0);
    clk = 0;
    #(PERIOD_NS / 2.0);
  end

  spc_top dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tdd_strobe   (1'b0),
    .tdd_context  (tdd_context),
    .dfe0_valid   (1'b0),
    .dfe0_i       (dfe_data),
    .dfe0_q       (dfe_data),
    .dfe1_valid   (1'b0),
    .dfe1_i       (dfe_data),
    .dfe1_q       (dfe_data),
    .dfe2_valid   (1'b0),
    .dfe2_i       (dfe_data),
    .dfe2_q       (dfe_data),
    .dfe3_valid   (1'b0),
    .dfe3_i       (dfe_data),
    .dfe3_q       (dfe_data),
    .out0_valid   (out0_valid),
    .out0_i       (out_i[0]),
    .out0_q       (out_q[0]),
    .out1_valid   (out1_valid),
    .out1_i       (out_i[1]),
    .out1_q       (out_q[1]),
    .out2_valid   (out2_valid),
    .out2_i       (out_i[2]),
    .out2_q       (out_q[2]),
    .out3_valid   (out3_valid),
    .out3_i       (out_i[3]),
    .out3_q       (out_q[3]),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_awaddr (axi_address),
    .s_axi_awprot (axi_prot),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (wready),
    .s_axi_wdata  (axi_data),
    .s_axi_wstrb  (axi_strobes),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (1'b1),
    .s_axi_bresp  (bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_araddr (axi_address),
    .s_axi_arprot (axi_prot),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (1'b1),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp)
  );

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      // In a netlist, scan_out is the last scan flop of each chain, which
      // with scan_en low holds a data register that has no reset; the RTL
      // ties it low. It is checked at RTL only.
      if ($isunknown({out0_valid, out1_valid, out2_valid, out3_valid})
          || $isunknown({awready, wready, arready, bvalid, bresp, rvalid, rresp})
`ifndef XCHECK_NETLIST
          || $isunknown(scan_out)
`endif
          ) begin
        errors++;
        if (errors <= 10) begin
          $error("cycle %0d: unknown control output: out valid %b%b%b%b, aw %b w %b ar %b, b %b %b, r %b %b, scan_out %b",
                 cycle, out0_valid, out1_valid, out2_valid, out3_valid, awready, wready, arready,
                 bvalid, bresp, rvalid, rresp, scan_out);
        end
      end
    end
    $display("xcheck: %0d cycles after reset, %0d with an unknown control output", CHECK_CYCLES, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
