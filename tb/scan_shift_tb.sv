`timescale 1ns / 1ps

// The level's netlist stands as dut. A header written for the level
// defines SCAN_DUT (its module), SCAN_CHAINS (its scan_in width),
// SCAN_EXPECTED (a file of the stitched chain lengths, in hex) and, for
// spc_top, SCAN_TWO_CLOCKS.
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_FLOPS = 1500;
  localparam int CYCLES = MAX_FLOPS + 256;
  localparam int MIN_COMPARED = 128;
  localparam real PERIOD_NS = 10.0;

  logic clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: the test clock on both clock pins, resets released
  always #(PERIOD_NS / 2.0) clk = ~clk;

`ifdef SCAN_TWO_CLOCKS
  `SCAN_DUT dut (
    .clk      (clk),
    .cfg_clk  (clk),
    .rst_n    (1'b1),
    .cfg_rst_n(1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  bit sent[CHAINS][CYCLES];
  logic seen[CHAINS][CYCLES];
  int expected[CHAINS];
  int errors = 0;
  int total = 0;

  // one pseudo-random sequence a chain, so that a chain fed from another
  // one matches no delay of its own input
  task automatic fill_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int t = 0; t < CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][t] = state[0];
      end
    end
  endtask

  // The delay (flops) and inversion under which the output repeats the
  // chain's input in every cycle from the delay on; length -1 if none.
  task automatic measure(input int chain, output int length, output bit inverted);
    bit found;
    length = -1;
    inverted = 0;
    for (int delay = 1; delay <= CYCLES - MIN_COMPARED; delay++) begin
      if ($isunknown(seen[chain][delay])) begin
        continue;
      end
      inverted = seen[chain][delay] ^ sent[chain][0];
      found = 1;
      for (int t = delay; t < CYCLES; t++) begin
        if (seen[chain][t] !== (sent[chain][t - delay] ^ inverted)) begin
          found = 0;
          break;
        end
      end
      if (found) begin
        length = delay;
        return;
      end
    end
  endtask

  initial begin
    int length;
    bit inverted;

    fill_patterns();
    foreach (expected[chain]) begin
      expected[chain] = -1;
    end
    $readmemh(`SCAN_EXPECTED, expected);

    // sample each output before the rising edge, then drive the next bit
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = sent[chain][t];
      end
    end

    // Every stage is an SDFH, whose QN drives the next scan input, so a
    // chain of odd length inverts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, length, inverted);
      if (length < 0) begin
        errors++;
        $display("scan chain %0d: the output repeats no delay of the input within %0d cycles", chain, CYCLES);
        continue;
      end
      total += length;
      $display("scan chain %0d: %0d flops, %s", chain, length, inverted ? "inverted" : "true");
      if (length > MAX_FLOPS) begin
        errors++;
        $display("scan chain %0d: over %0d flops", chain, MAX_FLOPS);
      end
      if (inverted != length[0]) begin
        errors++;
        $display("scan chain %0d: polarity %0d, but %0d inverting stages", chain, inverted, length);
      end
      if (length != expected[chain]) begin
        errors++;
        $display("scan chain %0d: stitched with %0d flops", chain, expected[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d flops in all, %0d errors", CHAINS, total, errors);
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
