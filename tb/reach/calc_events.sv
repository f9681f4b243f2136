module calc_events_check (
  input logic        clk,
  input logic        rst_n,
  input logic        px_issue,
  input logic        px_last,
  input logic [26:0] calc
);

  // checks wait for a first reset, before which the registers hold their
  // start values
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // px_last shifted in every cycle, with no clear at a reset or an abandon,
  // from a start of ones
  logic [26:0] events = '1;

  always @(posedge clk) begin
    events <= {events[25:0], px_last};
  end

  // a P times x issue finds no event of an abandoned update or of the time
  // before a reset
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && px_issue === 1'b1 && events !== calc) begin
      $error("calc_events: P times x issued while events %h are left, calc %h", events & ~calc, calc);
    end
  end

endmodule

bind spc_chain_rls calc_events_check u_calc_events (
  .clk      (clk),
  .rst_n    (rst_n),
  .px_issue (px_issue),
  .px_last  (px_last),
  .calc     (calc)
);
