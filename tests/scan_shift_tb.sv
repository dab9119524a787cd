// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 256;
  localparam real PERIOD_NS = 10.0;
  localparam int ERRORS_PRINTED = 5;

  // Design ports
  logic rst_core_n = 1;
  logic rst_dq_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;

  `include "cell_writer_ports.svh"

  // Chain description and results
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int cycles;
  int seed = 1;
  int unsigned random_state;

  // Draw the next pattern bit (xorshift32)
  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  // Run both clocks at 100 MHz, in phase
  always #(PERIOD_NS / 2) clk_core = !clk_core;
  always #(PERIOD_NS / 2) clk_dq = !clk_dq;

  // Read the chain lengths and inversions
  initial begin
    automatic int longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no +length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "scan shift: no +invert_%0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan shift: 16 chains, longest %0d, shifting %0d cycles at %.1f ns, seed %0d",
             longest, cycles, PERIOD_NS, seed);
  end

  // Shift a random pattern through every chain
  // Each scan_out must repeat its scan_in, delayed by the chain length and
  // inverted as the report says. Inputs change and outputs are sampled in the
  // low phase of the clocks, so zero-delay cell models cannot race them.
  initial begin
    automatic int failed = 0;
    #1;
    random_state = 32'h2545F491 ^ seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int delayed = cycle - length[chain];
        if (delayed >= 0) begin
          automatic bit expected = pattern[chain][delayed] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] + wrong[chain] <= ERRORS_PRINTED) begin
              $display("scan shift: chain %0d cycle %0d: scan_out is unknown", chain, cycle);
            end
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (unknown[chain] + wrong[chain] <= ERRORS_PRINTED) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        pattern[chain][cycle] = next_bit();
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 256 == 255) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
      #(PERIOD_NS);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit passed = compared[chain] >= EXTRA_CYCLES && wrong[chain] == 0 && unknown[chain] == 0;
      $display("%s chain %2d  length %4d  inverted %0d  compared %4d  wrong %0d  unknown %0d",
               passed ? "PASS" : "FAIL", chain, length[chain], invert[chain], compared[chain], wrong[chain],
               unknown[chain]);
      failed += !passed;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
