// =============================================================================
// scan_flush_tb.sv    Pattern flush through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  parameter int CHAINS = 4;

  localparam int MAX_CYCLES = 16384;
  localparam int BURST      = 64;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  int    pattern_cycles = 2564;
  int    run_cycles     = 5128;
  string expected_file  = "expected.hex";

  // ---------------------------------------------------------------------------
  // Level in shift mode
  // ---------------------------------------------------------------------------

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  scan_flush_level dut (
    .clk      (clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Expected chains
  // ---------------------------------------------------------------------------

  int expected_length [CHAINS];
  int expected_parity [CHAINS];

  // One line per chain: flop count and inversion parity in hex
  function automatic bit read_expected();
    int handle;
    int length;
    int parity;
    handle = $fopen(expected_file, "r");
    if (handle == 0) begin
      $display("ERROR %s: cannot open", expected_file);
      return 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%h %h\n", length, parity) != 2) begin
        $display("ERROR %s: no line for chain %0d", expected_file, chain);
        $fclose(handle);
        return 1'b0;
      end
      expected_length[chain] = length;
      expected_parity[chain] = parity;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // The pattern holds a burst from a 16-bit LFSR at each end and zeros in
  // between. A constant input leaves every flop steady, so the functional
  // logic stays quiet and the gate-level run is many times shorter.
  function automatic void make_pattern();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int cycle = 0; cycle < run_cycles; cycle++) begin
        sent[cycle][chain] = (cycle < BURST ||
                              (cycle >= pattern_cycles - BURST && cycle < pattern_cycles)) ?
                             state[0] : 1'b0;
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Flush and verdict
  // ---------------------------------------------------------------------------

  int failures = 0;

  // The first known bit at scan_out marks the chain length, since every flop
  // starts unknown. The rest of the pattern must follow it without a gap.
  function automatic void judge(int chain);
    int    length;
    int    parity;
    int    errors;
    string verdict;
    length = -1;
    for (int cycle = 0; cycle < run_cycles && length < 0; cycle++) begin
      if (seen[cycle][chain] === 1'b0 || seen[cycle][chain] === 1'b1) begin
        length = cycle;
      end
    end
    parity = 0;
    errors = pattern_cycles;
    if (length >= 0) begin
      parity = int'(seen[length][chain] ^ sent[0][chain]);
      errors = 0;
      for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
        if (length + cycle >= run_cycles ||
            seen[length + cycle][chain] !== (sent[cycle][chain] ^ 1'(parity))) begin
          errors = errors + 1;
        end
      end
    end
    verdict = (length == expected_length[chain] && parity == expected_parity[chain] &&
               errors == 0) ? "PASS" : "FAIL";
    if (verdict == "FAIL") begin
      failures = failures + 1;
    end
    $display("%-7d%10d%10d%8d%10d%8d  %s", chain, length, expected_length[chain], parity,
             expected_parity[chain], errors, verdict);
  endfunction

  initial begin
    void'($value$plusargs("pattern=%d", pattern_cycles));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("expected=%s", expected_file));
    if (run_cycles > MAX_CYCLES || pattern_cycles > run_cycles || pattern_cycles < 2 * BURST ||
        !read_expected()) begin
      $display("FLUSH FAIL");
      $finish;
    end
    make_pattern();

    // Bit k enters at rising edge k + 1, and sample k follows edge k
    scan_in = sent[0];
    #1;
    seen[0] = scan_out;
    for (int cycle = 1; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in     = sent[cycle];
    end

    $display("pattern bits per chain   %0d", pattern_cycles);
    $display("shift cycles             %0d", run_cycles);
    $display("%-7s%10s%10s%8s%10s%8s  %s", "chain", "length", "flops", "invert", "parity",
             "errors", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("FLUSH PASS");
    end else begin
      $display("FLUSH FAIL");
    end
    $finish;
  end

endmodule
