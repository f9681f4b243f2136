module spc_axi_slave (
  input  logic        cfg_clk,
  input  logic        reset_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        answer_valid,
  input  logic [1:0]  answer_resp,
  input  logic [31:0] answer_rdata
);

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_addr;
  logic        busy;
  logic        busy_write;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        idle;
  logic        start_write;
  logic        start_read;

  // protection bits are not used
  logic unused_prot;
  assign unused_prot = ^{s_axi_awprot, s_axi_arprot};

  // pin handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done = s_axi_bvalid & s_axi_bready;
  assign r_done = s_axi_rvalid & s_axi_rready;

  // a held beat is freed when its response is taken, so one transaction runs at a time
  assign aw_full_next = aw_take | (aw_full & ~b_done);
  assign w_full_next = w_take | (w_full & ~b_done);
  assign ar_full_next = ar_take | (ar_full & ~r_done);

  // register slice at the pins
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      s_axi_awready <= ~aw_full_next;
      s_axi_wready <= ~w_full_next;
      s_axi_arready <= ~ar_full_next;
    end
  end

  // an empty slot follows the pins, so the valid pins drive no enables
  always_ff @(posedge cfg_clk) begin
    if (s_axi_awready) begin
      aw_addr <= s_axi_awaddr;
    end

    if (s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end

    if (s_axi_arready) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // start one access, a write ahead of a read
  assign idle = ~busy & ~s_axi_bvalid & ~s_axi_rvalid;
  assign start_write = idle & aw_full & w_full;
  assign start_read = idle & ar_full & ~(aw_full & w_full);

  assign access_valid = start_write | start_read;
  assign access_write = start_write;
  assign access_addr = start_write ? aw_addr : ar_addr;
  assign access_wdata = w_data;
  assign access_wstrb = w_strb;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      busy_write <= 1'b0;
    end else if (access_valid) begin
      busy <= 1'b1;
      busy_write <= start_write;
    end else if (answer_valid) begin
      busy <= 1'b0;
    end
  end

  // responses
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
    end else if (answer_valid & busy & busy_write) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= answer_resp;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= 32'h0;
    end else if (answer_valid & busy & ~busy_write) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= answer_resp;
      s_axi_rdata <= answer_rdata;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
