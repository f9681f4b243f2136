--- a/tb/spc_tb.sv
+++ b/tb/spc_tb.sv
@@ -27,6 +27,9 @@
   localparam int STALL_AHEAD = 5;
   localparam int STALL_DELAYS = 6;
   localparam int STALL_TRIALS = 2 * STALL_DELAYS;
+  localparam int UPDATE_POLL_LIMIT = 400;
+  localparam int WEIGHT_SETTLE = 64;
+  localparam int HELD_MARGIN = 2 * LEAD;
 
   real period_ns = 0.8138;
   string test = "workload";
@@ -101,6 +104,19 @@
   bit core_in_reset = 0;
   bit core_unsure = 0;
 
+  // weights in use at the model, per chain and tone, from the pin cycle on
+  // which each value took over
+  typedef struct {
+    int from_cycle;
+    longint re;
+    longint im;
+  } held_weight_t;
+
+  held_weight_t weight_history[CHAINS][TONES][$];
+  bit [31:0] pair_re[CHAINS];
+  int pair_first[CHAINS];
+  int moved_pairs = 0;
+
   // clocks: cfg_clk rises with every second clk rising edge
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -424,8 +440,33 @@
         driver_idle(chain);
       end
     end
+
+    note_weights(pin_cycle);
   end
 
