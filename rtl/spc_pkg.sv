package spc_pkg;

  // sizing: the tone count K, 8 unless the build defines SPC_TONES (the
  // derivative's design files set 6)
`ifdef SPC_TONES
  localparam int TONES = `SPC_TONES;
`else
  localparam int TONES = 8;
`endif
  localparam int PAIRS = TONES / 2;
  localparam int PAIR_BITS = PAIRS > 4 ? 3 : (PAIRS > 2 ? 2 : 1);
  localparam int UNITS = (TONES + 4) / 5;
  localparam int CONTEXTS = 4;
  localparam int CHAINS = 4;

  // scan chains per level
  localparam int CHAIN_SCAN = 9;
  localparam int BASIS_SCAN = 4;
  localparam int TOP_SCAN = 4;
  localparam int SCAN_WIDTH_TOP = TOP_SCAN + CHAINS * CHAIN_SCAN + BASIS_SCAN;

  // fixed latencies in core cycles
  localparam int PIN_TO_CHAIN = 3;
  localparam int CHAIN_LATENCY = 4;
  localparam int CHAIN_TO_PIN = 3;
  localparam int STROBE_TO_SWITCH = 3;
  localparam int LEAD = 88 + 5 * TONES + (UNITS == 1 ? 2 : 0);
  localparam int WEIGHT_DELAY = TONES > 8 ? 10 : 9;

  // Set numbers that a chain retires ahead of its samples once a sample has
  // passed without its replica. Where the replica engine and the basis bus
  // need a whole sample period a set, no set is gained on the samples, so
  // the generator must skip ahead past its latency to the chain.
  localparam int CATCH_UP = PAIRS >= 5 ? 6 : 0;

  // formats
  localparam int SAMPLE_BITS = 16;
  localparam int BASIS_BITS = 16;
  localparam int WEIGHT_BITS = 24;
  localparam int P_BITS = 24;

  // p banks
  localparam int ENTRIES = TONES * (TONES + 1) / 2;
  localparam int BANK_SLOTS = ENTRIES / PAIRS;
  localparam int WEIGHT_WORDS = CONTEXTS * BANK_SLOTS;
  localparam int BANK_WORDS = WEIGHT_WORDS + 2 * CONTEXTS;
  localparam int PX_STEPS = TONES * TONES / PAIRS;
  localparam int ROW_BITS = $clog2(TONES);
  localparam int SLOT_BITS = $clog2(BANK_SLOTS);
  localparam int STEP_BITS = $clog2(PX_STEPS);

  // Entries of the arrays that a tone index (ROW_BITS wide) or a pair index
  // (PAIR_BITS wide) selects: one for every value of the index, so that no
  // read passes an array's end. They equal TONES and PAIRS where K is a power
  // of two; at K = 6 or 10 the entries past K hold 0 or are never written,
  // and no index names them in operation.
  localparam int TONE_SLOTS = 1 << ROW_BITS;
  localparam int PAIR_SLOTS = 1 << PAIR_BITS;

  // operations on the mac lanes
  localparam logic [2:0] OP_PX = 3'd0;
  localparam logic [2:0] OP_DEN = 3'd1;
  localparam logic [2:0] OP_GAIN = 3'd2;
  localparam logic [2:0] OP_WEIGHT = 3'd3;
  localparam logic [2:0] OP_PUPDATE = 3'd4;

endpackage
