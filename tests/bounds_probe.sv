// Bounds probe
module bounds_probe;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int DEPTH = 1;

  logic rst_core_n = 0;
  logic rst_dq_n = 0;
  logic clk_core = 0;
  logic clk_dq = 0;
  logic [7:0] arr_valid = '0;
  logic [7:0] arr_ready;
  logic [63:0] arr_queue = '0;
  logic [7:0] arr_sop = '0;
  logic [7:0] arr_eop = '0;
  logic [511:0] arr_desc = '0;
  logic [15:0] bw_valid;
  logic [223:0] bw_addr;
  logic [15:0] bw_sop;
  logic [15:0] bw_eop;
  logic [1023:0] bw_desc;
  logic [7:0] lw_valid;
  logic [63:0] lw_queue;
  logic [127:0] lw_prev;
  logic [127:0] lw_next;
  logic [127:0] lw_head;
  logic [87:0] lw_count;
  logic fr_valid = 0;
  logic fr_ready;
  logic [63:0] fr_ptr = '0;
  logic fr_request;
  logic [15:0] scan_out;

  cell_writer #(.BANK_QUEUE_DEPTH(DEPTH)) dut (
    .clk_core, .clk_dq, .rst_core_n, .rst_dq_n,
    .arr_valid, .arr_ready, .arr_queue, .arr_sop, .arr_eop, .arr_desc,
    .bw_valid, .bw_addr, .bw_sop, .bw_eop, .bw_desc,
    .lw_valid, .lw_queue, .lw_prev, .lw_next, .lw_head, .lw_count,
    .fr_valid, .fr_ready, .fr_ptr, .fr_request,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out
  );

  typedef struct {
    logic [7:0] queue;
    bit sop;
    bit eop;
    longint not_before;
    int kind;
  } cell_t;

  string mode = "entry";
  real period_ns = 1.0695;
  int seed = 1;
  int streams = 6;
  int bank = 6;
  int banks = 1;
  int answer = 8;
  int k_cells = 0;
  int trials = 40;
  int traffic_cycles = 20000;

  longint core_cycle = 0;
  cell_t lane_cells[8][$];
  int next_id = 0;
  longint sent_cycle[int];
  int cell_kind[int];
  int cell_queue[int];
  int unwritten[256];
  longint lane_last_sent[8];
  bit lane_busy[8];
  int lane_pending_id[8];
  longint written = 0;
  longint transferred = 0;
  longint blocks = 0;
  longint words = 0;
  int max_latency[4];
  longint late_count[4];
  longint kind_count[4];
  longint window_writes = 0;
  longint window_start = -1;
  longint window_end = -1;

  // Refill control
  string refill = "always";
  bit refill_on = 0;
  int words_allowed = 0;
  bit request_history[32];
  int pointer_next = 0;
  real word_time[int];

  // Clocks
  initial begin
    int phase_ps = 110;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    #(phase_ps * 1ps);
    forever begin
      #(period_ns / 2.0) clk_core = 1;
      #(period_ns / 2.0) clk_core = 0;
    end
  end

  initial begin
    #(0.37ns);
    forever begin
      #(0.625ns) clk_dq = 1;
      #(0.625ns) clk_dq = 0;
    end
  end

  // Count transfers, bank writes and link records
  bit driven[8];
  real record_time;
  longint record_target = -1;

  always @(posedge clk_core) begin
    int count;
    core_cycle++;
    for (int lane = 0; lane < 8; lane++) begin
      if (arr_valid[lane] && arr_ready[lane]) begin
        sent_cycle[int'(arr_desc[lane*64 +: 32])] = core_cycle;
        transferred++;
        void'(lane_cells[lane].pop_front());
        driven[lane] = 0;
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (bw_valid[b]) begin
        int id;
        int latency;
        id = int'(bw_desc[b*64 +: 32]);
        latency = int'(core_cycle - sent_cycle[id]);
        written++;
        if (latency > max_latency[cell_kind[id]]) max_latency[cell_kind[id]] = latency;
        if (latency > 8) late_count[cell_kind[id]]++;
        kind_count[cell_kind[id]]++;
        unwritten[cell_queue[id]]--;
        if (core_cycle >= window_start && core_cycle < window_end) window_writes++;
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_busy[lane] && lane_pending_id[lane] == id) lane_busy[lane] = 0;
        end
      end
    end
    count = 0;
    for (int lane = 0; lane < 8; lane++) count += int'(lw_valid[lane]);
    if (record_target >= 0 && blocks < record_target && blocks + count >= record_target) record_time = $realtime;
    blocks += count;
    #(0.2ns);
    drive_lanes();
  end

  // Offer each lane's next cell, holding a cell until it moves
  task automatic drive_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      if (driven[lane]) continue;
      if (lane_cells[lane].size() > 0 && lane_cells[lane][0].not_before <= core_cycle) begin
        cell_t item;
        item = lane_cells[lane][0];
        cell_kind[next_id] = item.kind;
        cell_queue[next_id] = item.queue;
        unwritten[item.queue]++;
        arr_desc[lane*64 +: 64] = {8'h00, 8'(lane), 16'h0, 32'(next_id)};
        arr_queue[lane*8 +: 8] = item.queue;
        arr_sop[lane] = item.sop;
        arr_eop[lane] = item.eop;
        arr_valid[lane] = 1;
        driven[lane] = 1;
        if (item.kind == 1) lane_pending_id[lane] = next_id;
        next_id++;
      end else begin
        arr_valid[lane] = 0;
      end
    end
  endtask

  // Refill side
  always @(posedge clk_dq) begin
    for (int i = 31; i > 0; i--) request_history[i] = request_history[i-1];
    request_history[0] = fr_request;
    if (fr_valid && fr_ready) begin
      words++;
      word_time[int'(words)] = $realtime;
      pointer_next += 4;
    end
    #(0.1ns);
    fr_ptr = {16'(pointer_next + 3), 16'(pointer_next + 2), 16'(pointer_next + 1), 16'(pointer_next)};
    if (!refill_on) fr_valid = 0;
    else case (refill)
      "always": fr_valid = 1;
      "random": fr_valid = ($urandom_range(1) == 1);
      "delayed": fr_valid = request_history[answer - 1];
      "counted": fr_valid = (words < words_allowed);
      default: fr_valid = 0;
    endcase
  end

  // Reset both domains and wait for the lanes
  task automatic reset_all();
    refill_on = 0;
    rst_core_n = 0;
    rst_dq_n = 0;
    repeat (16) @(posedge clk_dq);
    #(0.3ns);
    rst_core_n = 1;
    rst_dq_n = 1;
    refill_on = 1;
    wait (arr_ready == 8'hff);
    @(posedge clk_core);
  endtask

  task automatic add_cell(int lane, int queue, bit sop, bit eop, longint not_before, int kind);
    cell_t item;
    item.queue = 8'(queue);
    item.sop = sop;
    item.eop = eop;
    item.not_before = not_before;
    item.kind = kind;
    lane_cells[lane].push_back(item);
  endtask

  // Streams into one tail bank while other lanes send one-cell packets there
  task automatic run_entry();
    longint start;
    refill = "always";
    reset_all();
    start = core_cycle + 4;
    for (int lane = 0; lane < streams; lane++) begin
      for (int n = 0; n < traffic_cycles; n++) begin
        add_cell(lane, bank + 8 * lane, (n % 32) == 0, (n % 32) == 31, (n == 0) ? start + lane : 0, 0);
      end
    end
    for (int lane = streams; lane < 8; lane++) lane_last_sent[lane] = start;
    while (core_cycle < start + traffic_cycles) begin
      @(posedge clk_core);
      #(0.1ns);
      for (int lane = streams; lane < 8; lane++) begin
        if (!lane_busy[lane] && lane_cells[lane].size() == 0 && core_cycle >= lane_last_sent[lane]) begin
          int choice;
          int tries = 0;
          do begin
            choice = bank + 8 * $urandom_range(31, streams);
            tries++;
          end while (unwritten[choice] != 0 && tries < 64);
          if (unwritten[choice] == 0) begin
            add_cell(lane, choice, 1, 1, 0, 1);
            lane_busy[lane] = 1;
            lane_pending_id[lane] = -1;
            lane_last_sent[lane] = core_cycle + $urandom_range(30, 8);
          end
        end
      end
    end
    for (int lane = 0; lane < 8; lane++) lane_cells[lane].delete();
    repeat (400) @(posedge clk_core);
    $display("probe entry: depth %0d period %.4f streams %0d bank %0d seed %0d cycles %0d", DEPTH, period_ns, streams, bank,
             seed, traffic_cycles);
    $display("probe entry: one-cell cells %0d, max latency %0d, over 8 cycles %0d", kind_count[1], max_latency[1], late_count[1]);
    $display("probe entry: stream cells %0d, max latency %0d, over 8 cycles %0d", kind_count[0], max_latency[0], late_count[0]);
    $display("probe entry: transferred %0d written %0d, longest wait in issue %0d cycles", transferred, written,
             held_streak_max);
  endtask

  // Longest run of cycles in which a lane's head waits in issue
  int held_streak[8];
  int held_streak_max = 0;

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (dut.u_enqueue_core.u_issue.held[lane]) begin
        held_streak[lane]++;
        if (held_streak[lane] > held_streak_max) held_streak_max = held_streak[lane];
      end else begin
        held_streak[lane] = 0;
      end
    end
  end

  // Random packets from every lane into a few tail banks
  task automatic run_stress();
    int lengths[7] = '{1, 1, 1, 2, 4, 8, 32};
    longint start;
    refill = "always";
    reset_all();
    start = core_cycle + 4;
    for (int lane = 0; lane < 8; lane++) begin
      longint next = start + lane;
      while (next < start + traffic_cycles) begin
        int length = lengths[$urandom_range(6)];
        int queue = 8 * $urandom_range(31) + bank + $urandom_range(banks - 1);
        for (int n = 0; n < length; n++) add_cell(lane, queue % 256, n == 0, n == length - 1, (n == 0) ? next : 0, 0);
        next += length + $urandom_range(3);
      end
    end
    repeat (traffic_cycles + 2000) @(posedge clk_core);
    $display("probe stress: depth %0d period %.4f banks %0d seed %0d cycles %0d: longest wait in issue %0d cycles, max latency %0d",
             DEPTH, period_ns, banks, seed, traffic_cycles, held_streak_max, max_latency[0]);
    $display("probe stress: transferred %0d written %0d", transferred, written);
  endtask

  // One queue on every lane while the refill side answers late
  task automatic run_answer();
    longint start;
    refill = "delayed";
    reset_all();
    repeat (400) @(posedge clk_core);
    start = core_cycle + 4;
    for (int lane = 0; lane < 8; lane++) begin
      for (int n = 0; n < 3200; n++) begin
        add_cell(lane, 5, (n % 32) == 0, (n % 32) == 31, (n == 0) ? start : 0, 0);
      end
    end
    window_start = start + 1000;
    window_end = start + 2000;
    repeat (4000) @(posedge clk_core);
    $display("probe answer: depth %0d period %.4f answer %0d clk_dq cycles (%.1f clk_core cycles) seed %0d: %.3f cells a cycle over cycles 1000 to 2000",
             DEPTH, period_ns, answer, answer * 1.25 / period_ns, seed, window_writes / 1000.0);
    $display("probe answer: transferred %0d written %0d", transferred, written);
  endtask

  // Idle fill after k blocks
  task automatic run_idle();
    refill = "random";
    reset_all();
    for (int n = 0; n < k_cells; n++) add_cell(n % 8, 8 * (n / 8) + (n % 8), 1, 1, core_cycle + 2 + n / 8, 1);
    repeat (6000) @(posedge clk_core);
    $display("probe idle: k %0d words %0d blocks %0d held %0d expected %0d fr_ready %b window %0d pairs %0d",
             k_cells, words, blocks, 4 * words - blocks, 1080 - (k_cells % 8), fr_ready,
             dut.u_enqueue_core.u_pointer_window.level, dut.u_prefetch_queue.pf_pairs);
  endtask

  // A single word with seven pointers in the window
  task automatic run_pair();
    refill = "counted";
    words_allowed = 2;
    reset_all();
    repeat (200) @(posedge clk_core);
    add_cell(0, 1, 1, 1, core_cycle + 2, 1);
    repeat (100) @(posedge clk_core);
    for (int n = 0; n < 4; n++) add_cell(n + 1, 9 + n, 1, 1, core_cycle + 2, 1);
    repeat (50) @(posedge clk_core);
    $display("probe pair: before the third word: words %0d blocks %0d written %0d window %0d", words, blocks, written,
             dut.u_enqueue_core.u_pointer_window.level);
    words_allowed = 3;
    repeat (300) @(posedge clk_core);
    $display("probe pair: one word later: words %0d blocks %0d held %0d written %0d window %0d fr_request %b",
             words, blocks, 4 * words - blocks, written, dut.u_enqueue_core.u_pointer_window.level, fr_request);
    words_allowed = 4;
    repeat (100) @(posedge clk_core);
    $display("probe pair: two words later: words %0d blocks %0d held %0d written %0d window %0d",
             words, blocks, 4 * words - blocks, written, dut.u_enqueue_core.u_pointer_window.level);
  endtask

  // Delay from a link record or a refill transfer to fr_request
  task automatic run_request();
    real rise_min = 1e9;
    real rise_max = 0;
    real fall_min = 1e9;
    real fall_max = 0;
    for (int trial = 0; trial < trials; trial++) begin
      real delay;
      int fall_word;
      refill = "counted";
      words_allowed = 50;
      words = 0;
      blocks = 0;
      record_target = -1;
      reset_all();
      wait (words == 50);
      repeat (200) @(posedge clk_core);
      if (fr_request !== 1'b0) $display("probe request: fr_request %b above the high mark", fr_request);

      // Take blocks until the level falls below 64
      #($urandom_range(1250) * 1ps);
      record_target = 200 - 63;
      for (int n = 0; n < 150; n++) add_cell(n % 8, n % 256, 1, 1, core_cycle + 2 + n / 2, 1);
      wait (blocks >= record_target);
      @(posedge fr_request);
      delay = $realtime - record_time;
      if (delay < rise_min) rise_min = delay;
      if (delay > rise_max) rise_max = delay;
      repeat (100) @(posedge clk_core);

      // Send words until the level rises above 192
      #($urandom_range(1250) * 1ps);
      fall_word = (193 - (4 * int'(words) - int'(blocks)) + 3) / 4 + int'(words);
      words_allowed = 200;
      wait (words >= fall_word);
      @(negedge fr_request);
      delay = $realtime - word_time[fall_word];
      if (delay < fall_min) fall_min = delay;
      if (delay > fall_max) fall_max = delay;
      words_allowed = 0;
      repeat (50) @(posedge clk_core);
    end
    $display("probe request: period %.4f trials %0d: link record to rise %.2f to %.2f ns, transfer to fall %.2f to %.2f ns",
             period_ns, trials, rise_min, rise_max, fall_min, fall_max);
  endtask

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("streams=%d", streams));
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("banks=%d", banks));
    void'($value$plusargs("answer=%d", answer));
    void'($value$plusargs("k=%d", k_cells));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($urandom(seed));
    case (mode)
      "entry": run_entry();
      "stress": run_stress();
      "answer": run_answer();
      "idle": run_idle();
      "pair": run_pair();
      "request": run_request();
      default: $fatal(1, "probe: unknown mode %s", mode);
    endcase
    $finish;
  end

endmodule
