module spc_out_monitor #(
  parameter int CHAIN = 0
) (
  input logic        clk,
  input logic        valid,
  input logic [15:0] sample_i,
  input logic [15:0] sample_q,
  input int          cycle
);

  import spc_pkg::*;
  import spc_model_pkg::*;
  import spc_bench_pkg::*;

  localparam int MISSING_AFTER = 40;
  localparam int SAMPLE_LATENCY = PIN_TO_CHAIN + CHAIN_LATENCY + CHAIN_TO_PIN;

  string run_name = "";
  expected_t queue[$];

  // set once the first reset has acted: a gate-level run starts from a
  // random state, and its outputs mean nothing before that
  bit judging = 0;

  // figures
  bit rate_on = 0;
  int outputs = 0;
  int first_output = -1;
  int last_output = -1;
  int latency_max = 0;
  int update_latency_max = 0;
  int update_in_cycle[int];
  int update_index[int];
  bit update_seen[int];
  int old_index[int];
  int pinned_updates = 0;

  // apply point of new weights, as samples after the update sample
  int old_offset[int];
  int apply_offset[int];
  int apply_exact = 0;
  int apply_other = 0;
  int mismatches = 0;

  // residual power of what left the pins, as the meter must see it
  longint power = 0;

  // depth window
  real spur_sum = 0.0;
  real residual_sum = 0.0;
  int measured = 0;

  function automatic void push(expected_t item);
    queue.push_back(item);
  endfunction

  // a choice whose candidate an earlier output ruled out, itself or
  // through an ancestor before the candidate parted from it
  function automatic bit choice_ruled_out(expected_t item, int choice);
    bit out;
    out = ruled_out[CHAIN].exists(item.choice_serial[choice]);
    for (int position = choice * LINEAGE; position < (choice + 1) * LINEAGE; position++) begin
      out |= item.choice_ancestor[position] >= 0
             && ruled_out_before(CHAIN, item.choice_ancestor[position], item.choice_parting[position]);
    end
    return out;
  endfunction

  // an output against the choices of its sample: the choices that it rules
  // out are noted, and if it fits none still open, every one is
  function automatic bit choose(expected_t item, longint got_re, longint got_im);
    bit open_choice[MAX_CHOICES];
    bit allowed[MAX_CHOICES];
    bit any;
    any = 0;
    for (int choice = 0; choice < item.choices; choice++) begin
      open_choice[choice] = !choice_ruled_out(item, choice);
      allowed[choice] = open_choice[choice] && item.choice_re[choice] == got_re && item.choice_im[choice] == got_im;
      any |= allowed[choice];
    end
    for (int choice = 0; choice < item.choices; choice++) begin
      bit kept;
      kept = 0;
      for (int other = 0; other < item.choices; other++) begin
        kept |= allowed[other] && item.choice_serial[other] == item.choice_serial[choice];
      end
      if (!kept && !ruled_out[CHAIN].exists(item.choice_serial[choice])) begin
        ruled_out[CHAIN][item.choice_serial[choice]] = item.number;
      end
    end
    return any;
  endfunction

  function automatic void note_update(int tag, int in_cycle, int index);
    update_in_cycle[tag] = in_cycle;
    update_index[tag] = index;
  endfunction

  function automatic int required_left();
    int count;
    count = 0;
    foreach (queue[position]) begin
      if (!queue[position].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void clear_depth();
    spur_sum = 0.0;
    residual_sum = 0.0;
    measured = 0;
  endfunction

  function automatic real depth_db();
    if (residual_sum <= 0.0) begin
      return 200.0;
    end
    return 10.0 * $log10(spur_sum / residual_sum);
  endfunction

  function automatic void report(string what, expected_t item, longint got_re, longint got_im);
    mismatches++;
    if (mismatches <= 20) begin
      fail($sformatf("%s run %s chain %0d %s (in at cycle %0d, out at %0d): expected %0d %0d got %0d %0d%s",
                     what, run_name, CHAIN,
                     item.index >= 0 ? $sformatf("sample %0d", item.index) : "sample with no context loaded",
                     item.in_cycle, cycle, item.re, item.im, got_re, got_im,
                     (got_re == item.in_re && got_im == item.in_im) ? ", the input unchanged" : ""));
    end else begin
      errors++;
    end
  endfunction

  // Only samples whose old and new outputs differ show which weights were
  // used, so an update is counted as exact only where both u + A - 1 and
  // u + A show it.
  function automatic void check_apply(expected_t item, longint got_re, longint got_im);
    int offset;
    bit old_seen;
    bit new_seen;
    if (item.new_re == item.old_re && item.new_im == item.old_im) begin
      return;
    end
    offset = item.index - update_index[item.tag];
    old_seen = got_re == item.old_re && got_im == item.old_im;
    new_seen = got_re == item.new_re && got_im == item.new_im;
    if (new_seen && offset < APPLY_POINT) begin
      fail($sformatf("apply point run %s chain %0d: update at sample %0d used at sample u + %0d, before u + %0d",
                     run_name, CHAIN, update_index[item.tag], offset, APPLY_POINT));
    end
    if (old_seen && offset >= APPLY_POINT) begin
      fail($sformatf("apply point run %s chain %0d: update at sample %0d not yet used at sample u + %0d",
                     run_name, CHAIN, update_index[item.tag], offset));
    end
    if (old_seen) begin
      old_offset[item.tag] = offset;
    end
    if (new_seen && !apply_offset.exists(item.tag)) begin
      apply_offset[item.tag] = offset;
      if (offset == APPLY_POINT && old_offset.exists(item.tag) && old_offset[item.tag] == APPLY_POINT - 1) begin
        apply_exact++;
      end else begin
        apply_other++;
      end
    end
  endfunction

  always @(negedge clk) begin
    longint got_re;
    longint got_im;
    expected_t item;
    bit matched;
    int latency;

    if (judging && valid === 1'b1) begin
      got_re = signed16(sample_i);
      got_im = signed16(sample_q);
      matched = 0;
      while (queue.size() > 0 && queue[0].optional
             && !(queue[0].re == got_re && queue[0].im == got_im)) begin
        void'(queue.pop_front());
      end
      if (queue.size() == 0) begin
        mismatches++;
        if (mismatches <= 20) begin
          fail($sformatf("unexpected output run %s chain %0d at cycle %0d: %0d %0d",
                         run_name, CHAIN, cycle, got_re, got_im));
        end else begin
          errors++;
        end
      end else begin
        power = power_add(power, got_re, got_im);
        item = queue.pop_front();
        if (item.choices > 0) begin
          if (!choose(item, got_re, got_im)) begin
            report($sformatf("mismatch with all %0d choices, first", item.choices), item, got_re, got_im);
          end
        end else if (item.re != got_re || item.im != got_im) begin
          report("mismatch", item, got_re, got_im);
        end

        // seen half a cycle before the receiving edge, which counts in the latency
        latency = cycle + 1 - item.in_cycle;
        if (!item.optional && latency != SAMPLE_LATENCY) begin
          report($sformatf("latency %0d", latency), item, got_re, got_im);
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (rate_on) begin
          if (first_output < 0) begin
            first_output = cycle;
          end
          last_output = cycle;
          outputs++;
        end

        if (item.tag >= 0 && update_index.exists(item.tag) && !item.optional) begin
          check_apply(item, got_re, got_im);
        end

        // first sample cancelled with new weights, seen at the pins: counted
        // where the sample before it still showed the old weights and the
        // stream ran at full rate since the update sample
        if (item.tag >= 0 && update_in_cycle.exists(item.tag) && !update_seen.exists(item.tag)
            && (item.new_re != item.old_re || item.new_im != item.old_im)) begin
          if (got_re == item.old_re && got_im == item.old_im) begin
            old_index[item.tag] = item.index;
          end else if (got_re == item.new_re && got_im == item.new_im) begin
            update_seen[item.tag] = 1;
            if (old_index.exists(item.tag) && old_index[item.tag] == item.index - 1
                && item.in_cycle - update_in_cycle[item.tag] == 5 * (item.index - update_index[item.tag])) begin
              pinned_updates++;
              if (cycle + 1 - update_in_cycle[item.tag] > update_latency_max) begin
                update_latency_max = cycle + 1 - update_in_cycle[item.tag];
              end
            end
          end
        end

        if (item.measure) begin
          spur_sum += item.spur_power;
          residual_sum += real'(got_re * got_re + got_im * got_im);
          measured++;
        end
      end
    end

    while (queue.size() > 0 && queue[0].optional && cycle - queue[0].in_cycle > MISSING_AFTER) begin
      void'(queue.pop_front());
    end
    if (queue.size() > 0 && cycle - queue[0].in_cycle > MISSING_AFTER) begin
      item = queue.pop_front();
      report("missing output", item, 0, 0);
    end
  end

endmodule
