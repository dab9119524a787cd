// Four-state reset testbench

module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real DQ_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 64;
  localparam int WRITE_LIMIT = 200;
  localparam int QUIET_CYCLES = 50;
  localparam int REFILL_WORDS = 4;
  localparam int ERRORS_PRINTED = 10;
  localparam logic [15:0] FIRST_BLOCK = 16'hA5C6;
  localparam logic [7:0] QUEUE = 8'h2B;
  localparam logic [63:0] DESC = 64'h3C01_2345_6789_ABCD;

  // Design ports
  // Inputs are driven from time 0 and every register of the design starts unknown.
  logic rst_core_n = 0;
  logic rst_dq_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;

  `include "cell_writer_ports.svh"

  // Results
  int failures = 0;
  int passed_steps = 0;
  int failed_steps = 0;
  bit released = 0;
  longint core_cycle = 0;
  longint dq_cycle = 0;
  int unknown_core = 0;
  int unknown_dq = 0;
  int bank_writes = 0;
  int link_records = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= ERRORS_PRINTED) $display("ERROR: %s", message);
  endfunction

  function automatic void step(string name, bit passed, string detail);
    while (name.len() < 30) name = {name, " "};
    $display("%s %s %s", passed ? "PASS" : "FAIL", name, detail);
    if (passed) passed_steps++;
    else failed_steps++;
  endfunction

  // Clocks, rising edges at half a period
  always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;
  always #(DQ_PERIOD_NS / 2.0) clk_dq = !clk_dq;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_dq) dq_cycle++;

  // Check the control outputs in every cycle after the resets are released
  // Outputs are sampled at the falling edge, where registered outputs are
  // settled, so that zero-delay cell models cannot race the testbench.
  always @(negedge clk_core) begin
    if (released && $isunknown({arr_ready, bw_valid, lw_valid})) begin
      unknown_core++;
      fail($sformatf("clk_core cycle %0d: arr_ready %b bw_valid %b lw_valid %b", core_cycle, arr_ready, bw_valid,
                     lw_valid));
    end
  end

  always @(negedge clk_dq) begin
    if (released && $isunknown({fr_ready, fr_request})) begin
      unknown_dq++;
      fail($sformatf("clk_dq cycle %0d: fr_ready %b fr_request %b", dq_cycle, fr_ready, fr_request));
    end
  end

  // Check every bank write and link record against the one cell
  logic [3:0] expected_bank;
  assign expected_bank = {FIRST_BLOCK[1:0], 2'b00};

  always @(negedge clk_core) begin
    if (released && !$isunknown(bw_valid)) begin
      for (int bank = 0; bank < 16; bank++) begin
        if (bw_valid[bank]) begin
          bank_writes++;
          $display("fourstate: bank write in bank %0d at address %h, sop %b eop %b desc %h", bank,
                   bw_addr[bank*14 +: 14], bw_sop[bank], bw_eop[bank], bw_desc[bank*64 +: 64]);
          if (bank != expected_bank || bw_addr[bank*14 +: 14] !== FIRST_BLOCK[15:2] || bw_sop[bank] !== 1'b1
              || bw_eop[bank] !== 1'b1 || bw_desc[bank*64 +: 64] !== DESC) begin
            fail($sformatf("bank write differs: expected bank %0d, address %h, sop 1, eop 1, desc %h", expected_bank,
                           FIRST_BLOCK[15:2], DESC));
          end
        end
      end
    end
    if (released && !$isunknown(lw_valid)) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lw_valid[lane]) begin
          link_records++;
          $display("fourstate: link record on lane %0d: queue %h prev %h next %h head %h count %0d", lane,
                   lw_queue[lane*8 +: 8], lw_prev[lane*16 +: 16], lw_next[lane*16 +: 16], lw_head[lane*16 +: 16],
                   lw_count[lane*11 +: 11]);
          if (lane != 0 || lw_queue[lane*8 +: 8] !== QUEUE || lw_prev[lane*16 +: 16] !== FIRST_BLOCK
              || lw_next[lane*16 +: 16] !== FIRST_BLOCK || lw_head[lane*16 +: 16] !== FIRST_BLOCK
              || lw_count[lane*11 +: 11] !== 11'd1) begin
            fail($sformatf("link record differs: expected lane 0, queue %h, block %h as prev, next and head, count 1",
                           QUEUE, FIRST_BLOCK));
          end
        end
      end
    end
  end

  // Apply both resets for the minimum width, refill, send one cell and wait for its writes
  initial begin
    realtime width;
    int waited;
    int words;
    bit taken;

    // Hold both resets for the minimum width of eight cycles of the slower clock
    width = RESET_CYCLES * (DQ_PERIOD_NS > CORE_PERIOD_NS ? DQ_PERIOD_NS : CORE_PERIOD_NS);
    $display("fourstate: both resets low for %.3f ns", width);
    #(width);
    $display("fourstate: resets released after %0d clk_core and %0d clk_dq edges; arr_ready %b bw_valid %b lw_valid %b fr_ready %b fr_request %b",
             core_cycle, dq_cycle, arr_ready, bw_valid, lw_valid, fr_ready, fr_request);
    step("resets of minimum width", core_cycle >= RESET_CYCLES && dq_cycle >= RESET_CYCLES,
         $sformatf("%0d clk_core and %0d clk_dq edges", core_cycle, dq_cycle));
    rst_core_n = 1;
    rst_dq_n = 1;
    released = 1;

    // Wait for lane 0 to become ready
    waited = 0;
    @(negedge clk_core);
    while (arr_ready[0] !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    step("arr_ready after reset", arr_ready[0] === 1'b1, $sformatf("lane 0 ready after %0d clk_core cycles", waited));

    // Send refill words
    // A ready seen at the falling edge holds through the next rising edge, which then takes the word.
    words = 0;
    waited = 0;
    @(negedge clk_dq);
    while (words < REFILL_WORDS && waited < 4 * READY_LIMIT) begin
      fr_valid = 1;
      for (int k = 0; k < 4; k++) fr_ptr[k*16 +: 16] = FIRST_BLOCK + 16'(4 * words + k);
      taken = fr_ready === 1'b1;
      @(negedge clk_dq);
      words += taken;
      waited++;
    end
    fr_valid = 0;
    step("refill words taken", words == REFILL_WORDS, $sformatf("%0d words in %0d clk_dq cycles", words, waited));

    // Offer one cell on lane 0
    waited = 0;
    @(negedge clk_core);
    arr_valid[0] = 1;
    arr_queue[7:0] = QUEUE;
    arr_sop[0] = 1;
    arr_eop[0] = 1;
    arr_desc[63:0] = DESC;
    do begin
      taken = arr_ready[0] === 1'b1;
      @(negedge clk_core);
      waited++;
    end while (!taken && waited < READY_LIMIT);
    arr_valid[0] = 0;
    step("cell accepted", taken, $sformatf("lane 0 took the cell after %0d clk_core cycles", waited));

    // Wait for the bank write and the link record, then for quiet
    waited = 0;
    while ((bank_writes == 0 || link_records == 0) && waited < WRITE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (QUIET_CYCLES) @(negedge clk_core);
    step("cell written", bank_writes == 1, $sformatf("%0d bank writes, the first within %0d clk_core cycles", bank_writes,
                                                      waited));
    step("link record sent", link_records == 1, $sformatf("%0d link records", link_records));
    step("control outputs known", unknown_core == 0 && unknown_dq == 0,
         $sformatf("%0d clk_core and %0d clk_dq edges with an unknown control output", unknown_core, unknown_dq));
    step("no other errors", failures == 0, $sformatf("%0d errors", failures));

    $display("%0d passed, %0d failed", passed_steps, failed_steps);
    if (failed_steps != 0) $fatal(1, "fourstate: %0d steps failed", failed_steps);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20us);
    $fatal(1, "fourstate: time-out");
  end

endmodule
