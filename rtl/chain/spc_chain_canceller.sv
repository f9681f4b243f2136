module spc_chain_canceller (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        switch_now,
  input  logic        flush,
  input  logic        cancel_en,
  input  logic        adapt_en,

  // sample from the input port register
  input  logic        in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  // from the controller, for the sample in the port register
  input  logic        sample_loaded,
  input  logic        sample_early,
  input  logic        sample_update,

  // replica at the head of the results
  input  logic        replica_valid,
  input  logic [15:0] replica_index,
  input  logic signed [21:0] replica_re,
  input  logic signed [21:0] replica_im,
  output logic        replica_pop,

  output logic [15:0] samples_arrived,
  output logic [15:0] samples_passed,
  output logic        early_sample,

  // cancelled sample, one cycle before the output port register
  output logic        out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,

  // update sample: its error is the cancelled value
  output logic        commit_valid,
  output logic        commit_ok,
  output logic [15:0] commit_index
);

  // arrival: the sample index restarts with the first sample after a switch
  logic [15:0] index_now;

  assign index_now = switch_now ? 16'd0 : samples_arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_arrived <= '0;
    end else begin
      samples_arrived <= index_now + 16'(in_valid);
    end
  end

  logic        held_valid;
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic [15:0] held_index;
  logic        held_loaded;
  logic        held_early;
  logic        held_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_i <= in_i;
    held_q <= in_q;
    held_index <= index_now;
    held_loaded <= sample_loaded;
    held_early <= sample_early;
    held_update <= sample_update;
  end

  // cancel: run and a loaded context, and the replica must be the one of this sample
  logic match;
  logic cancel;
  logic signed [22:0] difference_i;
  logic signed [22:0] difference_q;

  function automatic logic signed [15:0] sat16(logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7fff;
    end else if (value < -23'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign match = replica_valid && replica_index == held_index;
  assign cancel = held_valid && match && cancel_en && held_loaded && !held_early;
  assign difference_i = 23'(held_i) - 23'(replica_re);
  assign difference_q = 23'(held_q) - 23'(replica_im);
  assign replica_pop = held_valid && replica_valid && $signed(replica_index - held_index) <= 0;
  assign early_sample = held_valid && held_early && held_loaded;

  // a result landing now must be for a later sample than the one held
  logic [15:0] passed_before;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      passed_before <= held_valid ? held_index + 16'd1 : 16'd0;
    end else if (held_valid) begin
      passed_before <= held_index + 16'd1;
    end
  end

  assign samples_passed = held_valid ? held_index + 16'd1 : passed_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      out_valid <= held_valid;
      commit_valid <= held_valid && held_update;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= cancel ? sat16(difference_i) : held_i;
    out_q <= cancel ? sat16(difference_q) : held_q;
    commit_ok <= cancel && adapt_en;
    commit_index <= held_index;
  end

endmodule
