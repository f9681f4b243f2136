package spc_model_pkg;

  import spc_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;

  // okay or slverr, where the specification leaves the response open
  localparam int RESP_EITHER = -1;

  function automatic bit response_ok(int got, int expected);
    if (expected == RESP_EITHER) begin
      return got == RESP_OKAY || got == RESP_SLVERR;
    end
    return got == expected;
  endfunction

  localparam int STATUS_EARLY = 0;
  localparam int STATUS_CEILING = 1;
  localparam int STATUS_GUARD = 2;
  localparam int STATUS_ABANDONED = 3;

  // which order a candidate of the chain model took where the specification
  // leaves two orders free
  localparam int ORDER_NONE = 0;
  localparam int ORDER_INIT_FIRST = 1;
  localparam int ORDER_UPDATE_FIRST = 2;
  localparam int ORDER_EARLIER_DELTA = 3;
  localparam int ORDER_LATER_DELTA = 4;

  // the update sample's set can be taken up to five samples ahead
  localparam int SET_AHEAD = 6;

  // rules that follow the tone count
  localparam int BURST_LEAD = (TONES == 4) ? 110 : 88 + 5 * TONES;
  localparam int TABLE_WINDOW_WORDS = (TONES == 10) ? 160 : 128;
  localparam int TABLE_END = 'h2000 + 8 * TABLE_WINDOW_WORDS;
  localparam bit WAVE_READ_IN_BURST = (TONES < 10);

  // first sample after an update sample u that uses its weights: the
  // smallest a from 9 on whose replica starts after the weights are ready
  function automatic int apply_point(int tones);
    int point;
    point = 9;
    while (5 * (point - 2) <= 22 + 3 * tones / 2) begin
      point++;
    end
    return point;
  endfunction

  localparam int APPLY_POINT = apply_point(TONES);

  localparam longint P_ONE = longint'(1) <<< 22;
  localparam longint P_INIT_RESET = longint'(1) <<< 20;
  localparam int FORGET_RESET = 6;

  typedef struct {
    longint re;
    longint im;
  } cplx_t;

  typedef cplx_t tone_vector_t[TONES];

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint signed16(bit [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed24(bit [23:0] value);
    return longint'($signed(value));
  endfunction

  function automatic int leading_zeros24(longint value);
    int count;
    count = 0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // quarter-wave table contents as software writes them
  function automatic bit [31:0] quarter_wave_entry(int index);
    real angle;
    int sine;
    int cosine;
    angle = index * 3.14159265358979323846 / 512.0;
    sine = $rtoi($floor(16384.0 * $sin(angle) + 0.5));
    cosine = $rtoi($floor(16384.0 * $cos(angle) + 0.5));
    return {sine[15:0], cosine[15:0]};
  endfunction

  // residual power meter: one term per sample, 32-bit saturating sum
  function automatic longint power_add(longint total, longint value_re, longint value_im);
    longint sum;
    sum = total + ((value_re * value_re + value_im * value_im) >> 8);
    if (sum > 64'hFFFF_FFFF) begin
      sum = 64'hFFFF_FFFF;
    end
    return sum;
  endfunction

  function automatic int table_word(int context_id, int chain, int tone);
    return context_id * 4 * TONES + chain * TONES + tone;
  endfunction

  // numbers the candidates of every chain model
  int serial_count = 0;

  // candidates of each chain that an output ruled out, with the number of
  // the first output that did, as the output monitors find them
  int ruled_out[CHAINS][int];

  function automatic bit ruled_out_before(int chain, int serial, int parting);
    return ruled_out[chain].exists(serial) && ruled_out[chain][serial] < parting;
  endfunction

  // basis generator: context table, accumulators, phase to amplitude
  class spc_basis_model;

    bit [31:0] quarter_wave[256];
    bit [63:0] context_table[TABLE_WINDOW_WORDS];

    function new();
      foreach (quarter_wave[index]) begin
        quarter_wave[index] = 0;
      end
      foreach (context_table[index]) begin
        context_table[index] = 0;
      end
    endfunction

    function cplx_t amplitude(bit [31:0] phase);
      int quadrant;
      int index;
      longint fraction;
      longint step;
      longint sin_a;
      longint cos_a;
      longint s1;
      longint c1;
      cplx_t value;

      quadrant = int'(phase[31:30]);
      index = int'(phase[29:22]);
      fraction = longint'(phase[21:12]);
      step = (fraction * 25736) >> 10;
      sin_a = signed16(quarter_wave[index][31:16]);
      cos_a = signed16(quarter_wave[index][15:0]);

      // first-order correction between table points
      s1 = sat(sin_a + ((cos_a * step) >>> 22), 16);
      c1 = sat(cos_a - ((sin_a * step) >>> 22), 16);

      case (quadrant)
        0: begin
          value.re = c1;
          value.im = s1;
        end
        1: begin
          value.re = sat(-s1, 16);
          value.im = c1;
        end
        2: begin
          value.re = sat(-c1, 16);
          value.im = sat(-s1, 16);
        end
        default: begin
          value.re = s1;
          value.im = sat(-c1, 16);
        end
      endcase
      return value;
    endfunction

    function bit [31:0] phase(int context_id, int chain, int tone, int index);
      bit [63:0] word;
      bit [31:0] frequency;
      bit [31:0] start;
      bit [31:0] count;
      bit [31:0] advance;
      word = context_table[table_word(context_id, chain, tone)];
      frequency = word[31:0];
      start = word[63:32];
      count = 32'(index);
      advance = frequency * count;
      return start + advance;
    endfunction

    function void basis_set(int context_id, int chain, int index, output tone_vector_t x);
      for (int tone = 0; tone < TONES; tone++) begin
        x[tone] = amplitude(phase(context_id, chain, tone, index));
      end
    endfunction

  endclass

  // one chain: replica, cancellation, rls update, contexts, status
  class spc_chain_model;

    int chain;
    spc_basis_model basis;

    // configuration
    bit cancel_en;
    bit adapt_en;
    int forget_m;
    longint p_init;

    // per context state (upper triangle of p used)
    cplx_t p[CONTEXTS][TONES][TONES];
    cplx_t weights[CONTEXTS][TONES];

    // weights computed and not yet in use
    tone_vector_t pending;
    bit pending_valid;
    int pending_from;

    // weights before the last update, for the latency figure
    tone_vector_t before_update;
    int update_tag;

    // burst state
    int context_id;
    bit active;
    int index;
    int next_update;
    int next_gap;
    bit last_cancelled;

    bit [3:0] status;
    bit [3:0] status_known;
    int updates;

    // imaginary part taken with the last WEIGHT_k.re read, and the offset
    // of the last weight read (-1 for none)
    longint captured_im;
    int last_weight_read;

    // Where the specification leaves an outcome open, the chain is followed
    // by several candidates, and the outputs remove those that they rule out.
    // A candidate is ruled out with every ancestor that was ruled out by an
    // output that came before the candidate was made.
    int serial;
    int ancestor_serial[$];
    int ancestor_parting[$];
    int order;
    bit raced;
    int caught_index;

    // sets not yet caught up after early samples, so a sample may still
    // leave unchanged; run falling, so a sample may already leave unchanged
    bit lagging;
    bit stopping;

    // an update sample that leaves unchanged just after the sets caught up
    bit late_update;

    // a CMD not yet applied, and one queued behind the next update
    bit cmd_waiting;
    spc_chain_model cmd_sibling;
    bit init_after_update;

    // context of the last initialization, and whether an update read P since
    int last_init_context;
    bit p_used[CONTEXTS];

    function new(int chain_number, spc_basis_model basis_model);
      chain = chain_number;
      basis = basis_model;
      serial = serial_count;
      serial_count++;
      reset();
    endfunction

    function spc_chain_model copy();
      spc_chain_model other;
      other = new(chain, basis);
      other.cancel_en = cancel_en;
      other.adapt_en = adapt_en;
      other.forget_m = forget_m;
      other.p_init = p_init;
      other.p = p;
      other.weights = weights;
      other.pending = pending;
      other.pending_valid = pending_valid;
      other.pending_from = pending_from;
      other.before_update = before_update;
      other.update_tag = update_tag;
      other.context_id = context_id;
      other.active = active;
      other.index = index;
      other.next_update = next_update;
      other.next_gap = next_gap;
      other.last_cancelled = last_cancelled;
      other.status = status;
      other.status_known = status_known;
      other.updates = updates;
      other.captured_im = captured_im;
      other.last_weight_read = last_weight_read;
      other.ancestor_serial = ancestor_serial;
      other.ancestor_parting = ancestor_parting;
      other.order = order;
      other.raced = raced;
      other.caught_index = caught_index;
      other.lagging = lagging;
      other.stopping = stopping;
      other.late_update = late_update;
      other.cmd_waiting = cmd_waiting;
      other.cmd_sibling = cmd_sibling;
      other.init_after_update = init_after_update;
      other.last_init_context = last_init_context;
      other.p_used = p_used;
      return other;
    endfunction

    // the state that later outputs and reads depend on
    function bit same_state(spc_chain_model other);
      if (active != other.active || context_id != other.context_id || index != other.index
          || next_update != other.next_update || next_gap != other.next_gap
          || last_cancelled != other.last_cancelled || pending_valid != other.pending_valid
          || pending_from != other.pending_from || status != other.status
          || status_known != other.status_known || updates != other.updates
          || lagging != other.lagging || stopping != other.stopping || late_update != other.late_update
          || init_after_update != other.init_after_update || p_init != other.p_init
          || cancel_en != other.cancel_en || adapt_en != other.adapt_en || forget_m != other.forget_m) begin
        return 0;
      end
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        for (int row = 0; row < TONES; row++) begin
          if (weights[context_index][row].re != other.weights[context_index][row].re
              || weights[context_index][row].im != other.weights[context_index][row].im) begin
            return 0;
          end
          for (int column = 0; column < TONES; column++) begin
            if (p[context_index][row][column].re != other.p[context_index][row][column].re
                || p[context_index][row][column].im != other.p[context_index][row][column].im) begin
              return 0;
            end
          end
        end
      end
      for (int tone = 0; tone < TONES; tone++) begin
        if (pending_valid && (pending[tone].re != other.pending[tone].re || pending[tone].im != other.pending[tone].im)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void reset();
      cancel_en = 1;
      adapt_en = 1;
      forget_m = FORGET_RESET;
      p_init = P_INIT_RESET;
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        init_p(context_index);
        for (int tone = 0; tone < TONES; tone++) begin
          weights[context_index][tone] = '{0, 0};
        end
      end
      pending_valid = 0;
      pending_from = 0;
      update_tag = -1;
      context_id = 0;
      active = 0;
      index = 0;
      next_update = 15;
      next_gap = 15;
      last_cancelled = 0;
      status = 0;
      status_known = 4'hF;
      updates = 0;
      captured_im = 0;
      last_weight_read = -1;
      ancestor_serial.delete();
      ancestor_parting.delete();
      order = ORDER_NONE;
      raced = 0;
      caught_index = -1;
      lagging = 0;
      stopping = 0;
      late_update = 0;
      cmd_waiting = 0;
      cmd_sibling = null;
      init_after_update = 0;
      last_init_context = 0;
    endfunction

    function void init_context(int context_index, longint delta);
      for (int row = 0; row < TONES; row++) begin
        for (int column = 0; column < TONES; column++) begin
          p[context_index][row][column] = '{0, 0};
        end
        p[context_index][row][row].re = delta;
      end
      last_init_context = context_index;
      p_used[context_index] = 0;
    endfunction

    function void init_p(int context_index);
      init_context(context_index, p_init);
    endfunction

    function void set_status(int bit_index);
      status[bit_index] = 1;
    endfunction

    function void unsure_status(int bit_index);
      status_known[bit_index] = 0;
    endfunction

    function void commit_pending();
      if (pending_valid) begin
        weights[context_id] = pending;
        pending_valid = 0;
      end
    endfunction

    // context switch at the chain
    function void switch_to(int new_context, bit run);
      int distance;
      if (active) begin
        if (run && adapt_en && cancel_en) begin
          // the burst's last sample came distance + 1 samples before the
          // update sample; the engine takes the update sample's set once it is
          // buffered, which the specification leaves open up to 6 samples ahead
          distance = next_update - index;
          if (distance == 0 && last_cancelled) begin
            set_status(STATUS_ABANDONED);
          end else if (distance < 6) begin
            unsure_status(STATUS_ABANDONED);
          end
        end
        commit_pending();
      end

      // an initialization queued behind an abandoned update completes on
      // the old context
      if (init_after_update) begin
        init_p(context_id);
        init_after_update = 0;
      end
      context_id = new_context;
      active = 1;
      index = 0;
      next_update = 15;
      next_gap = 15;
      last_cancelled = 0;
      update_tag = -1;
      lagging = 0;
      stopping = 0;
      late_update = 0;
      caught_index = -1;
    endfunction

    // Run has fallen: the chain drops its context, and samples pass
    // unchanged until the next switch. An update whose sample came completes,
    // and one whose sample has not come is dropped without status.
    function void stop();
      commit_pending();
      if (init_after_update) begin
        init_p(context_id);
        init_after_update = 0;
      end
      active = 0;
      index = 0;
      next_update = 15;
      next_gap = 15;
      last_cancelled = 0;
      update_tag = -1;
      lagging = 0;
      stopping = 0;
      late_update = 0;
      caught_index = -1;
    endfunction

    function cplx_t replica(const ref tone_vector_t w, const ref tone_vector_t x);
      longint acc_re;
      longint acc_im;
      cplx_t y;
      acc_re = 0;
      acc_im = 0;
      for (int tone = 0; tone < TONES; tone++) begin
        acc_re += w[tone].re * x[tone].re + w[tone].im * x[tone].im;
        acc_im += w[tone].re * x[tone].im - w[tone].im * x[tone].re;
      end
      y.re = rnd(acc_re, 22);
      y.im = rnd(acc_im, 22);
      return y;
    endfunction

    function cplx_t cancel(cplx_t d, const ref tone_vector_t w, const ref tone_vector_t x);
      cplx_t y;
      cplx_t result;
      y = replica(w, x);
      result.re = sat(d.re - y.re, 16);
      result.im = sat(d.im - y.im, 16);
      return result;
    endfunction

    // one sample at the chain; ready is false for an early sample. With no
    // context loaded the sample leaves unchanged and sets no status, because
    // no switch has made it early.
    function cplx_t sample(cplx_t d, bit ready, bit run, bit run_known,
                           output cplx_t out_old, output cplx_t out_new, output int tag);
      tone_vector_t x;
      tone_vector_t in_use;
      cplx_t result;
      bit cancelled;

      tag = -1;
      out_old = d;
      out_new = d;
      if (!active) begin
        return d;
      end

      basis.basis_set(context_id, chain, index, x);
      if (pending_valid && index >= pending_from) begin
        commit_pending();
      end
      in_use = weights[context_id];

      cancelled = cancel_en && ready && !lagging && !late_update;
      if (cancelled) begin
        result = cancel(d, in_use, x);
        if (update_tag >= 0) begin
          tag = update_tag;
          out_old = cancel(d, before_update, x);
          if (pending_valid) begin
            out_new = cancel(d, pending, x);
          end else begin
            out_new = result;
          end
        end
      end else begin
        result = d;
        if (!ready && (run || !run_known)) begin
          if (cancel_en && run_known) begin
            set_status(STATUS_EARLY);
          end else begin
            unsure_status(STATUS_EARLY);
          end
        end
      end

      if (index == next_update) begin
        if (adapt_en && cancel_en && run && cancelled) begin
          update(x, result);
        end
        late_update = 0;
        next_update += next_gap;
        next_gap = (next_gap == 15) ? 16 : 15;
        if (init_after_update) begin
          init_p(context_id);
          init_after_update = 0;
        end
      end

      last_cancelled = cancelled;
      index++;
      return result;
    endfunction

    // rls update on sample index with set x and a priori error e
    function void update(const ref tone_vector_t x, cplx_t e);
      cplx_t g[TONES];
      cplx_t gain[TONES];
      tone_vector_t w;
      longint lambda;
      longint sum_re;
      longint sum_im;
      longint d_sum;
      longint den;
      int shift;
      longint normalized;
      longint y;
      longint t;
      bit ceiling;

      p_used[context_id] = 1;

      // step 1: g = P x
      for (int row = 0; row < TONES; row++) begin
        sum_re = 0;
        sum_im = 0;
        for (int column = 0; column < TONES; column++) begin
          cplx_t entry;
          if (row <= column) begin
            entry = p[context_id][row][column];
          end else begin
            entry.re = p[context_id][column][row].re;
            entry.im = -p[context_id][column][row].im;
          end
          sum_re += entry.re * x[column].re - entry.im * x[column].im;
          sum_im += entry.re * x[column].im + entry.im * x[column].re;
        end
        g[row].re = sat(rnd(sum_re, 17), 24);
        g[row].im = sat(rnd(sum_im, 17), 24);
      end

      // step 2: denominator
      lambda = (longint'(1) <<< 19) - (longint'(1) <<< (19 - forget_m));
      d_sum = 0;
      for (int row = 0; row < TONES; row++) begin
        d_sum += x[row].re * g[row].re + x[row].im * g[row].im;
      end
      den = sat(rnd(d_sum, 14) + lambda, 24);

      // step 3: guard
      if (den < lambda) begin
        init_p(context_id);
        set_status(STATUS_GUARD);
        return;
      end

      // step 4: reciprocal
      shift = leading_zeros24(den);
      normalized = (den <<< shift) & 64'hFF_FFFF;
      y = 11842741 - ((normalized * 7895161) >> 24);
      for (int iteration = 0; iteration < 2; iteration++) begin
        t = (normalized * y) >> 24;
        y = ((y * ((longint'(1) <<< 23) - t)) >> 22) & 64'hFF_FFFF;
      end

      // step 5: gain
      for (int row = 0; row < TONES; row++) begin
        gain[row].re = sat((g[row].re * y) >>> (27 - shift), 24);
        gain[row].im = sat((g[row].im * y) >>> (27 - shift), 24);
      end

      // step 6: weights
      w = weights[context_id];
      before_update = w;
      for (int tone = 0; tone < TONES; tone++) begin
        longint kr;
        longint ki;
        kr = gain[tone].re;
        ki = gain[tone].im;
        w[tone].re = sat(w[tone].re + rnd(kr * e.re + ki * e.im, 11), 24);
        w[tone].im = sat(w[tone].im + rnd(ki * e.re - kr * e.im, 11), 24);
      end
      pending = w;
      pending_valid = 1;
      pending_from = index + APPLY_POINT;
      update_tag++;

      // step 7: p
      ceiling = 0;
      for (int row = 0; row < TONES; row++) begin
        if (p[context_id][row][row].re >= P_ONE) begin
          ceiling = 1;
        end
      end
      if (ceiling) begin
        set_status(STATUS_CEILING);
      end
      for (int row = 0; row < TONES; row++) begin
        for (int column = row; column < TONES; column++) begin
          longint product_re;
          longint product_im;
          cplx_t entry;
          product_re = gain[row].re * g[column].re + gain[row].im * g[column].im;
          product_im = gain[row].im * g[column].re - gain[row].re * g[column].im;
          entry.re = p[context_id][row][column].re - rnd(product_re, 16);
          entry.im = p[context_id][row][column].im - rnd(product_im, 16);
          if (!ceiling) begin
            entry.re = entry.re + (entry.re >>> forget_m) + (entry.re >>> (2 * forget_m));
            entry.im = entry.im + (entry.im >>> forget_m) + (entry.im >>> (2 * forget_m));
          end
          entry.re = sat(entry.re, 24);
          entry.im = sat(entry.im, 24);
          if (row == column) begin
            entry.im = 0;
            if (entry.re > P_ONE) begin
              entry.re = P_ONE;
            end
          end
          p[context_id][row][column] = entry;
        end
      end

      updates = (updates + 1) & 16'hFFFF;
    endfunction

    // chain registers
    function void read(int offset, output bit [31:0] data, output int response);
      int tone;
      data = 0;
      response = RESP_OKAY;
      if (offset == 'h000) begin
        data[0] = cancel_en;
        data[1] = adapt_en;
        data[11:8] = 4'(forget_m);
      end else if (offset == 'h004) begin
        data[23:0] = p_init[23:0];
      end else if (offset == 'h008) begin
        data[3:0] = status;
      end else if (offset == 'h00C) begin
        data[15:0] = 16'(updates);
      end else if (offset == 'h010) begin
        data = 0;
      end else if (offset >= 'h100 && offset < 'h100 + 8 * TONES) begin
        tone = (offset - 'h100) / 8;
        if (offset[2] && last_weight_read == offset - 4) begin
          data = 32'(captured_im);
        end else if (offset[2]) begin
          data = 32'(weights[context_id][tone].im);
        end else begin
          data = 32'(weights[context_id][tone].re);
          captured_im = weights[context_id][tone].im;
        end
        last_weight_read = offset;
      end else begin
        response = RESP_DECERR;
      end
    endfunction

    function void write(int offset, bit [31:0] data, output int response);
      response = RESP_OKAY;
      if (offset == 'h000) begin
        if (data[11:8] < 2 || data[11:8] > 12) begin
          response = RESP_SLVERR;
          return;
        end
        cancel_en = data[0];
        adapt_en = data[1];
        forget_m = int'(data[11:8]);
      end else if (offset == 'h004) begin
        p_init = signed24(data[23:0]);
      end else if (offset == 'h008) begin
        status = status & ~data[3:0];
        status_known = status_known | data[3:0];
      end else if (offset == 'h00C) begin
        response = RESP_SLVERR;
      end else if (offset == 'h010) begin
        if (data[0]) begin
          init_p(context_id);
        end
      end else if (offset >= 'h100 && offset < 'h100 + 8 * TONES) begin
        response = RESP_SLVERR;
      end else begin
        response = RESP_DECERR;
      end
    endfunction

  endclass

  // spc_top at its pins: sequencer, chains, meters and register map
  class spc_model;

    spc_basis_model basis;
    spc_chain_model chains[CHAINS];

    // register file (configuration clock domain)
    bit run_register;
    bit [31:0] scratch;
    bit strobe_replaced;
    bit strobe_replaced_known;
    bit [31:0] staged_frequency;

    // run as the core domain holds it
    bit run;
    bit run_known;

    // sequencer, in top pin cycles
    int switches;

    // switches over the whole run, which no reset clears
    int bursts = 0;
    int current_context;
    bit switched;
    int switch_cycle;
    int burst_cycle;
    bit pending_valid;
    int pending_context;

    // residual power meters, fed by the testbench with what left the pins
    longint power[CHAINS];
    bit power_known[CHAINS];

    // further candidates of each chain besides chains[chain], and the data
    // that they give for the last chain register read
    spc_chain_model others[CHAINS][$];
    spc_chain_model read_candidates[$];
    bit [31:0] read_choices[$];

    // early samples of a burst may leave the later ones unchanged until the
    // basis sets catch up, which the pins do not fix
    bit catch_up_free;

    function new();
      basis = new();
      for (int chain = 0; chain < CHAINS; chain++) begin
        chains[chain] = new(chain, basis);
      end
      cfg_reset();
      core_reset();
    endfunction

    // ctrl, status and the staged frequency word are core-domain registers
    function void cfg_reset();
      scratch = 0;
    endfunction

    function void core_reset();
      run_register = 0;
      strobe_replaced = 0;
      strobe_replaced_known = 1;
      staged_frequency = 0;
      foreach (chains[chain]) begin
        chains[chain].reset();
        others[chain].delete();
        power[chain] = 0;
        power_known[chain] = 1;
      end
      catch_up_free = 0;
      run = 0;
      run_known = 1;
      switches = 0;
      current_context = 0;
      switched = 0;
      switch_cycle = 0;
      burst_cycle = 0;
      pending_valid = 0;
      pending_context = 0;
    endfunction

    function void candidates(int chain, output spc_chain_model list[$]);
      list = others[chain];
      list.push_front(chains[chain]);
    endfunction

    // a copy of a candidate that parts from it at output number parting
    function spc_chain_model spawn(int chain, spc_chain_model parent, int parting);
      spc_chain_model child;
      child = parent.copy();
      child.ancestor_serial.push_back(parent.serial);
      child.ancestor_parting.push_back(parting);
      others[chain].push_back(child);
      return child;
    endfunction

    // A candidate that an output ruled out, itself or through an ancestor
    // before the candidate parted from it. pushed is the number of outputs
    // expected so far.
    function bit candidate_out(int chain, spc_chain_model candidate, int pushed);
      if (ruled_out_before(chain, candidate.serial, pushed + 1)) begin
        return 1;
      end
      foreach (candidate.ancestor_serial[position]) begin
        if (ruled_out_before(chain, candidate.ancestor_serial[position], candidate.ancestor_parting[position])) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // drop the candidates that the outputs ruled out; if they ruled out all,
    // the mismatch is already reported and chains[chain] goes on alone
    function void prune(int chain, int pushed);
      spc_chain_model list[$];
      spc_chain_model kept[$];
      candidates(chain, list);
      if (list.size() == 1) begin
        return;
      end
      foreach (list[position]) begin
        if (!candidate_out(chain, list[position], pushed)) begin
          kept.push_back(list[position]);
        end
      end
      if (kept.size() == 0) begin
        kept.push_back(list[0]);
      end
      keep(chain, kept);
    endfunction

    // A read's response and data against the model, with the message of a
    // mismatch, or an empty one. Status bits that the model cannot know are
    // masked.
    function string read_check(int address, bit [31:0] data, int response);
      int expected;
      bit [31:0] expected_data;
      bit [31:0] mask;
      bit chain_register;
      int chain;
      bit agrees;
      read(address, expected_data, expected);
      chain_register = address >= 'h1000 && address < 'h1000 + 'h400 * CHAINS;
      chain = (address - 'h1000) / 'h400;
      mask = 32'hFFFF_FFFF;
      if (chain_register && (address & 'h3FF) == 'h008) begin
        mask = {28'h0, chains[chain].status_known};
      end
      if (address >= 'h0020 && address < 'h0020 + 4 * CHAINS && !power_known[(address - 'h0020) / 4]) begin
        mask = 0;
        power_known[(address - 'h0020) / 4] = 1;
      end
      if (address == 'h0008 && !strobe_replaced_known) begin
        mask = 0;
      end
      agrees = ((data ^ expected_data) & mask) == 0;
      if (chain_register && expected == RESP_OKAY) begin
        agrees = read_agrees(chain, address & 'h3FF, data, agrees);
      end
      if (!response_ok(response, expected)) begin
        return $sformatf("read %h: response %0d, expected %0d", address, response, expected);
      end
      if (expected == RESP_OKAY && !agrees) begin
        return $sformatf("read %h: data %h, expected %h (mask %h)", address, data, expected_data, mask);
      end
      return "";
    endfunction

    // Other candidates of a chain may give other data for the last chain
    // register read. Those that disagree with the data read are dropped, and
    // the result says whether any agreed.
    function bit read_agrees(int chain, int offset, bit [31:0] data, bit primary_agrees);
      spc_chain_model kept[$];
      if (read_candidates.size() == 0) begin
        return primary_agrees;
      end
      if (primary_agrees) begin
        kept.push_back(chains[chain]);
      end
      foreach (read_candidates[position]) begin
        bit [31:0] mask;
        mask = 32'hFFFF_FFFF;
        if (offset == 'h008) begin
          mask = {28'h0, read_candidates[position].status_known};
        end
        if (((data ^ read_choices[position]) & mask) == 0) begin
          kept.push_back(read_candidates[position]);
        end
      end
      keep(chain, kept);
      return kept.size() > 0;
    endfunction

    // the candidates that the outputs and reads still allow, the first of
    // them becoming chains[chain]
    function void keep(int chain, spc_chain_model list[$]);
      if (list.size() == 0) begin
        return;
      end
      chains[chain] = list[0];
      others[chain].delete();
      for (int position = 1; position < list.size(); position++) begin
        others[chain].push_back(list[position]);
      end
    endfunction

    function void apply_switch(int context_id, int cycle);
      foreach (chains[chain]) begin
        spc_chain_model list[$];
        candidates(chain, list);
        foreach (list[position]) begin
          list[position].switch_to(context_id, run);
        end
      end
      current_context = context_id;
      switches++;
      bursts++;
      switched = 1;
      switch_cycle = cycle;
      burst_cycle = cycle;
    endfunction

    // a strobe at the top pins; returns 0 where the timing leaves the outcome open
    function bit strobe(int cycle, int context_id);
      int since;
      void'(settle(cycle));
      if (!run) begin
        return run_known;
      end
      since = cycle - switch_cycle;
      if (pending_valid) begin
        if (since > 8) begin
          return 0;
        end
        strobe_replaced = 1;
        pending_context = context_id;
        return 1;
      end
      if (switched && since <= 8) begin
        pending_valid = 1;
        pending_context = context_id;
        return 1;
      end
      if (switched && since < BURST_LEAD) begin
        return 0;
      end
      apply_switch(context_id, cycle);
      return 1;
    endfunction

    // a pending switch is done once twice the lead has passed
    function bit settle(int cycle);
      if (!pending_valid) begin
        return 1;
      end
      if (cycle - switch_cycle < 2 * BURST_LEAD) begin
        return 0;
      end
      apply_switch(pending_context, switch_cycle + BURST_LEAD);
      switch_cycle = cycle - BURST_LEAD;
      pending_valid = 0;
      return 1;
    endfunction

    // A sample at the top input pin of a chain, taken by every candidate.
    // values and serials give each output that a candidate allows; the
    // result, out_old, out_new and tag are those of chains[chain]. Output
    // number is this sample's.
    function cplx_t sample(int chain, int cycle, cplx_t d, int number,
                           output cplx_t values[$], output int serials[$],
                           output cplx_t out_old, output cplx_t out_new, output int tag);
      spc_chain_model list[$];
      bit ready;
      cplx_t result;
      ready = switched && (cycle - burst_cycle >= BURST_LEAD);
      candidates(chain, list);
      values.delete();
      serials.delete();
      foreach (list[position]) begin
        spc_chain_model candidate;
        cplx_t value;
        cplx_t value_old;
        cplx_t value_new;
        int value_tag;
        bit settling;
        candidate = list[position];

        // an early sample uses up its set
        if (candidate.active && !ready && catch_up_free) begin
          candidate.lagging = 1;
        end

        // the sets may have caught up with this sample
        if (candidate.active && candidate.lagging && ready) begin
          spc_chain_model caught;
          caught = spawn(chain, candidate, number);
          caught.lagging = 0;
          caught.caught_index = caught.index;
          value = caught.sample(d, ready, run, run_known, value_old, value_new, value_tag);
          values.push_back(value);
          serials.push_back(caught.serial);
        end

        // Just after the sets caught up, a sample may still leave unchanged,
        // because its set may have come too late for its replica. An update
        // sample that leaves unchanged then is not used.
        settling = candidate.active && !candidate.lagging && ready && candidate.caught_index >= 0
                   && candidate.index > candidate.caught_index
                   && candidate.index - candidate.caught_index < SET_AHEAD;
        if (settling && candidate.index == candidate.next_update) begin
          spc_chain_model unused;
          unused = spawn(chain, candidate, number);
          unused.late_update = 1;
          value = unused.sample(d, ready, run, run_known, value_old, value_new, value_tag);
          values.push_back(value);
          serials.push_back(unused.serial);
        end else if (settling) begin
          values.push_back(d);
          serials.push_back(candidate.serial);
        end

        // run may already have fallen at the chain
        if (candidate.active && candidate.stopping) begin
          spc_chain_model stopped;
          stopped = spawn(chain, candidate, number);
          stopped.stop();
          values.push_back(d);
          serials.push_back(stopped.serial);
        end

        value = candidate.sample(d, ready, run, run_known, value_old, value_new, value_tag);
        values.push_back(value);
        serials.push_back(candidate.serial);
        if (position == 0) begin
          result = value;
          out_old = value_old;
          out_new = value_new;
          tag = value_tag;
        end
      end
      return result;
    endfunction

    // A CTRL write that changes run, from its start to its response. A
    // sample taken between them sees either value. From the response on,
    // run is 0 at every chain, and a chain keeps no context once run has
    // fallen.
    function void run_opening(bit value);
      run_known = 0;
      if (run && !value) begin
        foreach (chains[chain]) begin
          spc_chain_model list[$];
          candidates(chain, list);
          foreach (list[position]) begin
            list[position].stopping = list[position].active;
          end
        end
      end
    endfunction

    function void run_settled(bit value);
      run = value;
      run_known = 1;
      foreach (chains[chain]) begin
        spc_chain_model list[$];
        candidates(chain, list);
        foreach (list[position]) begin
          list[position].stopping = 0;
          if (!value) begin
            list[position].stop();
          end
        end
      end
    endfunction

    // A CMD of one chain, from the start of its write to its response, where
    // an update may take its set meanwhile. An update whose P times x starts
    // after the CMD reaches the chain uses P = delta I, one that started
    // before completes first. So each candidate parts into one initialized
    // at the start and one initialized at the response, or after the update
    // whose set may already be taken then.
    function void cmd_start(int chain, int parting);
      spc_chain_model list[$];
      candidates(chain, list);
      foreach (list[position]) begin
        spc_chain_model first;
        first = spawn(chain, list[position], parting);
        first.init_p(first.context_id);
        first.order = ORDER_INIT_FIRST;
        list[position].cmd_waiting = 1;
        list[position].cmd_sibling = first;
      end
    endfunction

    function void cmd_end(int chain, int parting);
      spc_chain_model list[$];
      spc_chain_model kept[$];
      candidates(chain, list);
      foreach (list[position]) begin
        spc_chain_model candidate;
        candidate = list[position];
        if (candidate.cmd_waiting) begin
          candidate.cmd_waiting = 0;
          if (candidate.active && candidate.adapt_en && candidate.cancel_en && run
              && candidate.next_update - candidate.index < SET_AHEAD) begin
            spc_chain_model deferred;
            deferred = spawn(chain, candidate, parting);
            deferred.init_after_update = 1;
            deferred.order = ORDER_UPDATE_FIRST;
          end
          candidate.init_p(candidate.context_id);
          candidate.order = ORDER_UPDATE_FIRST;
        end
      end

      // with no update between start and response both ways agree
      candidates(chain, list);
      foreach (list[position]) begin
        spc_chain_model sibling;
        sibling = list[position].cmd_sibling;
        list[position].cmd_sibling = null;
        if (sibling == null || !sibling.same_state(list[position])) begin
          kept.push_back(list[position]);
        end
      end
      foreach (kept[position]) begin
        kept[position].raced = kept.size() > 1;
      end
      keep(chain, kept);
    endfunction

    // A P_INIT write that may meet the initialization last made on a chain,
    // which then takes one delta or the other but never both. Each candidate
    // parts into one that keeps its delta and one that takes the new P_INIT.
    // It returns 0 where an update has already read the initialized P.
    function bit delta_free(int chain, int parting);
      spc_chain_model list[$];
      candidates(chain, list);
      foreach (list[position]) begin
        spc_chain_model candidate;
        spc_chain_model later;
        candidate = list[position];
        if (candidate.p_used[candidate.last_init_context]) begin
          return 0;
        end
        later = spawn(chain, candidate, parting);
        later.init_context(candidate.last_init_context, later.p_init);
        later.order = ORDER_LATER_DELTA;
        later.raced = 1;
        candidate.order = ORDER_EARLIER_DELTA;
        candidate.raced = 1;
      end
      return 1;
    endfunction

    function void read(int address, output bit [31:0] data, output int response);
      int chain;
      int word;
      data = 0;
      response = RESP_OKAY;
      read_candidates.delete();
      read_choices.delete();
      if (address == 'h0000) begin
        data = 32'h5350_C000 + TONES;
      end else if (address == 'h0004) begin
        data[0] = run_register;
      end else if (address == 'h0008) begin
        data[0] = strobe_replaced;
      end else if (address == 'h000C) begin
        data[1:0] = 2'(current_context);
        data[5] = pending_valid;
      end else if (address == 'h0010) begin
        data = scratch;
      end else if (address == 'h0014) begin
        data = 0;
      end else if (address >= 'h0020 && address < 'h0020 + 4 * CHAINS) begin
        chain = (address - 'h0020) / 4;
        data = 32'(power[chain]);
        power[chain] = 0;
        power_known[chain] = 1;
      end else if (address >= 'h1000 && address < 'h1000 + 'h400 * CHAINS) begin
        chain = (address - 'h1000) / 'h400;
        chains[chain].read((address - 'h1000) % 'h400, data, response);
        read_candidates = others[chain];
        read_choices.delete();
        foreach (read_candidates[position]) begin
          bit [31:0] choice;
          int ignored;
          read_candidates[position].read((address - 'h1000) % 'h400, choice, ignored);
          read_choices.push_back(choice);
        end
      end else if (address >= 'h2000 && address < TABLE_END) begin
        word = (address - 'h2000) / 8;
        if (address[2]) begin
          data = basis.context_table[word][63:32];
        end else begin
          data = basis.context_table[word][31:0];
        end
      end else if (address >= 'h2800 && address < 'h2C00) begin
        if (run_register && !WAVE_READ_IN_BURST) begin
          response = RESP_SLVERR;
        end else begin
          data = basis.quarter_wave[(address - 'h2800) / 4];
        end
      end else begin
        response = RESP_DECERR;
      end
    endfunction

    function void write(int address, bit [31:0] data, bit [3:0] strobes, output int response);
      int chain;
      int word;
      response = RESP_OKAY;
      if (!(address == 'h0000 || address == 'h0004 || address == 'h0008 || address == 'h000C
            || address == 'h0010 || address == 'h0014
            || (address >= 'h0020 && address < 'h0020 + 4 * CHAINS)
            || (address >= 'h1000 && address < 'h1000 + 'h400 * CHAINS)
            || (address >= 'h2000 && address < TABLE_END)
            || (address >= 'h2800 && address < 'h2C00))) begin
        response = RESP_DECERR;
        return;
      end
      if (strobes != 4'hF) begin
        response = RESP_SLVERR;
        return;
      end
      if (address == 'h0000 || address == 'h000C) begin
        response = RESP_SLVERR;
      end else if (address == 'h0004) begin
        run_register = data[0];
      end else if (address == 'h0008) begin
        if (data[0]) begin
          strobe_replaced = 0;
          strobe_replaced_known = 1;
        end
      end else if (address == 'h0010) begin
        scratch = data;
      end else if (address == 'h0014) begin
        for (int index = 0; index < CHAINS; index++) begin
          if (data[index]) begin
            spc_chain_model list[$];
            candidates(index, list);
            foreach (list[position]) begin
              list[position].init_p(list[position].context_id);
            end
          end
        end
      end else if (address >= 'h0020 && address < 'h0020 + 4 * CHAINS) begin
        response = RESP_SLVERR;
      end else if (address >= 'h1000 && address < 'h1000 + 'h400 * CHAINS) begin
        chain = (address - 'h1000) / 'h400;
        chains[chain].write((address - 'h1000) % 'h400, data, response);
        for (int position = 0; position < others[chain].size(); position++) begin
          int ignored;
          others[chain][position].write((address - 'h1000) % 'h400, data, ignored);
        end
      end else if (address >= 'h2000 && address < TABLE_END) begin
        word = (address - 'h2000) / 8;
        if (run_register && word / (4 * TONES) == current_context) begin
          response = RESP_SLVERR;
        end else if (address[2]) begin
          basis.context_table[word] = {data, staged_frequency};
        end else begin
          staged_frequency = data;
        end
      end else begin
        if (run_register) begin
          response = RESP_SLVERR;
        end else begin
          basis.quarter_wave[(address - 'h2800) / 4] = data;
        end
      end
    endfunction

  endclass

endpackage
