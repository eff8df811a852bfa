module scan_shift_tb;

  // CHAINS, LONGEST, CHAIN_LENGTH and CHAIN_INVERTED, as read from the netlist
  `include "chains.svh"

  localparam int PATTERN = 128;                 // bits compared after each chain is full
  localparam int CYCLES  = LONGEST + PATTERN;
  localparam real PERIOD = 10.0;                // scan shift at 100 MHz

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open, so they stay unknown: shifting must not
  // depend on them.
`ifdef TOP_LEVEL
  fch_top dut (
`else
  fch_port dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit   pattern [CHAINS][CYCLES];
  logic seen    [CHAINS][CYCLES];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // SHIFT
  // Every flop starts unknown, so each output stays unknown until the first
  // bit has passed the whole chain: the first known bit gives the length.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = 1'($urandom);

    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle + 1 < CYCLES)
          scan_in[chain] = pattern[chain][cycle + 1];
      end
    end
    check();
  end

  // COMPARE
  task automatic check();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   length = CHAIN_LENGTH[chain];
      bit   inverted = CHAIN_INVERTED[chain];
      int   first_known = -1;
      int   seen_length = 0;
      bit   seen_inverted = 0;
      int   wrong = 0;
      int   compared = 0;
      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++)
        if (!$isunknown(seen[chain][cycle]))
          first_known = cycle;
      if (first_known >= 0) begin
        seen_length = first_known + 1;
        seen_inverted = seen[chain][first_known] ^ pattern[chain][0];
      end
      if (length > 0)
        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
          compared++;
          if (seen[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ inverted))
            wrong++;
        end
      $display("chain %3d  length %4d seen %4d  inverted %0d seen %0d  %0d of %0d bits wrong", chain, length,
               seen_length, inverted, seen_inverted, wrong, compared);
      if (length == 0 || seen_length != length || seen_inverted != inverted || wrong != 0)
        failed++;
    end
    $display("%0d chains, %0d shift cycles, %0d failed", CHAINS, CYCLES, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
      $display("SCAN FAIL");
    end
    else
      $display("SCAN PASS");
    $finish;
  endtask

endmodule
