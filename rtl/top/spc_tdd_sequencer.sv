module spc_tdd_sequencer
  import spc_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 tdd_strobe,
  input  logic [1:0]           tdd_context,
  input  logic                 run,
  input  logic                 status_clear,
  output logic                 strobe_replaced,
  output logic [1:0]           context_id,
  output logic                 switch_busy,
  output logic                 switch_pending,
  output logic [CHAINS:0]      ctx_switch,
  output logic [CHAINS:0][1:0] ctx_id,
  input  logic [CHAINS:0]      ctx_done
);

  logic          strobe_q;
  logic [1:0]    strobe_context_q;
  logic [CHAINS:0] done_q;
  logic [CHAINS:0] done_mask;
  logic [CHAINS:0] done_next;
  logic [1:0]    pending_id;
  logic          take;
  logic          complete;
  logic          free;
  logic          issue;
  logic [1:0]    issue_id;
  logic          switch_q;
  logic [1:0]    switch_id_q;

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_q <= 1'b0;
      strobe_context_q <= 2'b00;
    end else begin
      strobe_q <= tdd_strobe;
      strobe_context_q <= tdd_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_q <= '0;
    end else begin
      done_q <= ctx_done;
    end
  end

  // one switch in progress and one pending strobe, the latest strobe wins
  assign take = strobe_q & run;
  assign done_next = done_mask | done_q;
  assign complete = switch_busy & (&done_next);
  assign free = ~switch_busy | complete;
  assign issue = free & (take | switch_pending);
  assign issue_id = take ? strobe_context_q : pending_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      switch_busy <= 1'b0;
      done_mask <= '0;
      switch_pending <= 1'b0;
      pending_id <= 2'b00;
      context_id <= 2'b00;
      strobe_replaced <= 1'b0;
      switch_q <= 1'b0;
      switch_id_q <= 2'b00;
    end else begin
      switch_q <= issue;

      if (issue) begin
        switch_busy <= 1'b1;
        done_mask <= '0;
        context_id <= issue_id;
        switch_id_q <= issue_id;
      end else if (complete) begin
        switch_busy <= 1'b0;
        done_mask <= '0;
      end else if (switch_busy) begin
        done_mask <= done_next;
      end

      if (free) begin
        switch_pending <= 1'b0;
      end else if (take) begin
        switch_pending <= 1'b1;
        pending_id <= strobe_context_q;
      end

      if (take & switch_pending) begin
        strobe_replaced <= 1'b1;
      end else if (status_clear) begin
        strobe_replaced <= 1'b0;
      end
    end
  end

  // one register beside each partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_switch <= '0;
      ctx_id <= '0;
    end else begin
      ctx_switch <= {(CHAINS + 1){switch_q}};
      ctx_id <= {(CHAINS + 1){switch_id_q}};
    end
  end

endmodule
