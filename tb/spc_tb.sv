`timescale 1ns / 1ps

module spc_tb;

  import spc_pkg::*;
  import spc_model_pkg::*;
  import spc_bench_pkg::*;

  localparam int CTRL = 'h0004;
  localparam int STATUS = 'h0008;
  localparam int CONTEXT = 'h000C;
  localparam int SCRATCH = 'h0010;
  localparam int CMD = 'h0014;
  localparam int POWER = 'h0020;
  localparam int CHAIN_BASE = 'h1000;
  localparam int CHAIN_CTRL = 'h000;
  localparam int P_INIT = 'h004;
  localparam int CHAIN_STATUS = 'h008;
  localparam int UPDATES = 'h00C;
  localparam int CHAIN_CMD = 'h010;
  localparam int WEIGHT = 'h100;
  localparam int TABLE_BASE = 'h2000;
  localparam int WAVE_BASE = 'h2800;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int READY_LIMIT = 600;
  localparam int STALL_NEAREST = 8;
  localparam int STALL_TRIALS = 40;
  localparam int UPDATE_POLL_LIMIT = 400;
  localparam int WEIGHT_SETTLE = 64;
  localparam int HELD_MARGIN = 2 * LEAD;
  localparam int RUN_TRIALS = 4;
  localparam int RUN_IDLE_CYCLES = 400;
  localparam int UPDATE_SETTLE = 100;
  localparam int CATCH_UP_LIMIT = 1000;
  localparam int RACE_BEFORE = 40;
  localparam int RACE_AFTER = 45;
  localparam int SWITCH_CMD_TRIALS = 12;
  localparam int QUEUED_FIRST = 2;
  localparam int QUEUED_TRIALS = 24;
  localparam int GUARD_FIRST = 8;
  localparam int GUARD_TRIALS = 32;
  localparam bit [31:0] DELTA_LARGE = 32'h0010_0000;
  localparam bit [31:0] DELTA_SMALL = 32'h0004_0000;
  localparam bit [31:0] DELTA_NEGATIVE = 32'h00F0_0000;

  real period_ns = 0.8138;
  string test = "workload";
  string only = "";
  bit case_ran = 0;
  string kind = "core";
  int seed = 1;
  int watchdog_cycles = 400000;

  logic clk = 0;
  logic cfg_clk = 0;
  int cycle = 0;

  // pins
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_en = 0;
  logic [SCAN_WIDTH_TOP-1:0] scan_in = '0;
  logic [SCAN_WIDTH_TOP-1:0] scan_out;
  logic tdd_strobe = 0;
  logic [1:0] tdd_context = 0;
  logic dfe_valid[CHAINS];
  logic [15:0] dfe_i[CHAINS];
  logic [15:0] dfe_q[CHAINS];
  logic out_valid[CHAINS];
  logic [15:0] out_i[CHAINS];
  logic [15:0] out_q[CHAINS];
  logic awvalid;
  logic awready;
  logic [15:0] awaddr;
  logic [2:0] awprot;
  logic wvalid;
  logic wready;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic bvalid;
  logic bready;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [15:0] araddr;
  logic [2:0] arprot;
  logic rvalid;
  logic rready;
  logic [31:0] rdata;
  logic [1:0] rresp;

  spc_model model;
  spc_spur_source source;

  // requests that the pin process applies at the next falling edge
  bit rst_target = 0;
  bit cfg_rst_target = 0;
  bit strobe_request = 0;
  int strobe_request_context = 0;
  int last_strobe_cycle = 0;
  bit edge_sample[CHAINS];

  // sample streams
  bit stream_on[CHAINS];
  int stream_next[CHAINS];
  int stream_period[CHAINS];
  int stream_stop_index[CHAINS];
  bit stream_uneven = 0;
  int stream_spread = 8;
  bit stream_reseed = 0;
  bit measure[CHAINS];

  // spurs also while a chain holds no context, counted on from the last burst
  bit spur_when_idle = 0;
  int idle_index[CHAINS];

  // outputs expected so far on each chain, which number the outputs
  int pushed[CHAINS];

  // early-burst rule: samples in flight and runs of unchanged outputs
  typedef struct {
    int in_cycle;
    int burst;
    int index;
    bit after_lead;
    bit cancelling;
    longint in_re;
    longint in_im;
  } watched_t;

  bit watch_on = 0;
  string watch_name = "";
  watched_t watched[CHAINS][$];
  int watch_burst[CHAINS];
  int watch_cancelled[CHAINS];
  int watch_run_first[CHAINS];
  int watch_run_length[CHAINS];
  string watch_label[CHAINS];
  int watch_armed[CHAINS];

  int last_update_cycle[CHAINS];
  int last_update_switch[CHAINS];
  int update_interval_max = 0;
  int midburst_count = 0;

  // core reset windows at the pins
  int core_reset_start = -1000000;
  int core_reset_end = -1000000;
  bit core_in_reset = 0;
  bit core_unsure = 0;

  // weights in use at the model, per chain and tone, from the pin cycle on
  // which each value took over
  typedef struct {
    int from_cycle;
    longint re;
    longint im;
  } held_weight_t;

  held_weight_t weight_history[CHAINS][TONES][$];
  bit [31:0] pair_re[CHAINS];
  int pair_first[CHAINS];
  int moved_pairs = 0;

  // orders taken where the specification leaves two free, once decided
  int order_counts[ORDER_LATER_DELTA + 1];

  // clocks: cfg_clk rises with every second clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      cycle = cycle + 1;
      clk = 1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  spc_top dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tdd_strobe   (tdd_strobe),
    .tdd_context  (tdd_context),
    .dfe0_valid   (dfe_valid[0]),
    .dfe0_i       (dfe_i[0]),
    .dfe0_q       (dfe_q[0]),
    .dfe1_valid   (dfe_valid[1]),
    .dfe1_i       (dfe_i[1]),
    .dfe1_q       (dfe_q[1]),
    .dfe2_valid   (dfe_valid[2]),
    .dfe2_i       (dfe_i[2]),
    .dfe2_q       (dfe_q[2]),
    .dfe3_valid   (dfe_valid[3]),
    .dfe3_i       (dfe_i[3]),
    .dfe3_q       (dfe_q[3]),
    .out0_valid   (out_valid[0]),
    .out0_i       (out_i[0]),
    .out0_q       (out_q[0]),
    .out1_valid   (out_valid[1]),
    .out1_i       (out_i[1]),
    .out1_q       (out_q[1]),
    .out2_valid   (out_valid[2]),
    .out2_i       (out_i[2]),
    .out2_q       (out_q[2]),
    .out3_valid   (out_valid[3]),
    .out3_i       (out_i[3]),
    .out3_q       (out_q[3]),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr (awaddr),
    .s_axi_awprot (awprot),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_bresp  (bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr (araddr),
    .s_axi_arprot (arprot),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp)
  );

  spc_axi_master u_axi (
    .clk     (clk),
    .cfg_clk (cfg_clk),
    .reset_n (cfg_rst_n),
    .awvalid (awvalid),
    .awready (awready),
    .awaddr  (awaddr),
    .awprot  (awprot),
    .wvalid  (wvalid),
    .wready  (wready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .bvalid  (bvalid),
    .bready  (bready),
    .bresp   (bresp),
    .arvalid (arvalid),
    .arready (arready),
    .araddr  (araddr),
    .arprot  (arprot),
    .rvalid  (rvalid),
    .rready  (rready),
    .rdata   (rdata),
    .rresp   (rresp)
  );

  spc_dfe_driver u_dfe0 (.valid(dfe_valid[0]), .sample_i(dfe_i[0]), .sample_q(dfe_q[0]));
  spc_dfe_driver u_dfe1 (.valid(dfe_valid[1]), .sample_i(dfe_i[1]), .sample_q(dfe_q[1]));
  spc_dfe_driver u_dfe2 (.valid(dfe_valid[2]), .sample_i(dfe_i[2]), .sample_q(dfe_q[2]));
  spc_dfe_driver u_dfe3 (.valid(dfe_valid[3]), .sample_i(dfe_i[3]), .sample_q(dfe_q[3]));

  spc_out_monitor #(.CHAIN(0)) u_out0 (.clk(clk), .valid(out_valid[0]), .sample_i(out_i[0]), .sample_q(out_q[0]), .cycle(cycle));
  spc_out_monitor #(.CHAIN(1)) u_out1 (.clk(clk), .valid(out_valid[1]), .sample_i(out_i[1]), .sample_q(out_q[1]), .cycle(cycle));
  spc_out_monitor #(.CHAIN(2)) u_out2 (.clk(clk), .valid(out_valid[2]), .sample_i(out_i[2]), .sample_q(out_q[2]), .cycle(cycle));
  spc_out_monitor #(.CHAIN(3)) u_out3 (.clk(clk), .valid(out_valid[3]), .sample_i(out_i[3]), .sample_q(out_q[3]), .cycle(cycle));

  // per chain helpers
  function automatic void driver_send(int chain, longint value_i, longint value_q);
    case (chain)
      0: u_dfe0.send(value_i, value_q);
      1: u_dfe1.send(value_i, value_q);
      2: u_dfe2.send(value_i, value_q);
      default: u_dfe3.send(value_i, value_q);
    endcase
  endfunction

  function automatic void driver_idle(int chain);
    case (chain)
      0: u_dfe0.idle();
      1: u_dfe1.idle();
      2: u_dfe2.idle();
      default: u_dfe3.idle();
    endcase
  endfunction

  function automatic void monitor_push(int chain, expected_t item);
    case (chain)
      0: u_out0.push(item);
      1: u_out1.push(item);
      2: u_out2.push(item);
      default: u_out3.push(item);
    endcase
  endfunction

  function automatic void monitor_note_update(int chain, int tag, int in_cycle, int index);
    case (chain)
      0: u_out0.note_update(tag, in_cycle, index);
      1: u_out1.note_update(tag, in_cycle, index);
      2: u_out2.note_update(tag, in_cycle, index);
      default: u_out3.note_update(tag, in_cycle, index);
    endcase
  endfunction

  // samples already sent may be dropped by a core reset
  function automatic void monitor_optional_from(int chain, int in_cycle);
    case (chain)
      0: foreach (u_out0.queue[position]) if (u_out0.queue[position].in_cycle >= in_cycle) u_out0.queue[position].optional = 1;
      1: foreach (u_out1.queue[position]) if (u_out1.queue[position].in_cycle >= in_cycle) u_out1.queue[position].optional = 1;
      2: foreach (u_out2.queue[position]) if (u_out2.queue[position].in_cycle >= in_cycle) u_out2.queue[position].optional = 1;
      default: foreach (u_out3.queue[position]) if (u_out3.queue[position].in_cycle >= in_cycle) u_out3.queue[position].optional = 1;
    endcase
  endfunction

  function automatic int monitor_required_left(int chain);
    case (chain)
      0: return u_out0.required_left();
      1: return u_out1.required_left();
      2: return u_out2.required_left();
      default: return u_out3.required_left();
    endcase
  endfunction

  function automatic real monitor_depth(int chain);
    case (chain)
      0: return u_out0.depth_db();
      1: return u_out1.depth_db();
      2: return u_out2.depth_db();
      default: return u_out3.depth_db();
    endcase
  endfunction

  function automatic int monitor_measured(int chain);
    case (chain)
      0: return u_out0.measured;
      1: return u_out1.measured;
      2: return u_out2.measured;
      default: return u_out3.measured;
    endcase
  endfunction

  // the meters' expected values come from the samples seen at the pins
  function automatic void take_power(int chain);
    case (chain)
      0: begin model.power[0] = u_out0.power; u_out0.power = 0; end
      1: begin model.power[1] = u_out1.power; u_out1.power = 0; end
      2: begin model.power[2] = u_out2.power; u_out2.power = 0; end
      default: begin model.power[3] = u_out3.power; u_out3.power = 0; end
    endcase
  endfunction

  function automatic void monitor_clear_depth(int chain);
    case (chain)
      0: u_out0.clear_depth();
      1: u_out1.clear_depth();
      2: u_out2.clear_depth();
      default: u_out3.clear_depth();
    endcase
  endfunction

  function automatic void prune(int chain);
    model.prune(chain, pushed[chain]);
  endfunction

  // the latest ancestors of a candidate, for the output monitor
  function automatic void lineage(int chain, int serial, int choice, inout expected_t item);
    spc_chain_model list[$];
    model.candidates(chain, list);
    for (int position = 0; position < LINEAGE; position++) begin
      item.choice_ancestor[choice * LINEAGE + position] = -1;
      item.choice_parting[choice * LINEAGE + position] = 0;
    end
    foreach (list[candidate]) begin
      if (list[candidate].serial == serial) begin
        int count;
        count = list[candidate].ancestor_serial.size();
        for (int position = 0; position < LINEAGE && position < count; position++) begin
          item.choice_ancestor[choice * LINEAGE + position] = list[candidate].ancestor_serial[count - 1 - position];
          item.choice_parting[choice * LINEAGE + position] = list[candidate].ancestor_parting[count - 1 - position];
        end
      end
    end
  endfunction

  // one sample at the pins, with its expected output
  function automatic void make_sample(int chain, int pin_cycle);
    cplx_t d;
    cplx_t result;
    cplx_t out_old;
    cplx_t out_new;
    cplx_t values[$];
    int serials[$];
    int tag;
    int tag_before;
    int switches_before;
    bit forked;
    bit differ;
    expected_t item;
    spc_chain_model chain_model;

    prune(chain);
    chain_model = model.chains[chain];
    if (!model.settle(pin_cycle)) begin
      fail($sformatf("bench: chain %0d sample at cycle %0d comes while a pending switch is open", chain, pin_cycle));
    end
    if (chain_model.active) begin
      d = source.next(model.basis, chain, 1, chain_model.context_id, chain_model.index);
      idle_index[chain] = chain_model.index + 1;
    end else begin
      d = source.next(model.basis, chain, spur_when_idle, chain_model.context_id, idle_index[chain]);
      idle_index[chain]++;
    end
    driver_send(chain, d.re, d.im);

    // refused while the core is in reset
    if (pin_cycle >= core_reset_start + 4 && (core_in_reset || pin_cycle < core_reset_end + 2)) begin
      return;
    end

    item.index = chain_model.active ? chain_model.index : -1;
    tag_before = chain_model.update_tag;
    switches_before = model.bursts;
    result = model.sample(chain, pin_cycle, d, pushed[chain], values, serials, out_old, out_new, tag);
    forked = values.size() > 1;
    differ = 0;
    foreach (values[position]) begin
      differ |= values[position].re != result.re || values[position].im != result.im;
    end
    if (values.size() > MAX_CHOICES) begin
      spc_chain_model alone[$];
      fail($sformatf("bench: chain %0d sample at cycle %0d has %0d choices, more than %0d", chain, pin_cycle,
                     values.size(), MAX_CHOICES));
      differ = 0;
      alone.push_back(model.chains[chain]);
      model.keep(chain, alone);
    end
    item.in_cycle = pin_cycle;
    item.in_re = d.re;
    item.in_im = d.im;
    item.re = result.re;
    item.im = result.im;
    item.optional = pin_cycle < core_reset_end + 16 || core_in_reset;
    item.tag = (tag >= 0 && !forked) ? switches_before * 100000 + tag : -1;
    item.old_re = out_old.re;
    item.old_im = out_old.im;
    item.new_re = out_new.re;
    item.new_im = out_new.im;
    item.measure = measure[chain];
    item.spur_power = source.last_power;
    item.number = pushed[chain];
    item.choices = differ ? values.size() : 0;
    for (int choice = 0; choice < item.choices; choice++) begin
      item.choice_re[choice] = values[choice].re;
      item.choice_im[choice] = values[choice].im;
      item.choice_serial[choice] = serials[choice];
      lineage(chain, serials[choice], choice, item);
    end
    monitor_push(chain, item);
    pushed[chain]++;
    if (watch_on) begin
      watch_push(chain, pin_cycle, switches_before, item.index,
                 model.switched && pin_cycle - model.burst_cycle >= BURST_LEAD,
                 chain_model.active && !chain_model.stopping && chain_model.cancel_en, d);
    end

    if (!forked && chain_model.update_tag != tag_before && chain_model.update_tag >= 0) begin
      monitor_note_update(chain, switches_before * 100000 + chain_model.update_tag, pin_cycle, item.index);
      if (last_update_switch[chain] == switches_before) begin
        if (pin_cycle - last_update_cycle[chain] > update_interval_max) begin
          update_interval_max = pin_cycle - last_update_cycle[chain];
        end
      end
      last_update_cycle[chain] = pin_cycle;
      last_update_switch[chain] = switches_before;
    end

    if (stream_stop_index[chain] >= 0 && item.index == stream_stop_index[chain]) begin
      stream_on[chain] = 0;
      stream_stop_index[chain] = -1;
    end
  endfunction

  // once a sample past the lead is cancelled, no two samples in a row of its
  // burst may leave unchanged. a cancelled sample whose replica rounds to zero
  // also equals its input, so the check wants adapted weights.
  function automatic void watch_push(int chain, int pin_cycle, int burst, int index, bit after_lead,
                                     bit cancelling, cplx_t d);
    watched_t entry;
    entry.in_cycle = pin_cycle;
    entry.burst = burst;
    entry.index = index;
    entry.after_lead = after_lead;
    entry.cancelling = cancelling;
    entry.in_re = d.re;
    entry.in_im = d.im;
    watched[chain].push_back(entry);
  endfunction

  function automatic void watch_close(int chain);
    if (watch_cancelled[chain] >= 0 && watch_run_length[chain] >= 2) begin
      fail($sformatf("%s: chain %0d samples %0d to %0d leave unchanged, %0d in a row, after sample %0d of the burst was cancelled past the lead",
                     watch_label[chain], chain, watch_run_first[chain], watch_run_first[chain] + watch_run_length[chain] - 1,
                     watch_run_length[chain], watch_cancelled[chain]));
    end
    watch_run_length[chain] = 0;
  endfunction

  function automatic void watch_output(int chain, watched_t entry, longint got_re, longint got_im);
    bit unchanged;
    unchanged = got_re == entry.in_re && got_im == entry.in_im;

    // a new burst, or one that no longer cancels, starts over
    if (entry.burst != watch_burst[chain] || !entry.cancelling || entry.index < 0) begin
      watch_close(chain);
      watch_burst[chain] = entry.burst;
      watch_cancelled[chain] = -1;
    end
    if (!entry.cancelling || entry.index < 0) begin
      return;
    end

    if (!unchanged) begin
      watch_close(chain);
      if (watch_cancelled[chain] < 0 && entry.after_lead) begin
        watch_cancelled[chain] = entry.index;
        watch_label[chain] = watch_name;
        watch_armed[chain]++;
      end
    end else if (watch_cancelled[chain] >= 0) begin
      if (watch_run_length[chain] == 0) begin
        watch_run_first[chain] = entry.index;
      end
      watch_run_length[chain]++;
    end
  endfunction

  function automatic void watch_start(string name);
    watch_name = name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      watched[chain].delete();
      watch_burst[chain] = -1;
      watch_cancelled[chain] = -1;
      watch_run_length[chain] = 0;
      watch_armed[chain] = 0;
    end
    watch_on = 1;
  endfunction

  // after drain(), so that every watched sample has left
  function automatic void watch_finish();
    for (int chain = 0; chain < CHAINS; chain++) begin
      watch_close(chain);
      if (watch_armed[chain] == 0) begin
        fail($sformatf("%s: chain %0d cancelled no sample past the lead, so the early-burst rule was not checked",
                       watch_name, chain));
      end
      watched[chain].delete();
    end
    watch_on = 0;
  endfunction

  always @(negedge clk) begin
    int in_cycle;
    in_cycle = cycle + 1 - (PIN_TO_CHAIN + CHAIN_LATENCY + CHAIN_TO_PIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      while (watched[chain].size() > 0 && watched[chain][0].in_cycle < in_cycle) begin
        void'(watched[chain].pop_front());
      end
      if (watch_on && out_valid[chain] === 1'b1 && watched[chain].size() > 0
          && watched[chain][0].in_cycle == in_cycle) begin
        watch_output(chain, watched[chain].pop_front(), signed16(out_i[chain]), signed16(out_q[chain]));
      end
    end
  end

  // pin process: resets, strobe and samples change at the falling edge
  always @(negedge clk) begin
    int pin_cycle;
    bit edge_now[CHAINS];
    pin_cycle = cycle + 1;

    // +seed seeds only the test's own process, so a case that wants its
    // spacing to follow it seeds this process's draws too
    if (stream_reseed) begin
      void'($urandom(seed));
      stream_reseed = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      edge_now[chain] = 0;
    end

    if (rst_n && !rst_target) begin
      core_reset_start = pin_cycle;
      core_in_reset = 1;
      core_unsure = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        monitor_optional_from(chain, pin_cycle - 16);
      end
      model.core_reset();
    end
    if (!rst_n && rst_target) begin
      core_reset_end = pin_cycle;
      core_in_reset = 0;
    end
    rst_n = rst_target;

    if (cfg_rst_n && !cfg_rst_target) begin
      model.cfg_reset();
    end
    cfg_rst_n = cfg_rst_target;

    if (strobe_request) begin
      tdd_strobe = 1;
      tdd_context = 2'(strobe_request_context);
      if (!model.strobe(pin_cycle, strobe_request_context)) begin
        fail($sformatf("bench: strobe at cycle %0d has no defined outcome", pin_cycle));
      end
      last_strobe_cycle = pin_cycle;
      strobe_request = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        edge_now[chain] = edge_sample[chain];
        edge_sample[chain] = 0;
      end

      // streams that run across a strobe pause at its edge and resume at
      // the lead, because a burst that begins early is cancelled again only
      // once the basis generator catches up, which is not fixed at the pins
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (stream_on[chain] && stream_next[chain] < pin_cycle + BURST_LEAD + chain) begin
          stream_next[chain] = pin_cycle + BURST_LEAD + chain;
        end
      end
    end else begin
      tdd_strobe = 0;
      tdd_context = 2'($urandom);
    end

    // a sample on the strobe's edge is the new burst's first
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_now[chain]) begin
        make_sample(chain, pin_cycle);
      end else if (stream_on[chain] && pin_cycle >= stream_next[chain]) begin
        make_sample(chain, pin_cycle);
        stream_next[chain] = pin_cycle + stream_period[chain];
        if (stream_uneven) begin
          stream_next[chain] += $urandom % stream_spread;
        end
      end else begin
        driver_idle(chain);
      end
    end

    note_weights(pin_cycle);
  end

  function automatic void note_weights(int pin_cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      spc_chain_model chain_model;
      chain_model = model.chains[chain];
      for (int tone = 0; tone < TONES; tone++) begin
        cplx_t value;
        int last;
        value = chain_model.weights[chain_model.context_id][tone];
        last = weight_history[chain][tone].size() - 1;
        if (last < 0 || weight_history[chain][tone][last].re != value.re
            || weight_history[chain][tone][last].im != value.im) begin
          // Push through a copy. Sign-off's simulator loses the earlier
          // entries on a push in place into a queue of an array whose size is
          // not a power of two.
          held_weight_t history[$];
          history = weight_history[chain][tone];
          history.push_back('{pin_cycle, value.re, value.im});
          weight_history[chain][tone] = history;
        end
      end
    end
  endfunction

  // test steps act at a rising edge, so the pin process sees them next
  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic strobe(int context_id);
    @(posedge clk);
    strobe_request = 1;
    strobe_request_context = context_id;
    @(posedge clk);
  endtask

  // start a stream so that its first sample reaches the pins at pin_cycle
  function automatic void start_stream(int chain, int pin_cycle);
    stream_on[chain] = 1;
    stream_next[chain] = pin_cycle;
    stream_period[chain] = 5;
    stream_stop_index[chain] = -1;
  endfunction

  function automatic void stop_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_on[chain] = 0;
      stream_stop_index[chain] = -1;
    end
  endfunction

  function automatic bit streams_idle();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stream_on[chain]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // stop each stream at sample u + A after an update sample u, so that the
  // new weights are in use, and 6 or more samples before the following
  // update sample, whose set the chain may take up to 5 samples ahead. At
  // K = 10 (A = 10) the stop may have to move past more than one update.
  task automatic pause_quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stream_on[chain]) begin
        int following;
        int gap;
        stream_stop_index[chain] = model.chains[chain].next_update + APPLY_POINT;
        if (model.chains[chain].next_update - model.chains[chain].index < 2) begin
          stream_stop_index[chain] += 16;
        end
        following = model.chains[chain].next_update;
        gap = model.chains[chain].next_gap;
        forever begin
          while (following <= stream_stop_index[chain]) begin
            following += gap;
            gap = 31 - gap;
          end
          if (following - stream_stop_index[chain] >= 6) begin
            break;
          end
          stream_stop_index[chain] = following + APPLY_POINT;
        end
      end
    end
    while (!streams_idle()) begin
      step();
    end
    step(120);
  endtask

  // stop streams at sample index last, counted from the next update sample
  task automatic stop_at(int offset_from_update);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (stream_on[chain]) begin
        stream_stop_index[chain] = model.chains[chain].next_update + offset_from_update;
        if (stream_stop_index[chain] < model.chains[chain].index + 2) begin
          stream_stop_index[chain] += 31;
        end
      end
    end
    while (!streams_idle()) begin
      step();
    end
  endtask

  function automatic void resume_streams(int pin_cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      start_stream(chain, pin_cycle + chain);
    end
  endfunction

  task automatic wait_index(int chain, int index);
    while (model.chains[chain].index < index) begin
      step();
    end
  endtask

  task automatic wait_cycle(int pin_cycle);
    while (cycle < pin_cycle) begin
      step();
    end
  endtask

  // register access against the model
  function automatic bit core_target(int address);
    if (address == CTRL || address == STATUS || address == CONTEXT || address == CMD) begin
      return 1;
    end
    if (address >= POWER && address < POWER + 4 * CHAINS) begin
      return 1;
    end
    return address >= CHAIN_BASE && address < WAVE_BASE + 'h400;
  endfunction

  task automatic reg_write(int address, bit [31:0] data, bit [3:0] strobes = 4'hF);
    int response;
    int expected;
    bit ok;
    u_axi.write(address, data, strobes, response, ok);
    if (!ok) begin
      return;
    end
    if (core_unsure && core_target(address) && response == RESP_SLVERR) begin
      return;
    end
    model.write(address, data, strobes, expected);
    if (!response_ok(response, expected)) begin
      fail($sformatf("write %h data %h strobes %h: response %0d, expected %0d", address, data, strobes, response, expected));
    end
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int response;
    bit ok;
    string message;
    u_axi.read(address, data, response, ok);
    if (!ok) begin
      return;
    end
    if (core_unsure && core_target(address) && response == RESP_SLVERR) begin
      return;
    end
    if (address >= POWER && address < POWER + 4 * CHAINS) begin
      take_power((address - POWER) / 4);
    end
    if (address >= CHAIN_BASE && address < TABLE_BASE) begin
      prune((address - CHAIN_BASE) / 'h400);
    end
    message = model.read_check(address, data, response);
    if (message != "") begin
      fail(message);
    end
  endtask

  task automatic check_read(int address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    int response;
    bit ok;
    u_axi.read(address, data, response, ok);
    if (!ok || response != RESP_OKAY || ((data ^ expected) & mask) != 0) begin
      fail($sformatf("read %h: response %0d data %h, expected okay %h", address, response, data, expected));
    end
  endtask

  task automatic expect_response(bit write, int address, int expected, bit [31:0] data = 0, bit [3:0] strobes = 4'hF);
    int response;
    bit [31:0] read_data;
    bit ok;
    if (write) begin
      u_axi.write(address, data, strobes, response, ok);
    end else begin
      u_axi.read(address, read_data, response, ok);
    end
    if (!ok || !response_ok(response, expected)) begin
      fail($sformatf("%s %h: response %0d, expected %0d", write ? "write" : "read", address, response, expected));
    end
  endtask

  // core targets answer slverr until every chain has initialized p
  task automatic wait_core_ready();
    bit [31:0] data;
    int response;
    bit ok;
    int start;
    start = cycle;
    forever begin
      u_axi.read(CHAIN_BASE + CHAIN_CTRL, data, response, ok);
      if (ok && response == RESP_OKAY) begin
        break;
      end
      if (ok && response != RESP_SLVERR) begin
        fail($sformatf("core target answered %0d while coming out of reset", response));
      end
      if (cycle - start > READY_LIMIT) begin
        fail("core did not become ready after reset");
        break;
      end
    end
    core_unsure = 0;
  endtask

  // run at the chains is either value from the start of the write to its
  // response, which comes once the new value has reached every partition
  task automatic set_run(bit value);
    model.run_opening(value);
    reg_write(CTRL, value);
    model.run_settled(model.run_register);
    step(24);
  endtask

  // software's quarter-wave table, written to every table at once
  task automatic write_quarter_wave();
    for (int index = 0; index < 256; index++) begin
      reg_write(WAVE_BASE + 4 * index, quarter_wave_entry(index));
    end
  endtask

  // distinct tones, no two of one chain within 1/32 turn per 16 samples, in a
  // plan that keeps P below its ceiling; partner is the offset of a tone drawn
  // with the candidate, or 0. found falls when the plan so far leaves no room,
  // and the caller then draws the chain's plan again.
  localparam int PLAN_TRIES = 64;

  function automatic bit [31:0] distinct_frequency(bit [31:0] taken[$], bit [31:0] plan[$],
                                                   bit [31:0] partner, output bit found);
    bit [31:0] candidate;
    bit clash;
    int tries;
    tries = 0;
    do begin
      candidate = $urandom;
      tries++;
      clash = 0;
      foreach (taken[position]) begin
        bit [27:0] distance;
        distance = 28'(candidate - taken[position]);
        if (distance < 28'h080_0000 || distance > 28'hF80_0000) begin
          clash = 1;
        end
      end
      if (!clash) begin
        bit [31:0] trial[$];
        trial = plan;
        trial.push_back(candidate);
        if (partner != 0) begin
          trial.push_back(candidate + partner);
        end
        clash = plan_peak(trial) >= PLAN_P_LIMIT;
      end
    end while (clash && tries < PLAN_TRIES);
    found = !clash;
    return candidate;
  endfunction

  task automatic write_tone(int context_id, int chain, int tone, bit [31:0] frequency, bit [31:0] start);
    int address;
    address = TABLE_BASE + 8 * int'(table_word(context_id, chain, tone));
    reg_write(address, frequency);
    reg_write(address + 4, start);
  endtask

  task automatic write_context(int context_id);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] taken[$];
      bit found;
      do begin
        taken.delete();
        found = 1;
        for (int tone = 0; tone < TONES && found; tone++) begin
          bit [31:0] frequency;
          frequency = distinct_frequency(taken, taken, 0, found);
          taken.push_back(frequency);
          write_tone(context_id, chain, tone, frequency, $urandom);
        end
      end while (!found);
      source.randomize_amplitudes(chain, context_id, 900.0);
    end
  endtask

  task automatic boot(int contexts);
    rst_target = 0;
    cfg_rst_target = 0;
    step(40);
    u_out0.judging = 1;
    u_out1.judging = 1;
    u_out2.judging = 1;
    u_out3.judging = 1;
    rst_target = 1;
    cfg_rst_target = 1;
    step(2);
    wait_core_ready();
    write_quarter_wave();
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      if (contexts[context_id]) begin
        write_context(context_id);
      end
    end
  endtask

  task automatic check_chain_state(int chain);
    bit [31:0] data;
    reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
    reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, data);
    for (int tone = 0; tone < TONES; tone++) begin
      reg_read(CHAIN_BASE + 'h400 * chain + WEIGHT + 8 * tone, data);
      reg_read(CHAIN_BASE + 'h400 * chain + WEIGHT + 8 * tone + 4, data);
    end
  endtask

  task automatic check_power(int chain);
    bit [31:0] data;
    reg_read(POWER + 4 * chain, data);
  endtask

  task automatic check_depth(int chain, real least);
    real depth;
    depth = monitor_depth(chain);
    if (monitor_measured(chain) < 50) begin
      fail($sformatf("chain %0d: only %0d samples measured for depth", chain, monitor_measured(chain)));
    end else if (depth < least) begin
      fail($sformatf("chain %0d: cancellation depth %0.1f dB, below %0.1f dB", chain, depth, least));
    end else begin
      $display("chain %0d: cancellation depth %0.1f dB over %0d samples", chain, depth, monitor_measured(chain));
    end
  endtask

  task automatic measure_depth(int samples);
    for (int chain = 0; chain < CHAINS; chain++) begin
      monitor_clear_depth(chain);
      measure[chain] = 1;
    end
    step(5 * samples);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure[chain] = 0;
    end
  endtask

  task automatic drain();
    step(60);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (monitor_required_left(chain) != 0) begin
        fail($sformatf("chain %0d: %0d expected samples never left", chain, monitor_required_left(chain)));
      end
    end
  endtask

  // sustained workload: all chains at full rate with updates running
  task automatic test_workload();
    int first_pin;
    real per_sample;
    int latency;
    int update_latency;

    boot(4'b0011);
    reg_write(CHAIN_BASE + 'h400 * 1 + CHAIN_CTRL, 32'h0000_0403);
    reg_write(CHAIN_BASE + 'h400 * 2 + CHAIN_CTRL, 32'h0000_0503);
    reg_write(CHAIN_BASE + 'h400 * 3 + CHAIN_CTRL, 32'h0000_0503);
    set_run(1);
    strobe(1);
    first_pin = last_strobe_cycle + BURST_LEAD;
    resume_streams(first_pin);
    u_out0.rate_on = 1;
    u_out1.rate_on = 1;
    u_out2.rate_on = 1;
    u_out3.rate_on = 1;
    wait_index(3, 2500);
    measure_depth(300);
    u_out0.rate_on = 0;
    u_out1.rate_on = 0;
    u_out2.rate_on = 0;
    u_out3.rate_on = 0;
    pause_quiet();
    drain();

    // figures of the sustained part, printed before the register checks
    per_sample = real'(u_out0.last_output - u_out0.first_output) / real'(u_out0.outputs - 1);
    per_sample = max_real(per_sample, real'(u_out1.last_output - u_out1.first_output) / real'(u_out1.outputs - 1));
    per_sample = max_real(per_sample, real'(u_out2.last_output - u_out2.first_output) / real'(u_out2.outputs - 1));
    per_sample = max_real(per_sample, real'(u_out3.last_output - u_out3.first_output) / real'(u_out3.outputs - 1));
    latency = max_int(max_int(u_out0.latency_max, u_out1.latency_max), max_int(u_out2.latency_max, u_out3.latency_max));
    update_latency = max_int(max_int(u_out0.update_latency_max, u_out1.update_latency_max),
                             max_int(u_out2.update_latency_max, u_out3.update_latency_max));
    $display("FIGURE cycles_per_sample %0.2f", per_sample);
    $display("FIGURE cycles_per_update %0d", update_interval_max);
    $display("FIGURE sample_latency_cycles %0d", latency);
    $display("FIGURE update_latency_cycles %0d", update_latency);
    $display("updates pinned at the output pins: %0d %0d %0d %0d", u_out0.pinned_updates,
             u_out1.pinned_updates, u_out2.pinned_updates, u_out3.pinned_updates);
    if (u_out0.pinned_updates + u_out1.pinned_updates + u_out2.pinned_updates + u_out3.pinned_updates < 20) begin
      fail("too few updates were seen taking effect at the output pins");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_depth(chain, 30.0);
      check_chain_state(chain);
      check_power(chain);
    end

    // second burst on the other context, from warm weights of the first
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 300);
    pause_quiet();
    strobe(1);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 200);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      check_power(chain);
    end
  endtask

  function automatic real max_real(real a, real b);
    return a > b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // register map and axi4-lite responses
  task automatic register_map();
    bit [31:0] data;
    int write_response;
    int read_response;
    bit read_first;
    int unmapped[$];
    longint power_sum[CHAINS];
    int response;
    bit ok;

    boot(4'b0011);

    // identity, reset values, scratch
    check_read('h0000, 32'h5350_C000 + TONES);
    check_read(CTRL, 0);
    check_read(STATUS, 0);
    check_read(CONTEXT, 0);
    check_read(SCRATCH, 0);
    foreach (model.chains[chain]) begin
      check_read(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, 32'h0000_0603);
      check_read(CHAIN_BASE + 'h400 * chain + P_INIT, 32'h0010_0000);
      check_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 0);
      check_read(CHAIN_BASE + 'h400 * chain + UPDATES, 0);
      check_chain_state(chain);
    end
    for (int order = 0; order < 3; order++) begin
      u_axi.order = order;
      u_axi.ready_delay = order;
      reg_write(SCRATCH, 32'hA5A5_5A5A ^ order);
      reg_read(SCRATCH, data);
      reg_write(CHAIN_BASE + 'h400 * order + P_INIT, 32'h0012_3450 + order);
      reg_read(CHAIN_BASE + 'h400 * order + P_INIT, data);
    end
    u_axi.order = 0;
    u_axi.ready_delay = 0;
    reg_write(SCRATCH, 32'hFFFF_FFFF);
    reg_read(SCRATCH, data);
    reg_write(SCRATCH, 32'h0000_0000);
    reg_read(SCRATCH, data);

    // partial strobes are refused and write nothing
    reg_write(SCRATCH, 32'h1234_5678);
    reg_write(SCRATCH, 32'hFFFF_FFFF, 4'h1);
    reg_write(SCRATCH, 32'hFFFF_FFFF, 4'h7);
    reg_write(SCRATCH, 32'hFFFF_FFFF, 4'h0);
    reg_write(CHAIN_BASE + P_INIT, 32'h0000_0001, 4'hE);
    reg_write(TABLE_BASE + 4, 32'h0000_0001, 4'h3);
    reg_read(SCRATCH, data);
    reg_read(CHAIN_BASE + P_INIT, data);
    reg_read(TABLE_BASE + 4, data);

    // unmapped addresses
    unmapped = '{'h0018, 'h001C, 'h0030, 'h0100, 'h0FFC, 'h1014, 'h10FC, 'h1100 + 8 * TONES, 'h13FC,
                 'h1814, 'h1FFC, TABLE_END, 'h27FC, 'h2C00, 'h3000, 'h8000, 'hFFFC};
    foreach (unmapped[position]) begin
      expect_response(0, unmapped[position], RESP_DECERR);
      expect_response(1, unmapped[position], RESP_DECERR, 32'hFFFF_FFFF);
    end

    // read-only registers keep their value
    reg_write('h0000, 32'h0);
    reg_write(CONTEXT, 32'h3);
    reg_write(CHAIN_BASE + 'h400 + UPDATES, 32'hFFFF);
    reg_write(CHAIN_BASE + 'h800 + WEIGHT, 32'h7FFF);
    reg_write(POWER + 4, 32'h1);
    check_read('h0000, 32'h5350_C000 + TONES);
    reg_read(CONTEXT, data);
    reg_read(CHAIN_BASE + 'h400 + UPDATES, data);
    reg_read(CHAIN_BASE + 'h800 + WEIGHT, data);

    // a write and a read pending together: the write goes first
    u_axi.write_read(SCRATCH, 32'hCAFE_0001, SCRATCH, write_response, data, read_response, read_first);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != 32'hCAFE_0001 || read_first) begin
      fail($sformatf("scratch write and read together: %0d %0d %h read first %0b", write_response, read_response, data, read_first));
    end
    model.scratch = 32'hCAFE_0001;
    u_axi.write_read(CHAIN_BASE + 'h400 * 3 + P_INIT, 32'h0000_4321, CHAIN_BASE + 'h400 * 3 + P_INIT,
                     write_response, data, read_response, read_first);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || data != 32'h0000_4321 || read_first) begin
      fail($sformatf("p_init write and read together: %0d %0d %h read first %0b", write_response, read_response, data, read_first));
    end
    model.chains[3].p_init = 'h4321;
    foreach (model.chains[chain]) begin
      reg_write(CHAIN_BASE + 'h400 * chain + P_INIT, 32'h0010_0000);
    end

    // tables read back, the context words of the two contexts that boot wrote
    for (int index = 0; index < 256; index += 51) begin
      reg_read(WAVE_BASE + 4 * index, data);
    end
    reg_read(WAVE_BASE + 4 * 255, data);
    for (int word = 0; word < 8 * TONES; word += 7) begin
      reg_read(TABLE_BASE + 8 * word, data);
      reg_read(TABLE_BASE + 8 * word + 4, data);
    end

    // table writes while running: quarter-wave and current context refused
    set_run(1);
    reg_write(WAVE_BASE + 4 * 3, 32'h0);
    reg_write(TABLE_BASE + 8 * 5, 32'h0101_0101);
    reg_write(TABLE_BASE + 8 * 5 + 4, 32'h0202_0202);
    reg_read(TABLE_BASE + 8 * 5, data);
    reg_read(TABLE_BASE + 8 * 5 + 4, data);
    write_tone(3, 1, 2, 32'h0303_0303, 32'h0404_0404);
    reg_read(TABLE_BASE + 8 * int'(table_word(3, 1, 2)), data);
    reg_read(TABLE_BASE + 8 * int'(table_word(3, 1, 2)) + 4, data);

    // early samples set early_sample; rw1c. the burst ends before the lead,
    // because the later samples of a burst that began early are not fixed
    strobe(0);
    resume_streams(last_strobe_cycle + 20);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_stop_index[chain] = (BURST_LEAD - 20 - CHAINS) / 5;
    end
    while (!streams_idle()) begin
      step();
    end
    reg_read(CHAIN_BASE + CHAIN_STATUS, data);
    if (data[STATUS_EARLY] !== 1'b1) begin
      fail("early_sample not set by samples ahead of the lead");
    end
    reg_write(CHAIN_BASE + CHAIN_STATUS, 32'h0);
    reg_read(CHAIN_BASE + CHAIN_STATUS, data);
    reg_write(CHAIN_BASE + CHAIN_STATUS, 32'hF);
    reg_read(CHAIN_BASE + CHAIN_STATUS, data);
    wait_cycle(last_strobe_cycle + BURST_LEAD);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 60);

    // a table write during a burst
    reg_write(TABLE_BASE + 8 * int'(table_word(0, 2, 1)), 32'h0);
    reg_write(TABLE_BASE + 8 * int'(table_word(0, 2, 1)) + 4, 32'h0);
    reg_write(WAVE_BASE + 4 * 100, 32'h0);

    // read-to-clear power at every phase, while samples flow: nothing lost or counted twice
    pause_quiet();
    drain();
    foreach (model.chains[chain]) begin
      check_power(chain);
      power_sum[chain] = 0;
    end
    resume_streams(cycle + 3);
    for (int access = 0; access < 24; access++) begin
      step(access % 10);
      u_axi.read(POWER + 4 * (access % CHAINS), data, response, ok);
      if (!ok || response != RESP_OKAY) begin
        fail($sformatf("power read answered %0d", response));
      end
      power_sum[access % CHAINS] += data;
    end
    pause_quiet();
    drain();
    foreach (model.chains[chain]) begin
      u_axi.read(POWER + 4 * chain, data, response, ok);
      power_sum[chain] += data;
      take_power(chain);
      if (power_sum[chain] != model.power[chain]) begin
        fail($sformatf("chain %0d: power read in pieces sums to %0d, expected %0d", chain, power_sum[chain], model.power[chain]));
      end
      model.power[chain] = 0;
      check_power(chain);
    end

    // commands act once, issued at varied phases; the last two trials run
    // with gaps between samples, first without adaptation
    for (int trial = 0; trial < 8; trial++) begin
      step(trial);
      if (trial % 2 == 0) begin
        reg_write(CMD, 32'h1 << (trial % CHAINS) | 32'h4 >> (trial % 3));
      end else begin
        reg_write(CHAIN_BASE + 'h400 * (trial % CHAINS) + CHAIN_CMD, 32'h1);
      end
      if (trial == 2) begin
        reg_write(CHAIN_BASE + P_INIT, 32'h0004_0000);
        reg_write(CHAIN_BASE + CHAIN_CMD, 32'h1);
        reg_write(CHAIN_BASE + 'h400 + CHAIN_CTRL, 32'h0000_0301);
        reg_write(CHAIN_BASE + 'h800 + CHAIN_CTRL, 32'h0000_0C02);
      end
      if (trial == 4) begin
        reg_write(CHAIN_BASE + 'h400 + CHAIN_CTRL, 32'h0000_0603);
        reg_write(CHAIN_BASE + 'h800 + CHAIN_CTRL, 32'h0000_0203);
      end
      if (trial >= 6) begin
        foreach (model.chains[chain]) begin
          reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, trial == 6 ? 32'h0000_0601 : 32'h0000_0603);
        end
        stream_uneven = 1;
      end
      resume_streams(cycle + 3);

      // new weights that are ready before the replica of update sample
      // u + A - 1 starts still wait for sample u + A
      if (trial == 7) begin
        stop_at(5);
        step(100);
        resume_streams(cycle + 3);
      end
      wait_index(0, model.chains[0].index + 40);
      pause_quiet();
    end
    stream_uneven = 0;
    drain();
    foreach (model.chains[chain]) begin
      check_chain_state(chain);
      check_power(chain);
    end

    // back-to-back strobes: pending, then replaced
    strobe(1);
    strobe(0);
    strobe(1);
    step(2 * BURST_LEAD);
    check_read(CONTEXT, 1, 32'h33);
    reg_read(STATUS, data);
    if (data[0] !== 1'b1) begin
      fail("strobe_replaced not set by back-to-back strobes");
    end
    reg_write(STATUS, 32'h0);
    reg_read(STATUS, data);
    reg_write(STATUS, 32'h1);
    reg_read(STATUS, data);
    resume_streams(cycle + 3);
    wait_index(0, 80);
    pause_quiet();
    drain();

    // tables may be written again once stopped
    set_run(0);
    reg_read(WAVE_BASE + 4 * 100, data);
    reg_read(WAVE_BASE + 4 * 3, data);
    reg_write(WAVE_BASE + 4 * 3, quarter_wave_entry(3));
    reg_read(WAVE_BASE + 4 * 3, data);
    reg_read(TABLE_BASE + 8 * 5 + 4, data);

    table_stalls();

  endtask

  // A quarter-wave read during a burst takes a cycle of the basis generator
  // below K = 10, which can fall between two beats of a set, and at K = 10 it
  // is refused. The reads start at swept times before an update sample of
  // chain 0, so that one of them splits that chain's update set before its
  // last beat.
  task automatic table_stalls();
    bit [31:0] data;
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 40);
    for (int trial = 0; trial < STALL_TRIALS; trial++) begin
      int update;
      update = update_ahead(0, STALL_NEAREST + trial + 10, 0);
      wait_cycle(index_cycle(0, update) - STALL_NEAREST - trial - 2);
      reg_read(WAVE_BASE + 4 * trial, data);
    end
    pause_quiet();
    drain();
    set_run(0);
  endtask

  // strobes at every cycle offset of an update, burst ends, back-to-back strobes
  task automatic switch_offsets();
    int context_id;
    int target;
    int target_cycle;
    bit [31:0] data;

    boot(4'b0111);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 70);

    // chain h sees the strobe h cycles earlier relative to its own samples
    context_id = 1;
    for (int offset = -8; offset <= 88; offset += 4) begin
      target = model.chains[0].next_update;
      if (target - model.chains[0].index < 3) begin
        target = model.chains[0].next_update + model.chains[0].next_gap;
      end
      target_cycle = stream_next[0] + 5 * (target - model.chains[0].index);
      wait_cycle(target_cycle + offset - 2);
      strobe(context_id);
      context_id = (context_id + 1) % 3;
      wait_index(0, 47);
    end
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'hF);
    end
    resume_streams(cycle + 3);

    // a burst that ends 7 samples before an update sample leaves it untaken
    wait_index(0, 50);
    stop_at(-7);
    step(20);
    strobe(2);
    step(20);
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      if (data[STATUS_ABANDONED] !== 1'b0) begin
        fail($sformatf("chain %0d: update_abandoned set by a burst ending 7 samples before its update sample", chain));
      end
    end
    resume_streams(last_strobe_cycle + BURST_LEAD);

    // a burst that ends just before an update sample abandons the update
    wait_index(0, 50);
    stop_at(-1);
    step(20);
    strobe(1);
    step(20);
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      if (data[STATUS_ABANDONED] !== 1'b1) begin
        fail($sformatf("chain %0d: update_abandoned not set by a burst ending before its update sample", chain));
      end
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'hF);
    end
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 61);

    // a burst that ends on its update sample finishes the update
    stop_at(0);
    step(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 50);
    pause_quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end

    // back-to-back strobes, one cycle apart and a few apart
    strobe(2);
    strobe(1);
    strobe(0);
    step(2 * BURST_LEAD);
    check_read(CONTEXT, 0, 32'h33);
    reg_read(STATUS, data);
    resume_streams(cycle + 3);
    wait_index(0, 50);
    pause_quiet();
    strobe(1);
    step(4);
    strobe(2);
    step(2 * BURST_LEAD);
    check_read(CONTEXT, 2, 32'h33);
    reg_read(STATUS, data);
    resume_streams(cycle + 3);
    wait_index(0, 80);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      check_power(chain);
    end

  endtask

  // bursts at the minimum lead and one cycle under it
  task automatic lead_bursts();
    bit [31:0] data;
    boot(4'b0011);

    // two table entries whose first-order correction saturates either way
    reg_write(WAVE_BASE + 4 * 17, 32'h7FFF_7FFF);
    reg_write(WAVE_BASE + 4 * 99, 32'h8000_8000);
    set_run(1);
    for (int trial = 0; trial < 4; trial++) begin
      strobe(trial % 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        start_stream(chain, last_strobe_cycle + BURST_LEAD - ((chain + trial) % 2));
      end
      wait_index(0, 62);
      pause_quiet();
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
        if (data[STATUS_EARLY] !== 1'((chain + trial) % 2)) begin
          fail($sformatf("chain %0d: early_sample %0b with first sample %0d cycles after the strobe",
                         chain, data[STATUS_EARLY], BURST_LEAD - ((chain + trial) % 2)));
        end
        reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'hF);
      end
    end

    // a lone sample on the strobe's edge is early and uses up set 0 alone,
    // so the switch has sent the sets of the samples that come after the lead
    for (int chain = 0; chain < CHAINS; chain++) begin
      edge_sample[chain] = 1;
    end
    strobe(0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      start_stream(chain, last_strobe_cycle + 2 * BURST_LEAD + chain);
    end
    wait_index(0, 40);
    pause_quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      if (data[STATUS_EARLY] !== 1'b1) begin
        fail($sformatf("chain %0d: early_sample not set by a sample on the strobe's edge", chain));
      end
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'hF);
    end
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end

    // full-scale samples, passed unchanged, saturate the meters
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, 32'h0000_0602);
      check_power(chain);
      source.randomize_amplitudes(chain, 0, 100000.0);
      source.randomize_amplitudes(chain, 1, 100000.0);
    end
    resume_streams(cycle + 3);
    wait_index(0, model.chains[0].index + 1000);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      reg_read(POWER + 4 * chain, data);
      if (data != 32'hFFFF_FFFF) begin
        fail($sformatf("chain %0d: power meter %h after full-scale samples, expected saturated", chain, data));
      end
    end

  endtask

  // tones 15.36 MHz apart, which the 15/16 update schedule tells apart
  task automatic test_spaced();
    boot(4'b0000);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] taken[$];
      bit [31:0] plan[$];
      bit found;
      do begin
        taken.delete();
        plan.delete();
        found = 1;
        for (int tone = 0; tone < TONES && found; tone += 2) begin
          bit [31:0] frequency;
          bit [31:0] partner;
          partner = 32'h1000_0000 * (1 + tone / 2);
          frequency = distinct_frequency(taken, plan, partner, found);
          taken.push_back(frequency);
          plan.push_back(frequency);
          plan.push_back(frequency + partner);
          write_tone(0, chain, tone, frequency, $urandom);
          write_tone(0, chain, tone + 1, frequency + partner, $urandom);
        end
      end while (!found);
      source.randomize_amplitudes(chain, 0, 900.0);
    end
    reg_write(CHAIN_BASE + 'h000 + CHAIN_CTRL, 32'h0000_0403);
    reg_write(CHAIN_BASE + 'h400 + CHAIN_CTRL, 32'h0000_0403);
    reg_write(CHAIN_BASE + 'h800 + CHAIN_CTRL, 32'h0000_0503);
    reg_write(CHAIN_BASE + 'hC00 + CHAIN_CTRL, 32'h0000_0603);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 2700);
    measure_depth(300);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_depth(chain, 30.0);
      check_chain_state(chain);
      if (model.chains[chain].status[STATUS_CEILING] || model.chains[chain].status[STATUS_GUARD]) begin
        fail($sformatf("chain %0d: guards acted on tones that the schedule separates", chain));
      end
    end
  endtask

  // numerical guards: negative p_init, identical tones, p at its ceiling
  task automatic guard_plans();
    bit [31:0] data;
    bit [31:0] frequency;
    boot(4'b0001);
    frequency = 32'h0765_4321;
    write_tone(0, 1, 1, frequency, 32'h1111_0000);
    write_tone(0, 1, 2, frequency, 32'h7777_0000);
    reg_write(CHAIN_BASE + 'h000 + P_INIT, 32'h00F0_0000);
    reg_write(CHAIN_BASE + 'h000 + CHAIN_CMD, 32'h1);
    reg_write(CHAIN_BASE + 'h800 + P_INIT, 32'h0040_0000);
    reg_write(CMD, 32'h4);
    reg_write(CHAIN_BASE + 'h000 + CHAIN_CTRL, 32'h0000_0403);
    reg_write(CHAIN_BASE + 'h400 + CHAIN_CTRL, 32'h0000_0403);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 400);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
    reg_read(CHAIN_BASE + CHAIN_STATUS, data);
    if (data[STATUS_GUARD] !== 1'b1) begin
      fail("den_guard not set with a negative p");
    end
    reg_read(CHAIN_BASE + 'h800 + CHAIN_STATUS, data);
    if (data[STATUS_CEILING] !== 1'b1) begin
      fail("ceiling_hit not set with p at its ceiling");
    end

    // recovery with a positive p_init
    reg_write(CHAIN_BASE + 'h000 + P_INIT, 32'h0010_0000);
    reg_write(CMD, 32'h1);
    reg_write(CHAIN_BASE + CHAIN_STATUS, 32'hF);
    resume_streams(cycle + 3);
    wait_index(0, model.chains[0].index + 1200);
    measure_depth(300);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_depth(chain, 30.0);
      check_chain_state(chain);
      check_power(chain);
    end
    reg_read(CHAIN_BASE + CHAIN_STATUS, data);
    if (data[STATUS_GUARD] !== 1'b0) begin
      fail("den_guard set again after p was made positive");
    end

  endtask

  // bank of the upper-triangle entry (first, second), first < second
  function automatic int entry_bank(int first, int second);
    return (first + second + second / PAIRS) % PAIRS;
  endfunction

  // Two equal tones half a turn apart leave one direction unexcited, so P
  // grows along it until a diagonal reaches the ceiling. The clamp then leaves
  // the pair's off-diagonal entry above the ceiling while every diagonal is
  // below it, which ceiling_hit must not count. Chain h's pair lies in bank
  // K/2 - 1 - (h mod K/2), so the chains cover the banks in turn, all of them
  // up to K = 8. The pairs at K = 8 are those that sign-off runs. At other K each
  // chain takes the first pair in row order that lies in its bank and that
  // no earlier chain took.
  task automatic test_ceiling();
    int first[CHAINS] = '{1, 4, 0, 0};
    int second[CHAINS] = '{2, 5, 1, 7};
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bank;
      bit found;
      bank = PAIRS - 1 - chain % PAIRS;
      found = TONES == 8;
      for (int row = 0; row < TONES && !found; row++) begin
        for (int column = row + 1; column < TONES && !found; column++) begin
          bit taken;
          taken = 0;
          for (int earlier = 0; earlier < chain; earlier++) begin
            taken |= first[earlier] == row && second[earlier] == column;
          end
          if (entry_bank(row, column) == bank && !taken) begin
            first[chain] = row;
            second[chain] = column;
            found = 1;
          end
        end
      end
      if (!found || second[chain] >= TONES || entry_bank(first[chain], second[chain]) != bank) begin
        fail($sformatf("bench: chain %0d has no tone pair in bank %0d", chain, bank));
      end
      $display("ceiling: chain %0d takes tones %0d and %0d, entry in bank %0d", chain, first[chain], second[chain], bank);
    end
    boot(4'b0001);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] frequency;
      bit [31:0] start;
      frequency = 32'h0765_4321 + 32'h1234_5678 * chain;
      start = $urandom;
      write_tone(0, chain, first[chain], frequency, start);
      write_tone(0, chain, second[chain], frequency, start + 32'h8000_0000);
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, 32'h0000_0003 + 32'h100 * (2 + chain % 2));
    end
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 1500);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      check_power(chain);
      if (!model.chains[chain].status[STATUS_CEILING]) begin
        fail($sformatf("chain %0d: p did not reach its ceiling with equal tones", chain));
      end
    end
  endtask

  // Register, table and context accesses at random phases of the sample
  // period while every chain streams at full rate. A lost basis cycle shows
  // as a sample that leaves uncancelled, which the model's comparison
  // catches, and every response is held to the model's rule for the tone count.
  task automatic midburst_accesses(int rounds);
    bit [31:0] data;
    int chain;
    int tone;
    int index;
    for (int round = 0; round < rounds; round++) begin
      chain = round % CHAINS;
      tone = (round / CHAINS) % TONES;
      index = $urandom_range(0, 255);

      // top and chain registers
      step($urandom_range(0, 9));
      reg_write(SCRATCH, $urandom);
      reg_read(SCRATCH, data);
      reg_read(CONTEXT, data);
      reg_write(CTRL, 32'h1);
      step($urandom_range(0, 9));
      reg_write(CHAIN_BASE + 'h400 * chain + P_INIT, 32'(model.chains[chain].p_init));
      reg_read(CHAIN_BASE + 'h400 * chain + P_INIT, data);
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, {20'h0, 4'(model.chains[chain].forget_m), 6'h0,
                                                          model.chains[chain].adapt_en,
                                                          model.chains[chain].cancel_en});
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, data);

      // quarter-wave table: writes refused, reads by the tone count's rule
      step($urandom_range(0, 9));
      reg_read(WAVE_BASE + 4 * index, data);
      reg_write(WAVE_BASE + 4 * index, quarter_wave_entry(index));
      reg_read(WAVE_BASE + 4 * ((index + 128) % 256), data);

      // context table: another context written and read back, the current one refused
      step($urandom_range(0, 9));
      write_tone(2, chain, tone, $urandom, $urandom);
      reg_read(TABLE_BASE + 8 * table_word(2, chain, tone), data);
      reg_read(TABLE_BASE + 8 * table_word(2, chain, tone) + 4, data);
      reg_read(TABLE_BASE + 8 * table_word(model.current_context, chain, tone) + 4, data);
      write_tone(model.current_context, chain, tone, $urandom, $urandom);
      reg_read(TABLE_BASE + 8 * (TABLE_WINDOW_WORDS - 1), data);
      midburst_count++;
    end
  endtask

  // accesses in mid-burst on context 0, a plan for context 3 written during
  // that burst, and a burst on context 3
  task automatic test_midburst();
    boot(4'b0001);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 40);
    midburst_accesses(3 * CHAINS * 2);
    write_context(3);
    midburst_accesses(CHAINS * 2);
    if (!stream_on[0] || !stream_on[3]) begin
      fail("midburst: a stream stopped during the accesses");
    end
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end

    strobe(3);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 40);
    midburst_accesses(CHAINS * 2);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      check_power(chain);
    end
    set_run(0);
    $display("midburst: %0d rounds of accesses during bursts at K = %0d", midburst_count, TONES);
  endtask

  task automatic reset_pulse(bit core, bit configuration);
    int length;
    length = CORE_RESET_CYCLES;
    if (configuration) begin
      length = 2 * CFG_RESET_CYCLES;
    end
    @(posedge clk);
    if (core) begin
      rst_target = 0;
    end
    if (configuration) begin
      cfg_rst_target = 0;
    end
    step(length);
    if (core) begin
      rst_target = 1;
    end
    if (configuration) begin
      cfg_rst_target = 1;
    end
  endtask

  // accesses in the first configuration cycle after a reset ends
  task automatic after_reset(bit core, bit configuration);
    bit [31:0] data;
    int response;
    bit ok;
    if (core) begin
      u_axi.read(CHAIN_BASE + 'h400 + CHAIN_CTRL, data, response, ok);
      if (!ok || response != RESP_SLVERR) begin
        fail($sformatf("core target read right after rst_n answered %0d, expected slverr", response));
      end
    end
    u_axi.read(SCRATCH, data, response, ok);
    if (!ok || response != RESP_OKAY || data != model.scratch) begin
      fail($sformatf("scratch read right after reset: %0d %h, expected okay %h", response, data, model.scratch));
    end
    if (core) begin
      wait_core_ready();
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_read(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, 32'h0000_0603);
        check_read(CHAIN_BASE + 'h400 * chain + UPDATES, 0);
      end
    end else begin
      check_read(CHAIN_BASE + 'h400 + CHAIN_CTRL, 32'h0000_0603);
    end
    // run is a core-domain register: cfg_rst_n alone keeps it
    if (core) begin
      check_read(CTRL, 0);
    end else begin
      check_read(CTRL, model.run_register);
    end
    if (configuration) begin
      check_read(SCRATCH, 0);
    end
  endtask

  // the streams pause over the strobe, whose edge no sample shares here
  task automatic restart_bursts();
    set_run(0);
    set_run(1);
    stop_streams();
    strobe($urandom % 2);
    resume_streams(last_strobe_cycle + BURST_LEAD);
  endtask

  // the weight value in use at the model on a pin cycle
  function automatic held_weight_t held_at(int chain, int tone, int pin_cycle);
    held_weight_t found;
    found = '{0, 0, 0};
    for (int position = 0; position < weight_history[chain][tone].size(); position++) begin
      if (weight_history[chain][tone][position].from_cycle <= pin_cycle) begin
        found = weight_history[chain][tone][position];
      end
    end
    return found;
  endfunction

  // The chain takes a new value some cycles after the model does, up to a
  // whole switch later, so a value counts as held for HELD_MARGIN cycles
  // after the model replaced it.
  function automatic bit held_pair(int chain, int tone, bit [31:0] re, bit [31:0] im, int first, int last);
    int count;
    count = weight_history[chain][tone].size();
    for (int position = 0; position < count; position++) begin
      held_weight_t entry;
      int replaced;
      entry = weight_history[chain][tone][position];
      replaced = last;
      if (position + 1 < count) begin
        replaced = weight_history[chain][tone][position + 1].from_cycle;
      end
      if (entry.from_cycle <= last && replaced + HELD_MARGIN >= first
          && 32'(entry.re) == re && 32'(entry.im) == im) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // pin cycle from which the model held the latest value with this half, or -1
  function automatic int held_since(int chain, int tone, bit imaginary, bit [31:0] half);
    int since;
    since = -1;
    for (int position = 0; position < weight_history[chain][tone].size(); position++) begin
      if (32'(imaginary ? weight_history[chain][tone][position].im : weight_history[chain][tone][position].re) == half) begin
        since = weight_history[chain][tone][position].from_cycle;
      end
    end
    return since;
  endfunction

  // a weight read whose timing the model cannot place; the model still
  // keeps the record of the last weight read
  task automatic weight_read(int chain, int offset, output bit [31:0] data);
    bit [31:0] ignored;
    int response;
    int expected;
    bit ok;
    u_axi.read(CHAIN_BASE + 'h400 * chain + offset, data, response, ok);
    if (!ok || response != RESP_OKAY) begin
      fail($sformatf("weight_pairs: chain %0d read %h answered %0d", chain, offset, response));
    end
    model.chains[chain].read(offset, ignored, expected);
  endtask

  task automatic pair_open(int chain, int tone);
    pair_first[chain] = cycle;
    weight_read(chain, WEIGHT + 8 * tone, pair_re[chain]);
  endtask

  // both halves of one weight value, whatever came between them
  task automatic pair_close(string row, int chain, int tone);
    bit [31:0] im;
    int start;
    start = cycle;
    weight_read(chain, WEIGHT + 8 * tone + 4, im);
    if (!held_pair(chain, tone, pair_re[chain], im, pair_first[chain], cycle + 1)) begin
      fail($sformatf("weight_pairs row '%s': chain %0d WEIGHT_%0d read re %h then im %h, not the halves of one weight value that the chain held (re held from cycle %0d, im from cycle %0d)",
                     row, chain, tone, pair_re[chain], im, held_since(chain, tone, 0, pair_re[chain]),
                     held_since(chain, tone, 1, im)));
    end
    if (held_at(chain, tone, start).im != held_at(chain, tone, pair_first[chain]).im) begin
      moved_pairs++;
    end
  endtask

  // a weight read in a quiet chain, against the model's captured or live value
  task automatic expect_weight(string row, int chain, int offset);
    spc_chain_model chain_model;
    bit [31:0] data;
    bit [31:0] expected_data;
    bit [31:0] live;
    bit captured;
    int response;
    int expected;
    bit ok;
    chain_model = model.chains[chain];
    captured = offset[2] && chain_model.last_weight_read == offset - 4;
    if (offset[2]) begin
      live = 32'(chain_model.weights[chain_model.context_id][(offset - WEIGHT) / 8].im);
    end else begin
      live = 32'(chain_model.weights[chain_model.context_id][(offset - WEIGHT) / 8].re);
    end
    u_axi.read(CHAIN_BASE + 'h400 * chain + offset, data, response, ok);
    chain_model.read(offset, expected_data, expected);
    if (!ok || response != RESP_OKAY || data != expected_data) begin
      fail($sformatf("weight_pairs row '%s': chain %0d read %h answered %0d data %h, expected the %s value %h (captured %h, live %h)",
                     row, chain, offset, response, data, captured ? "captured" : "live", expected_data,
                     32'(chain_model.captured_im), live));
    end
  endtask

  // a row tells the captured value from the live one only if they differ
  function automatic void expect_moved(string row, int chain, int tone);
    spc_chain_model chain_model;
    chain_model = model.chains[chain];
    if (chain_model.captured_im == chain_model.weights[chain_model.context_id][tone].im) begin
      fail($sformatf("weight_pairs row '%s': chain %0d WEIGHT_%0d.im did not move, so the row shows nothing", row, chain, tone));
    end
  endfunction

  // every chain through a few updates, stopped with the new weights in use
  task automatic adapt();
    resume_streams(cycle + 3);
    wait_index(0, model.chains[0].index + 40);
    pause_quiet();
  endtask

  task automatic wait_update(int chain);
    bit [31:0] first;
    bit [31:0] data;
    int response;
    bit ok;
    int start;
    start = cycle;
    u_axi.read(CHAIN_BASE + 'h400 * chain + UPDATES, first, response, ok);
    do begin
      u_axi.read(CHAIN_BASE + 'h400 * chain + UPDATES, data, response, ok);
      if (cycle - start > UPDATE_POLL_LIMIT) begin
        fail($sformatf("weight_pairs: chain %0d UPDATES stayed at %0d", chain, first));
        return;
      end
    end while (data == first);
    step(WEIGHT_SETTLE);
  endtask

  // WEIGHT_k.re and WEIGHT_k.im read as pairs, split across updates, a
  // switch and a CMD, and the record of the last weight read
  task automatic test_weight_pairs();
    int tone;
    int other;
    int half;
    bit [31:0] data;
    longint before_reset[CHAINS];

    boot(4'b0011);
    set_run(1);

    // context 1 adapts first, so that the switch below restores weights
    // that differ from context 0's
    strobe(1);
    resume_streams(last_strobe_cycle + LEAD);
    wait_index(0, 80);
    pause_quiet();
    strobe(0);
    resume_streams(last_strobe_cycle + LEAD);
    wait_index(0, 40);

    // pairs back to back, then split across an update, while adapting
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (tone = 0; tone < TONES; tone++) begin
        pair_open(chain, tone);
        pair_close("pair while adapting", chain, tone);
      end
    end
    moved_pairs = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (tone = 0; tone < TONES; tone++) begin
        pair_open(chain, tone);
        wait_update(chain);
        pair_close("pair split across an update", chain, tone);
      end
    end
    $display("weight_pairs: %0d of %0d pairs split across a change of the imaginary part", moved_pairs, CHAINS * TONES);
    if (moved_pairs < CHAINS * TONES / 2) begin
      fail($sformatf("weight_pairs: only %0d pairs split across a change of the imaginary part", moved_pairs));
    end

    // split across a cmd
    pause_quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pair_open(chain, (chain + 1) % TONES);
    end
    reg_write(CMD, 32'hF);
    adapt();
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_moved("pair split across a CMD", chain, (chain + 1) % TONES);
      pair_close("pair split across a CMD", chain, (chain + 1) % TONES);
    end

    // split across a switch, back to context 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      pair_open(chain, (chain + 2) % TONES);
    end
    strobe(1);
    resume_streams(last_strobe_cycle + LEAD);
    wait_index(0, 30);
    pause_quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_moved("pair split across a switch", chain, (chain + 2) % TONES);
      pair_close("pair split across a switch", chain, (chain + 2) % TONES);
    end

    // another k between the halves
    half = TONES / 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_weight("re of another k between", chain, WEIGHT + 8 * chain);
    end
    adapt();
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_moved("re of another k between", chain, chain);
      expect_weight("re of another k between", chain, WEIGHT + 8 * ((chain + half) % TONES));
      expect_weight("re of another k between", chain, WEIGHT + 8 * chain + 4);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_weight("im of another k between", chain, WEIGHT + 8 * ((chain + half) % TONES));
    end
    adapt();
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_moved("im of another k between", chain, (chain + half) % TONES);
      expect_weight("im of another k between", chain, WEIGHT + 8 * chain + 4);
      expect_weight("im of another k between", chain, WEIGHT + 8 * ((chain + half) % TONES) + 4);
    end

    // a second im read
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_weight("second im read", chain, WEIGHT + 8 * (TONES - 1 - chain));
    end
    adapt();
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_moved("second im read", chain, TONES - 1 - chain);
      expect_weight("second im read", chain, WEIGHT + 8 * (TONES - 1 - chain) + 4);
      expect_weight("second im read", chain, WEIGHT + 8 * (TONES - 1 - chain) + 4);
    end

    // other registers, other chains and writes keep the capture
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_weight("other register between", chain, WEIGHT + 8 * ((chain + 1) % TONES));
    end
    adapt();
    for (int chain = 0; chain < CHAINS; chain++) begin
      other = CHAIN_BASE + 'h400 * ((chain + 1) % CHAINS);
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, data);
      reg_read(CHAIN_BASE + 'h400 * chain + P_INIT, data);
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, data);
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_CMD, data);
      reg_write(CHAIN_BASE + 'h400 * chain + P_INIT, 32'h0010_0000);
      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'h0);
      reg_write(CHAIN_BASE + 'h400 * chain + WEIGHT + 8 * ((chain + 1) % TONES), 32'h1);
      reg_write(CHAIN_BASE + 'h400 * chain + WEIGHT + 8 * ((chain + 1) % TONES) + 4, 32'h1);
      reg_read(other + CHAIN_CTRL, data);
      reg_write(other + P_INIT, 32'h0010_0000);
      reg_read(CONTEXT, data);
      reg_write(SCRATCH, 32'h5A5A_0000 + chain);
      reg_read(SCRATCH, data);
      check_power(chain);
      expect_moved("other register between", chain, (chain + 1) % TONES);
      expect_weight("other register between", chain, WEIGHT + 8 * ((chain + 1) % TONES) + 4);
    end

    // rst_n clears the record
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_weight("first im read after rst_n", chain, WEIGHT + 8 * ((chain + 2) % TONES));
      before_reset[chain] = model.chains[chain].captured_im;
    end
    reset_pulse(1, 0);
    step(2);
    wait_core_ready();
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + LEAD);
    wait_index(0, 40);
    pause_quiet();
    for (int chain = 0; chain < CHAINS; chain++) begin
      tone = (chain + 2) % TONES;
      if (model.chains[chain].weights[0][tone].im == before_reset[chain] || model.chains[chain].weights[0][tone].im == 0) begin
        fail($sformatf("weight_pairs row 'first im read after rst_n': chain %0d WEIGHT_%0d.im is %0d, which shows nothing",
                       chain, tone, model.chains[chain].weights[0][tone].im));
      end
      expect_weight("first im read after rst_n", chain, WEIGHT + 8 * tone + 4);
    end

    // cfg_rst_n alone keeps it
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_weight("im read after cfg_rst_n alone", chain, WEIGHT + 8 * ((chain + 3) % TONES));
    end
    reset_pulse(0, 1);
    u_axi.wait_reset_free();
    adapt();
    for (int chain = 0; chain < CHAINS; chain++) begin
      expect_moved("im read after cfg_rst_n alone", chain, (chain + 3) % TONES);
      expect_weight("im read after cfg_rst_n alone", chain, WEIGHT + 8 * ((chain + 3) % TONES) + 4);
    end
    drain();
  endtask

  // the next update sample of a chain from which a burst runs on for at
  // least room cycles, with the interval after it of the given length
  // (0 for either)
  function automatic int update_ahead(int chain, int room, int interval);
    int update;
    int gap;
    update = model.chains[chain].next_update;
    gap = model.chains[chain].next_gap;
    while (5 * (update - model.chains[chain].index) < room || (interval != 0 && gap != interval)) begin
      update += gap;
      gap = 31 - gap;
    end
    return update;
  endfunction

  // pin cycle of a sample index of a running stream
  function automatic int index_cycle(int chain, int index);
    return stream_next[chain] + 5 * (index - model.chains[chain].index);
  endfunction

  function automatic bit lagging(int chain);
    spc_chain_model list[$];
    prune(chain);
    model.candidates(chain, list);
    foreach (list[position]) begin
      if (list[position].active && list[position].lagging) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // count the order that each chain took once its outputs have decided it
  function automatic void tally_orders();
    for (int chain = 0; chain < CHAINS; chain++) begin
      prune(chain);
      if (model.others[chain].size() == 0 && model.chains[chain].raced) begin
        order_counts[model.chains[chain].order]++;
        model.chains[chain].raced = 0;
      end
    end
  endfunction

  function automatic void expect_decided(string name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      prune(chain);
      if (model.others[chain].size() > 0) begin
        fail($sformatf("bench: %s chain %0d ends with %0d outcomes that its outputs do not tell apart",
                       name, chain, model.others[chain].size() + 1));
      end
    end
  endfunction

  // a CMD whose order with an update the model leaves open, as the
  // specification does
  task automatic cmd_free(int address, bit [31:0] data);
    bit [CHAINS-1:0] named;
    bit [CHAINS-1:0] one;
    int response;
    bit ok;
    one = 1;
    named = address == CMD ? data[CHAINS-1:0] : one << ((address - CHAIN_BASE) / 'h400);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (named[chain]) begin
        prune(chain);
        model.cmd_start(chain, pushed[chain]);
      end
    end
    u_axi.write(address, data, 4'hF, response, ok);
    if (!ok || response != RESP_OKAY) begin
      fail($sformatf("write %h data %h: response %0d, expected %0d", address, data, response, RESP_OKAY));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (named[chain]) begin
        model.cmd_end(chain, pushed[chain]);
      end
    end
  endtask

  // a P_INIT write that may meet the last initialization of its chain
  task automatic p_init_free(int chain, bit [31:0] delta);
    reg_write(CHAIN_BASE + 'h400 * chain + P_INIT, delta);
    prune(chain);
    if (!model.delta_free(chain, pushed[chain])) begin
      fail($sformatf("bench: chain %0d P_INIT write comes after an update read the initialized P", chain));
    end
  endtask

  // Run cleared in mid-burst at several phases of an update. From the
  // response on, every sample passes unchanged and UPDATES stands still, also
  // once run is set again, until a strobe loads a context.
  task automatic test_run_clear();
    int offsets[RUN_TRIALS] = '{-20, 0, 25, 50};
    bit [31:0] data;
    bit [31:0] stopped[CHAINS];

    boot(4'b0011);
    spur_when_idle = 1;
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 300);
    for (int trial = 0; trial < RUN_TRIALS; trial++) begin
      int update;
      update = update_ahead(0, 60, 0);
      wait_cycle(index_cycle(0, update) + offsets[trial] - 2);
      set_run(0);

      // UPDATES counts an update once it completes
      step(UPDATE_SETTLE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, stopped[chain]);
      end
      step(RUN_IDLE_CYCLES);
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, data);
        if (data != stopped[chain]) begin
          fail($sformatf("run_clear: chain %0d UPDATES went from %0d to %0d while run was 0", chain, stopped[chain], data));
        end
      end

      // run set again, but no strobe yet
      set_run(1);
      step(RUN_IDLE_CYCLES);
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, data);
        if (data != stopped[chain]) begin
          fail($sformatf("run_clear: chain %0d UPDATES went from %0d to %0d with run set again and no strobe",
                         chain, stopped[chain], data));
        end
        reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      end

      strobe(trial % 2);
      wait_index(3, 60);
      pause_quiet();
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, data);
        if (data == stopped[chain]) begin
          fail($sformatf("run_clear: chain %0d UPDATES stayed at %0d after the strobe", chain, data));
        end
      end
      resume_streams(cycle + 3);
      wait_index(3, model.chains[3].index + 200);
    end
    pause_quiet();
    drain();
    spur_when_idle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
  endtask

  // After both resets, samples every 5 to 9 cycles and run set with no
  // strobe: no switch has happened, so no sample is early, and every sample
  // passes unchanged.
  task automatic test_no_switch();
    bit [31:0] data;
    int response;
    bit ok;

    boot(4'b0001);
    stream_uneven = 1;
    stream_spread = 5;
    resume_streams(cycle + 3);
    step(200);
    set_run(1);
    for (int round = 0; round < 2; round++) begin
      step(400);
      for (int chain = 0; chain < CHAINS; chain++) begin
        u_axi.read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data, response, ok);
        if (!ok || response != RESP_OKAY || data != 0) begin
          fail($sformatf("no_switch: chain %0d CHAIN_STATUS read %0d %h with run set and no switch since reset, expected 0",
                         chain, response, data));
        end
        reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'h1);
      end
    end
    stop_streams();
    step(40);
    stream_uneven = 0;
    stream_spread = 8;

    // the first strobe loads a context, cancelled from the lead on
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 60);
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
  endtask

  // A burst at full rate from the strobe's own edge, or a few cycles after
  // it, on a context with adapted weights. Its early samples use up sets that
  // the generator has not yet sent, and its later samples must be cancelled
  // again once the sets catch up, apart from single samples just after that.
  task automatic test_early_burst();
    bit [31:0] data;
    boot(4'b0010);
    watch_start("early_burst");
    set_run(1);
    strobe(1);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 200);
    pause_quiet();
    drain();

    model.catch_up_free = 1;
    edge_sample[0] = 1;
    strobe(1);
    start_stream(0, last_strobe_cycle + 5);
    for (int chain = 1; chain < CHAINS; chain++) begin
      start_stream(chain, last_strobe_cycle + chain);
    end
    while (model.chains[3].index < CATCH_UP_LIMIT
           && (lagging(0) || lagging(1) || lagging(2) || lagging(3) || model.chains[3].index < LEAD / 5)) begin
      step(5);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lagging(chain)) begin
        fail($sformatf("early_burst: chain %0d cancels no sample within %0d samples of a burst that began %0d cycles after the strobe",
                       chain, CATCH_UP_LIMIT, chain == 0 ? 0 : chain));
      end else begin
        $display("early_burst: chain %0d cancels again from sample %0d", chain, model.chains[chain].caught_index);
      end
    end
    wait_index(3, model.chains[3].index + 100);
    pause_quiet();
    drain();
    model.catch_up_free = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      if (data[STATUS_EARLY] !== 1'b1) begin
        fail($sformatf("early_burst: chain %0d early_sample not set", chain));
      end
    end
    watch_finish();
  endtask

  // bursts at one sample every 6 and every 7 cycles, chain 0 from the
  // strobe's own edge, each after a quiet period with every context adapted
  task automatic test_early_rates();
    bit [31:0] data;
    int final_index[CHAINS];
    boot(4'b1111);
    watch_start("early_rates");
    set_run(1);
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      strobe(context_id);
      resume_streams(last_strobe_cycle + BURST_LEAD);
      wait_index(3, 100);
      pause_quiet();
      drain();
    end

    model.catch_up_free = 1;
    for (int period = 6; period <= 7; period++) begin
      watch_name = $sformatf("early_rates at one sample every %0d cycles", period);
      edge_sample[0] = 1;
      strobe(period == 6 ? 2 : 1);
      start_stream(0, last_strobe_cycle + period);
      stream_period[0] = period;

      // other chains from 1, 3, 5 or 2, 4, 6 cycles after the edge
      for (int chain = 1; chain < CHAINS; chain++) begin
        start_stream(chain, last_strobe_cycle + 2 * chain + period - 7);
        stream_period[chain] = period;
      end
      while (model.chains[0].index < CATCH_UP_LIMIT
             && (lagging(0) || lagging(1) || lagging(2) || lagging(3) || cycle < last_strobe_cycle + BURST_LEAD)) begin
        step(period);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lagging(chain)) begin
          fail($sformatf("early_rates: chain %0d cancels no sample within %0d samples of a burst at one sample every %0d cycles",
                         chain, CATCH_UP_LIMIT, period));
        end else begin
          $display("early_rates: one sample every %0d cycles, chain %0d cancels again from sample %0d",
                   period, chain, model.chains[chain].caught_index);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        final_index[chain] = model.chains[chain].index + 60;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        wait_index(chain, final_index[chain]);
      end
      pause_quiet();
      drain();
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
        if (data[STATUS_EARLY] !== 1'b1) begin
          fail($sformatf("early_rates: chain %0d early_sample not set at one sample every %0d cycles", chain, period));
        end
        reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'h1);
      end
    end
    model.catch_up_free = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
    watch_finish();
  endtask

  // bursts as in early_rates, with every sample interval drawn from 5 to
  // 5 + S - 1 cycles (+spread=S)
  task automatic test_early_uneven();
    bit [31:0] data;
    int bursts = 4;
    int spread = 5;
    int final_index[CHAINS];
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("spread=%d", spread));
    if (bursts < 1 || spread < 1) begin
      fail($sformatf("early_uneven: %0d bursts at a spread of %0d cycles", bursts, spread));
      return;
    end
    boot(4'b1111);
    watch_start("early_uneven");
    set_run(1);
    for (int context_id = 0; context_id < CONTEXTS; context_id++) begin
      strobe(context_id);
      resume_streams(last_strobe_cycle + BURST_LEAD);
      wait_index(3, 100);
      pause_quiet();
      drain();
    end

    model.catch_up_free = 1;
    stream_uneven = 1;
    stream_spread = spread;
    stream_reseed = 1;
    for (int burst = 0; burst < bursts; burst++) begin
      watch_name = $sformatf("early_uneven burst %0d", burst);
      edge_sample[0] = 1;
      strobe(burst % CONTEXTS);
      $display("early_uneven burst %0d: strobe at cycle %0d", burst, last_strobe_cycle);
      start_stream(0, last_strobe_cycle + 5 + $urandom % spread);

      // other chains from 1 to 6 cycles after the edge
      for (int chain = 1; chain < CHAINS; chain++) begin
        start_stream(chain, last_strobe_cycle + chain + burst % 4);
      end
      while (model.chains[0].index < CATCH_UP_LIMIT
             && (lagging(0) || lagging(1) || lagging(2) || lagging(3) || cycle < last_strobe_cycle + BURST_LEAD)) begin
        step(5);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lagging(chain)) begin
          fail($sformatf("early_uneven: chain %0d cancels no sample within %0d samples of burst %0d",
                         chain, CATCH_UP_LIMIT, burst));
        end else begin
          $display("early_uneven burst %0d: chain %0d cancels again from sample %0d",
                   burst, chain, model.chains[chain].caught_index);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        final_index[chain] = model.chains[chain].index + 60;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        wait_index(chain, final_index[chain]);
      end
      pause_quiet();
      drain();
      for (int chain = 0; chain < CHAINS; chain++) begin
        reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
        if (data[STATUS_EARLY] !== 1'b1) begin
          fail($sformatf("early_uneven: chain %0d early_sample not set in burst %0d", chain, burst));
        end
        reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'h1);
      end
    end
    stream_uneven = 0;
    stream_spread = 8;
    model.catch_up_free = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
    watch_finish();
  endtask

  // A CMD that starts at every cycle from RACE_BEFORE cycles before an
  // update sample u of chain 0 to RACE_AFTER cycles after it, in turn a top
  // CMD to every chain, which the other chains see 1 to 3 cycles nearer
  // their own sample u, and one chain's own CMD. The interval after u is 15
  // samples, so the initialization after u also meets the next update. Every
  // outcome must be one that the specification allows, with new weights
  // from u + A and every sample cancelled, and the sweep must see both
  // orders of the initialization and the update.
  task automatic test_cmd_race();
    boot(4'b0001);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 60);
    order_counts[ORDER_INIT_FIRST] = 0;
    order_counts[ORDER_UPDATE_FIRST] = 0;
    for (int trial = 0; trial < RACE_BEFORE + RACE_AFTER + 1; trial++) begin
      int ahead;
      int target;
      int update;
      ahead = RACE_BEFORE - trial;
      target = (trial / 2) % CHAINS;
      update = update_ahead(0, ahead + 30, 15);

      // spurs drawn again, so that the update's error is large
      for (int chain = 0; chain < CHAINS; chain++) begin
        source.randomize_amplitudes(chain, 0, 900.0);
      end
      wait_cycle(index_cycle(0, update) - ahead - 2);
      if (trial % 2 == 0) begin
        cmd_free(CMD, 32'hF);
      end else begin
        cmd_free(CHAIN_BASE + 'h400 * target + CHAIN_CMD, 32'h1);
      end
      wait_index(0, update + 15 + APPLY_POINT + 2);
      tally_orders();
    end
    pause_quiet();
    drain();
    expect_decided("cmd_race");
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
    $display("cmd_race: initialization first %0d, update first %0d, where both could be",
             order_counts[ORDER_INIT_FIRST], order_counts[ORDER_UPDATE_FIRST]);
    if (order_counts[ORDER_INIT_FIRST] == 0 || order_counts[ORDER_UPDATE_FIRST] == 0) begin
      fail("cmd_race: the sweep did not see both orders of a CMD and an update");
    end
  endtask

  // A context 2 burst ends on an update sample 1 to 6 cycles before a strobe
  // to context 1 reaches chain 3, and a CMD starts 4 to 37 cycles after the
  // strobe. It initializes context 1 of its chain after the switch, and
  // context 2 keeps the P that its last update left. The bursts after it
  // show both in their first updates.
  task automatic test_cmd_switch();
    boot(4'b0110);
    set_run(1);
    strobe(1);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 100);
    pause_quiet();
    strobe(2);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 50);
    for (int trial = 0; trial < SWITCH_CMD_TRIALS; trial++) begin
      int target;
      int update;
      target = trial % CHAINS;
      for (int chain = 0; chain < CHAINS; chain++) begin
        source.randomize_amplitudes(chain, 1, 900.0);
        source.randomize_amplitudes(chain, 2, 900.0);
      end
      update = update_ahead(3, 15, 0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_stop_index[chain] = update;
      end
      wait_cycle(index_cycle(3, update) + 1 + trial % 6 - 2);
      strobe(1);
      wait_cycle(last_strobe_cycle + 4 + 3 * trial - 2);
      if (trial % 2 == 0) begin
        reg_write(CMD, 32'h1 << target);
      end else begin
        reg_write(CHAIN_BASE + 'h400 * target + CHAIN_CMD, 32'h1);
      end
      resume_streams(last_strobe_cycle + BURST_LEAD);
      wait_index(3, 45);
      pause_quiet();
      strobe(2);
      resume_streams(last_strobe_cycle + BURST_LEAD);
      wait_index(3, 45);
    end
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
  endtask

  // P_INIT written while an initialization may run, in two ways. P then
  // holds delta I for one delta, the old or the new, which the next update
  // of that context shows.
  task automatic test_delta_change();
    bit [31:0] data;
    boot(4'b0011);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 60);
    pause_quiet();
    strobe(1);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 40);
    order_counts[ORDER_EARLIER_DELTA] = 0;
    order_counts[ORDER_LATER_DELTA] = 0;

    // A burst ends one sample before an update sample, and a CMD queues
    // behind that update. A strobe abandons the update and completes the
    // initialization on the old context, while P_INIT is written at a swept
    // time after the strobe. The following burst of the old context shows P.
    for (int trial = 0; trial < QUEUED_TRIALS; trial++) begin
      int target;
      int old_context;
      target = trial % CHAINS;
      old_context = model.current_context;
      stop_at(-1);
      step(10);
      reg_write(CHAIN_BASE + 'h400 * target + CHAIN_CMD, 32'h1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source.randomize_amplitudes(chain, old_context, 900.0);
      end
      strobe(1 - old_context);
      wait_cycle(last_strobe_cycle + QUEUED_FIRST + trial - 2);
      p_init_free(target, model.chains[target].p_init == DELTA_LARGE ? DELTA_SMALL : DELTA_LARGE);
      resume_streams(last_strobe_cycle + BURST_LEAD);
      wait_index(3, 40);
      tally_orders();
    end
    stop_at(-7);
    strobe(1 - model.current_context);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(3, 40);
    tally_orders();
    expect_decided("delta_change");

    // A negative P_INIT makes the next update's guard initialize P, and a
    // positive P_INIT is written at a swept time after that update sample.
    // The following update is refused by the guard again or runs from the
    // positive delta.
    for (int trial = 0; trial < GUARD_TRIALS; trial++) begin
      int target;
      int update;
      target = trial % CHAINS;
      pause_quiet();
      reg_write(CHAIN_BASE + 'h400 * target + P_INIT, DELTA_NEGATIVE);
      reg_write(CHAIN_BASE + 'h400 * target + CHAIN_CMD, 32'h1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source.randomize_amplitudes(chain, model.current_context, 900.0);
      end
      resume_streams(cycle + 3);
      update = model.chains[target].next_update;
      wait_cycle(index_cycle(target, update) + GUARD_FIRST + trial - 2);
      p_init_free(target, DELTA_LARGE);
      wait_index(target, update + 16 + APPLY_POINT + 2);
      tally_orders();
    end
    pause_quiet();
    drain();
    expect_decided("delta_change");
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
      if (data[STATUS_GUARD] !== 1'b1) begin
        fail($sformatf("delta_change: chain %0d den_guard not set by a negative delta", chain));
      end
    end
    $display("delta_change: earlier delta %0d, later delta %0d, where both could be",
             order_counts[ORDER_EARLIER_DELTA], order_counts[ORDER_LATER_DELTA]);
  endtask

  // +case=NAME runs one case of a run alone, where the run's first part is
  // the case of the run's own name
  function automatic bit run_case(string name);
    case_ran |= only == name;
    return only == "" || only == name;
  endfunction

  task automatic test_registers();
    if (run_case("registers")) begin
      register_map();
    end
    if (run_case("cmd_race")) begin
      test_cmd_race();
    end
  endtask

  task automatic test_switch();
    if (run_case("switch")) begin
      switch_offsets();
    end
    if (run_case("run_clear")) begin
      test_run_clear();
    end
    if (run_case("cmd_switch")) begin
      test_cmd_switch();
    end
  endtask

  task automatic test_lead();
    if (run_case("lead")) begin
      lead_bursts();
    end
    if (run_case("no_switch")) begin
      test_no_switch();
    end
    if (run_case("early_burst")) begin
      test_early_burst();
    end
    if (run_case("early_rates")) begin
      test_early_rates();
    end
    if (run_case("early_uneven")) begin
      test_early_uneven();
    end
  endtask

  task automatic test_guards();
    if (run_case("guards")) begin
      guard_plans();
    end
    if (run_case("delta_change")) begin
      test_delta_change();
    end
  endtask

  // resets in mid-traffic, at their minimum length, in every cycle of an access
  task automatic test_resets();
    bit core;
    bit configuration;
    int access_cycles;
    int start;
    bit [31:0] data;
    int response;
    bit ok;

    core = (kind == "core" || kind == "both");
    configuration = (kind == "cfg" || kind == "both");
    boot(4'b0011);
    set_run(1);
    strobe(0);
    resume_streams(last_strobe_cycle + BURST_LEAD);
    wait_index(0, 40 + $urandom % 60);

    // length of one core-target access
    start = cycle;
    check_read(CHAIN_BASE + CHAIN_CTRL, 32'h0000_0603);
    access_cycles = cycle - start;
    $display("core-target read takes %0d cycles", access_cycles);

    for (int offset = 0; offset <= access_cycles + 2; offset++) begin
      reg_write(SCRATCH, $urandom);
      step($urandom % 7);
      fork
        begin
          if (offset % 2 == 0) begin
            u_axi.read(CHAIN_BASE + 'h400 * (offset % CHAINS) + CHAIN_CTRL, data, response, ok);
            if (ok && !(response == RESP_SLVERR || (response == RESP_OKAY && data == 32'h0000_0603))) begin
              fail($sformatf("read across a reset at offset %0d: %0d %h", offset, response, data));
            end
          end else begin
            u_axi.write(CHAIN_BASE + 'h400 * (offset % CHAINS) + CHAIN_CTRL, 32'h0000_0603, 4'hF, response, ok);
            if (ok && !(response == RESP_SLVERR || response == RESP_OKAY)) begin
              fail($sformatf("write across a reset at offset %0d: %0d", offset, response));
            end
          end
        end
        begin
          while (!(arvalid || awvalid)) begin
            @(posedge clk);
          end
          step(offset);
          reset_pulse(core, configuration);
        end
      join
      if (!core) begin
        u_axi.wait_reset_free();
      end
      after_reset(core, configuration);
      if (core) begin
        restart_bursts();
      end else begin
        set_run(1);
      end
      wait_index(0, model.chains[0].index + 30 + $urandom % 40);
    end

    // one-domain reset after an odd and after an even number of accesses:
    // no request is replayed when the toggles are cleared
    for (int accesses = 1; accesses <= 2; accesses++) begin
      if (core && !configuration) begin
        pause_quiet();
        drain();
        for (int access = 0; access < accesses; access++) begin
          reg_write(CHAIN_BASE + CHAIN_CTRL, 32'h0000_0303);
        end
        resume_streams(cycle + 3);
        wait_index(0, model.chains[0].index + 10);
        reset_pulse(1, 0);
        after_reset(1, 0);
        restart_bursts();
        wait_index(0, 80);
      end
      if (configuration && !core) begin
        pause_quiet();
        drain();
        for (int access = 0; access < accesses; access++) begin
          check_power(0);
        end
        resume_streams(cycle + 3);
        wait_index(0, model.chains[0].index + 20);
        reset_pulse(0, 1);
        after_reset(0, 1);
        set_run(1);
        wait_index(0, model.chains[0].index + 20);
        pause_quiet();
        drain();
        check_power(0);
      end
    end
    pause_quiet();
    drain();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain_state(chain);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", only));
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    source = new();
    u_out0.run_name = test;
    u_out1.run_name = test;
    u_out2.run_name = test;
    u_out3.run_name = test;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_on[chain] = 0;
      stream_next[chain] = 0;
      stream_period[chain] = 5;
      stream_stop_index[chain] = -1;
      edge_sample[chain] = 0;
      measure[chain] = 0;
      last_update_cycle[chain] = 0;
      last_update_switch[chain] = -1;
    end

    case (test)
      "workload": test_workload();
      "registers": test_registers();
      "switch": test_switch();
      "lead": test_lead();
      "spaced": test_spaced();
      "guards": test_guards();
      "ceiling": test_ceiling();
      "resets": test_resets();
      "midburst": test_midburst();
      "weight_pairs": test_weight_pairs();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (only != "" && !case_ran) begin
      fail($sformatf("run %s has no case %s", test, only));
    end
    drain();
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
    finish_run();
  end

  function automatic void finish_run();
    $display("apply point u + %0d: %0d updates seen changing exactly there, %0d where u + A - 1 or u + A gives the same output with either weights",
             APPLY_POINT, u_out0.apply_exact + u_out1.apply_exact + u_out2.apply_exact + u_out3.apply_exact,
             u_out0.apply_other + u_out1.apply_other + u_out2.apply_other + u_out3.apply_other);
    $display("run %s: %0d cycles, %0d errors", test, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