+  function automatic void note_weights(int pin_cycle);
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      spc_chain_model chain_model;
+      chain_model = model.chains[chain];
+      for (int tone = 0; tone < TONES; tone++) begin
+        cplx_t value;
+        int last;
+        value = chain_model.weights[chain_model.context_id][tone];
+        last = weight_history[chain][tone].size() - 1;
+        if (last < 0 || weight_history[chain][tone][last].re != value.re
+            || weight_history[chain][tone][last].im != value.im) begin
+          // Push through a copy. Sign-off's simulator loses the earlier
+          // entries on a push in place into a queue of an array whose size is
+          // not a power of two.
+          held_weight_t history[$];
+          history = weight_history[chain][tone];
+          history.push_back('{pin_cycle, value.re, value.im});
+          weight_history[chain][tone] = history;
+        end
+      end
+    end
+  endfunction
+
   // test steps act at a rising edge, so the pin process sees them next
   task automatic step(int count = 1);
     repeat (count) @(posedge clk);
@@ -1631,6 +1671,308 @@
     resume_streams(last_strobe_cycle + BURST_LEAD);
   endtask
 
+  // the weight value in use at the model on a pin cycle
+  function automatic held_weight_t held_at(int chain, int tone, int pin_cycle);
+    held_weight_t found;
+    found = '{0, 0, 0};
+    for (int position = 0; position < weight_history[chain][tone].size(); position++) begin
+      if (weight_history[chain][tone][position].from_cycle <= pin_cycle) begin
+        found = weight_history[chain][tone][position];
+      end
+    end
+    return found;
+  endfunction
+
+  // The chain takes a new value some cycles after the model does, up to a
+  // whole switch later, so a value counts as held for HELD_MARGIN cycles
+  // after the model replaced it.
+  function automatic bit held_pair(int chain, int tone, bit [31:0] re, bit [31:0] im, int first, int last);
+    int count;
+    count = weight_history[chain][tone].size();
+    for (int position = 0; position < count; position++) begin
+      held_weight_t entry;
+      int replaced;
+      entry = weight_history[chain][tone][position];
+      replaced = last;
+      if (position + 1 < count) begin
+        replaced = weight_history[chain][tone][position + 1].from_cycle;
+      end
+      if (entry.from_cycle <= last && replaced + HELD_MARGIN >= first
+          && 32'(entry.re) == re && 32'(entry.im) == im) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // pin cycle from which the model held the latest value with this half, or -1
+  function automatic int held_since(int chain, int tone, bit imaginary, bit [31:0] half);
+    int since;
+    since = -1;
+    for (int position = 0; position < weight_history[chain][tone].size(); position++) begin
+      if (32'(imaginary ? weight_history[chain][tone][position].im : weight_history[chain][tone][position].re) == half) begin
+        since = weight_history[chain][tone][position].from_cycle;
+      end
+    end
+    return since;
+  endfunction
+
+  // a weight read whose timing the model cannot place; the model still
+  // keeps the record of the last weight read
+  task automatic weight_read(int chain, int offset, output bit [31:0] data);
+    bit [31:0] ignored;
+    int response;
+    int expected;
+    bit ok;
+    u_axi.read(CHAIN_BASE + 'h400 * chain + offset, data, response, ok);
+    if (!ok || response != RESP_OKAY) begin
+      fail($sformatf("weight_pairs: chain %0d read %h answered %0d", chain, offset, response));
+    end
+    model.chains[chain].read(offset, ignored, expected);
+  endtask
+
+  task automatic pair_open(int chain, int tone);
+    pair_first[chain] = cycle;
+    weight_read(chain, WEIGHT + 8 * tone, pair_re[chain]);
+  endtask
+
+  // both halves of one weight value, whatever came between them
+  task automatic pair_close(string row, int chain, int tone);
+    bit [31:0] im;
+    int start;
+    start = cycle;
+    weight_read(chain, WEIGHT + 8 * tone + 4, im);
+    if (!held_pair(chain, tone, pair_re[chain], im, pair_first[chain], cycle + 1)) begin
+      fail($sformatf("weight_pairs row '%s': chain %0d WEIGHT_%0d read re %h then im %h, not the halves of one weight value that the chain held (re held from cycle %0d, im from cycle %0d)",
+                     row, chain, tone, pair_re[chain], im, held_since(chain, tone, 0, pair_re[chain]),
+                     held_since(chain, tone, 1, im)));
+    end
+    if (held_at(chain, tone, start).im != held_at(chain, tone, pair_first[chain]).im) begin
+      moved_pairs++;
+    end
+  endtask
+
+  // a weight read in a quiet chain, against the model's captured or live value
+  task automatic expect_weight(string row, int chain, int offset);
+    spc_chain_model chain_model;
+    bit [31:0] data;
+    bit [31:0] expected_data;
+    bit [31:0] live;
+    bit captured;
+    int response;
+    int expected;
+    bit ok;
+    chain_model = model.chains[chain];
+    captured = offset[2] && chain_model.last_weight_read == offset - 4;
+    if (offset[2]) begin
+      live = 32'(chain_model.weights[chain_model.context_id][(offset - WEIGHT) / 8].im);
+    end else begin
+      live = 32'(chain_model.weights[chain_model.context_id][(offset - WEIGHT) / 8].re);
+    end
+    u_axi.read(CHAIN_BASE + 'h400 * chain + offset, data, response, ok);
+    chain_model.read(offset, expected_data, expected);
+    if (!ok || response != RESP_OKAY || data != expected_data) begin
+      fail($sformatf("weight_pairs row '%s': chain %0d read %h answered %0d data %h, expected the %s value %h (captured %h, live %h)",
+                     row, chain, offset, response, data, captured ? "captured" : "live", expected_data,
+                     32'(chain_model.captured_im), live));
+    end
+  endtask
+
+  // a row tells the captured value from the live one only if they differ
+  function automatic void expect_moved(string row, int chain, int tone);
+    spc_chain_model chain_model;
+    chain_model = model.chains[chain];
+    if (chain_model.captured_im == chain_model.weights[chain_model.context_id][tone].im) begin
+      fail($sformatf("weight_pairs row '%s': chain %0d WEIGHT_%0d.im did not move, so the row shows nothing", row, chain, tone));
+    end
+  endfunction
+
+  // every chain through a few updates, stopped with the new weights in use
+  task automatic adapt();
+    resume_streams(cycle + 3);
+    wait_index(0, model.chains[0].index + 40);
+    pause_quiet();
+  endtask
+
+  task automatic wait_update(int chain);
+    bit [31:0] first;
+    bit [31:0] data;
+    int response;
+    bit ok;
+    int start;
+    start = cycle;
+    u_axi.read(CHAIN_BASE + 'h400 * chain + UPDATES, first, response, ok);
+    do begin
+      u_axi.read(CHAIN_BASE + 'h400 * chain + UPDATES, data, response, ok);
+      if (cycle - start > UPDATE_POLL_LIMIT) begin
+        fail($sformatf("weight_pairs: chain %0d UPDATES stayed at %0d", chain, first));
+        return;
+      end
+    end while (data == first);
+    step(WEIGHT_SETTLE);
+  endtask
+
+  // WEIGHT_k.re and WEIGHT_k.im read as pairs, split across updates, a
+  // switch and a CMD, and the record of the last weight read
+  task automatic test_weight_pairs();
+    int tone;
+    int other;
+    int half;
+    bit [31:0] data;
+    longint before_reset[CHAINS];
+
+    boot(4'b0011);
+    set_run(1);
+
+    // context 1 adapts first, so that the switch below restores weights
+    // that differ from context 0's
+    strobe(1);
+    resume_streams(last_strobe_cycle + LEAD);
+    wait_index(0, 80);
+    pause_quiet();
+    strobe(0);
+    resume_streams(last_strobe_cycle + LEAD);
+    wait_index(0, 40);
+
+    // pairs back to back, then split across an update, while adapting
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      for (tone = 0; tone < TONES; tone++) begin
+        pair_open(chain, tone);
+        pair_close("pair while adapting", chain, tone);
+      end
+    end
+    moved_pairs = 0;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      for (tone = 0; tone < TONES; tone++) begin
+        pair_open(chain, tone);
+        wait_update(chain);
+        pair_close("pair split across an update", chain, tone);
+      end
+    end
+    $display("weight_pairs: %0d of %0d pairs split across a change of the imaginary part", moved_pairs, CHAINS * TONES);
+    if (moved_pairs < CHAINS * TONES / 2) begin
+      fail($sformatf("weight_pairs: only %0d pairs split across a change of the imaginary part", moved_pairs));
+    end
+
+    // split across a cmd
+    pause_quiet();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      pair_open(chain, (chain + 1) % TONES);
+    end
+    reg_write(CMD, 32'hF);
+    adapt();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_moved("pair split across a CMD", chain, (chain + 1) % TONES);
+      pair_close("pair split across a CMD", chain, (chain + 1) % TONES);
+    end
+
+    // split across a switch, back to context 1
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      pair_open(chain, (chain + 2) % TONES);
+    end
+    strobe(1);
+    resume_streams(last_strobe_cycle + LEAD);
+    wait_index(0, 30);
+    pause_quiet();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_moved("pair split across a switch", chain, (chain + 2) % TONES);
+      pair_close("pair split across a switch", chain, (chain + 2) % TONES);
+    end
+
+    // another k between the halves
+    half = TONES / 2;
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_weight("re of another k between", chain, WEIGHT + 8 * chain);
+    end
+    adapt();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_moved("re of another k between", chain, chain);
+      expect_weight("re of another k between", chain, WEIGHT + 8 * ((chain + half) % TONES));
+      expect_weight("re of another k between", chain, WEIGHT + 8 * chain + 4);
+    end
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_weight("im of another k between", chain, WEIGHT + 8 * ((chain + half) % TONES));
+    end
+    adapt();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_moved("im of another k between", chain, (chain + half) % TONES);
+      expect_weight("im of another k between", chain, WEIGHT + 8 * chain + 4);
+      expect_weight("im of another k between", chain, WEIGHT + 8 * ((chain + half) % TONES) + 4);
+    end
+
+    // a second im read
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_weight("second im read", chain, WEIGHT + 8 * (TONES - 1 - chain));
+    end
+    adapt();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_moved("second im read", chain, TONES - 1 - chain);
+      expect_weight("second im read", chain, WEIGHT + 8 * (TONES - 1 - chain) + 4);
+      expect_weight("second im read", chain, WEIGHT + 8 * (TONES - 1 - chain) + 4);
+    end
+
+    // other registers, other chains and writes keep the capture
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_weight("other register between", chain, WEIGHT + 8 * ((chain + 1) % TONES));
+    end
+    adapt();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      other = CHAIN_BASE + 'h400 * ((chain + 1) % CHAINS);
+      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_CTRL, data);
+      reg_read(CHAIN_BASE + 'h400 * chain + P_INIT, data);
+      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, data);
+      reg_read(CHAIN_BASE + 'h400 * chain + UPDATES, data);
+      reg_read(CHAIN_BASE + 'h400 * chain + CHAIN_CMD, data);
+      reg_write(CHAIN_BASE + 'h400 * chain + P_INIT, 32'h0010_0000);
+      reg_write(CHAIN_BASE + 'h400 * chain + CHAIN_STATUS, 32'h0);
+      reg_write(CHAIN_BASE + 'h400 * chain + WEIGHT + 8 * ((chain + 1) % TONES), 32'h1);
+      reg_write(CHAIN_BASE + 'h400 * chain + WEIGHT + 8 * ((chain + 1) % TONES) + 4, 32'h1);
+      reg_read(other + CHAIN_CTRL, data);
+      reg_write(other + P_INIT, 32'h0010_0000);
+      reg_read(CONTEXT, data);
+      reg_write(SCRATCH, 32'h5A5A_0000 + chain);
+      reg_read(SCRATCH, data);
+      check_power(chain);
+      expect_moved("other register between", chain, (chain + 1) % TONES);
+      expect_weight("other register between", chain, WEIGHT + 8 * ((chain + 1) % TONES) + 4);
+    end
+
+    // rst_n clears the record
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_weight("first im read after rst_n", chain, WEIGHT + 8 * ((chain + 2) % TONES));
+      before_reset[chain] = model.chains[chain].captured_im;
+    end
+    reset_pulse(1, 0);
+    step(2);
+    wait_core_ready();
+    set_run(1);
+    strobe(0);
+    resume_streams(last_strobe_cycle + LEAD);
+    wait_index(0, 40);
+    pause_quiet();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      tone = (chain + 2) % TONES;
+      if (model.chains[chain].weights[0][tone].im == before_reset[chain] || model.chains[chain].weights[0][tone].im == 0) begin
+        fail($sformatf("weight_pairs row 'first im read after rst_n': chain %0d WEIGHT_%0d.im is %0d, which shows nothing",
+                       chain, tone, model.chains[chain].weights[0][tone].im));
+      end
+      expect_weight("first im read after rst_n", chain, WEIGHT + 8 * tone + 4);
+    end
+
+    // cfg_rst_n alone keeps it
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_weight("im read after cfg_rst_n alone", chain, WEIGHT + 8 * ((chain + 3) % TONES));
+    end
+    reset_pulse(0, 1);
+    u_axi.wait_reset_free();
+    adapt();
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      expect_moved("im read after cfg_rst_n alone", chain, (chain + 3) % TONES);
+      expect_weight("im read after cfg_rst_n alone", chain, WEIGHT + 8 * ((chain + 3) % TONES) + 4);
+    end
+    drain();
+  endtask
+
   // resets in mid-traffic, at their minimum length, in every cycle of an access
   task automatic test_resets();
     bit core;
@@ -1764,6 +2106,7 @@
       "ceiling": test_ceiling();
       "resets": test_resets();
       "midburst": test_midburst();
+      "weight_pairs": test_weight_pairs();
       default: fail($sformatf("unknown test %s", test));
     endcase
     drain();
