module spc_axi_master (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        reset_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import spc_bench_pkg::*;

  localparam int TIMEOUT = 1000;

  // write order: 0 address and data together, 1 address first, 2 data first
  int order = 0;
  int ready_delay = 0;

  // the slave's readies follow the pin within 6 cfg_clk cycles, as they
  // must rise after it (interface, resets)
  localparam int RESET_ALLOWANCE = 6;

  // configuration cycles since reset_n fell or rose, and whether the master was reset
  int reset_cycles = 0;

  // set once a reset has acted: a gate-level run starts from a random state
  bit reset_acted = 0;
  int free_cycles = 0;
  bit [2:0] ready_seen = 0;
  bit aborted = 0;
  int write_outstanding = 0;
  int read_outstanding = 0;
  int accepted_count = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 0;
  end

  // inputs change half a core cycle after a configuration edge, outputs are
  // sampled half a core cycle before the next one
  task automatic drive_point();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b1);
  endtask

  task automatic sample_point();
    do begin
      @(negedge clk);
    end while (cfg_clk !== 1'b0);
  endtask

  // a master in reset drops its requests at once
  always @(negedge reset_n) begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    aborted = 1;
    write_outstanding = 0;
    read_outstanding = 0;
  end

  always @(posedge cfg_clk) begin
    if (!reset_n) begin
      reset_cycles = reset_cycles + 1;
      free_cycles = 0;
    end else begin
      reset_cycles = 0;
      free_cycles = free_cycles + 1;
    end
  end

  // no transfer accepted and no response given while the slave is in reset,
  // and every holder empty and ready once it is out with nothing outstanding
  always begin
    sample_point();
    if (!reset_n) begin
      ready_seen = 0;
    end else begin
      ready_seen |= {arready === 1'b1, wready === 1'b1, awready === 1'b1};
      if (free_cycles == RESET_ALLOWANCE && ready_seen != 3'b111) begin
        fail($sformatf("axi readies not all up %0d cycles after cfg_rst_n (ar w aw seen %b)", RESET_ALLOWANCE, ready_seen));
      end
    end
    if (reset_n && free_cycles >= RESET_ALLOWANCE && write_outstanding == 0 && read_outstanding == 0
        && !awvalid && !wvalid && !arvalid) begin
      if (awready !== 1'b1 || wready !== 1'b1 || arready !== 1'b1) begin
        fail($sformatf("axi ready low with nothing outstanding (aw %b w %b ar %b)", awready, wready, arready));
      end
    end
    if (!reset_n && reset_cycles >= RESET_ALLOWANCE) begin
      reset_acted = 1;
    end
    if (reset_acted && rvalid === 1'b1 && rresp !== 2'b00 && rdata !== 32'h0) begin
      fail($sformatf("axi read data %h with error response %0d", rdata, rresp));
    end
    if (!reset_n && reset_cycles >= RESET_ALLOWANCE) begin
      if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1) begin
        fail($sformatf("axi ready high during cfg_rst_n (aw %b w %b ar %b)", awready, wready, arready));
      end
      if (bvalid === 1'b1 || rvalid === 1'b1) begin
        fail($sformatf("axi response during cfg_rst_n (b %b r %b)", bvalid, rvalid));
      end
    end
    if (reset_n && bvalid === 1'b1 && write_outstanding == 0) begin
      fail("axi write response with no write outstanding");
    end
    if (reset_n && rvalid === 1'b1 && read_outstanding == 0) begin
      fail("axi read response with no read outstanding");
    end
  end

  task automatic wait_reset_free();
    while (reset_n !== 1'b1) begin
      drive_point();
    end
  endtask

  // returns 0 in ok when a reset ended the access
  task automatic write(input int address, input bit [31:0] data, input bit [3:0] strobes,
                       output int response, output bit ok);
    bit address_done;
    bit data_done;
    bit address_next;
    bit data_next;
    int waited;
    int delay;

    wait_reset_free();
    drive_point();
    aborted = 0;
    write_outstanding++;
    awaddr = 16'(address);
    wdata = data;
    wstrb = strobes;
    address_done = 0;
    data_done = 0;
    if (order != 2) begin
      awvalid = 1;
    end
    if (order != 1) begin
      wvalid = 1;
    end
    waited = 0;
    while (!(address_done && data_done)) begin
      sample_point();
      address_next = awvalid && awready === 1'b1;
      data_next = wvalid && wready === 1'b1;
      drive_point();
      if (aborted) begin
        ok = 0;
        response = -1;
        return;
      end
      if (address_next) begin
        address_done = 1;
        awvalid = 0;
        accepted_count++;
      end
      if (data_next) begin
        data_done = 1;
        wvalid = 0;
      end
      if (address_done && !data_done) begin
        wvalid = 1;
      end
      if (data_done && !address_done) begin
        awvalid = 1;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("axi write to %h not accepted", address));
        ok = 0;
        response = -1;
        return;
      end
    end

    delay = ready_delay;
    bready = (delay == 0);
    waited = 0;
    forever begin
      sample_point();
      if (bvalid === 1'b1 && bready) begin
        response = int'(bresp);
        drive_point();
        bready = 0;
        if (write_outstanding > 0) write_outstanding--;
        ok = !aborted;
        return;
      end
      drive_point();
      if (aborted) begin
        ok = 0;
        response = -1;
        return;
      end
      if (delay > 0) begin
        delay--;
      end
      bready = (delay == 0);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("axi write to %h got no response", address));
        ok = 0;
        response = -1;
        return;
      end
    end
  endtask

  task automatic read(input int address, output bit [31:0] data, output int response, output bit ok);
    int waited;
    int delay;

    wait_reset_free();
    drive_point();
    aborted = 0;
    read_outstanding++;
    araddr = 16'(address);
    arvalid = 1;
    waited = 0;
    forever begin
      sample_point();
      if (arready === 1'b1) begin
        drive_point();
        arvalid = 0;
        break;
      end
      drive_point();
      if (aborted) begin
        ok = 0;
        response = -1;
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("axi read of %h not accepted", address));
        ok = 0;
        response = -1;
        return;
      end
    end
    if (aborted) begin
      ok = 0;
      response = -1;
      return;
    end
    accepted_count++;

    delay = ready_delay;
    rready = (delay == 0);
    waited = 0;
    forever begin
      sample_point();
      if (rvalid === 1'b1 && rready) begin
        response = int'(rresp);
        data = rdata;
        drive_point();
        rready = 0;
        if (read_outstanding > 0) read_outstanding--;
        ok = !aborted;
        return;
      end
      drive_point();
      if (aborted) begin
        ok = 0;
        response = -1;
        return;
      end
      if (delay > 0) begin
        delay--;
      end
      rready = (delay == 0);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("axi read of %h got no response", address));
        ok = 0;
        response = -1;
        return;
      end
    end
  endtask

  // a write and a read presented in the same cycle
  task automatic write_read(input int write_address, input bit [31:0] data, input int read_address,
                            output int write_response, output bit [31:0] read_data,
                            output int read_response, output bit read_first);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    int waited;

    wait_reset_free();
    drive_point();
    aborted = 0;
    write_outstanding++;
    read_outstanding++;
    awaddr = 16'(write_address);
    wdata = data;
    wstrb = 4'hF;
    araddr = 16'(read_address);
    awvalid = 1;
    wvalid = 1;
    arvalid = 1;
    bready = 1;
    rready = 1;
    address_done = 0;
    data_done = 0;
    read_done = 0;
    write_answered = 0;
    read_answered = 0;
    read_first = 0;
    waited = 0;
    while (!(write_answered && read_answered)) begin
      bit address_next;
      bit data_next;
      bit read_next;
      bit b_next;
      bit r_next;
      sample_point();
      address_next = awvalid && awready === 1'b1;
      data_next = wvalid && wready === 1'b1;
      read_next = arvalid && arready === 1'b1;
      b_next = bvalid === 1'b1 && bready;
      r_next = rvalid === 1'b1 && rready;
      if (b_next) begin
        write_response = int'(bresp);
      end
      if (r_next) begin
        read_response = int'(rresp);
        read_data = rdata;
        if (!write_answered && !b_next) begin
          read_first = 1;
        end
      end
      drive_point();
      if (address_next) begin
        awvalid = 0;
      end
      if (data_next) begin
        wvalid = 0;
      end
      if (read_next) begin
        arvalid = 0;
      end
      if (b_next) begin
        write_answered = 1;
        bready = 0;
        if (write_outstanding > 0) write_outstanding--;
      end
      if (r_next) begin
        read_answered = 1;
        rready = 0;
        if (read_outstanding > 0) read_outstanding--;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail("axi write and read together did not both complete");
        return;
      end
    end
  endtask

endmodule
