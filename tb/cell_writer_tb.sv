// Cell writer testbench

module cell_writer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cw_reference_model_pkg::*;
  import cw_dequeue_model_pkg::*;

  localparam real DQ_PERIOD_NS = 1.25;
  localparam int RESET_GRACE_CORE = 6;
  localparam int RESET_GRACE_DQ = 6;
  localparam int TEST_MODE_GRACE = 2;
  localparam int CORE_RESET_GRACE_DQ = 6;
  localparam int BANK_CLEAR_CYCLES = 32;
  localparam int READY_LIMIT = 64;
  localparam int LATENCY_LIMIT = 10;
  localparam int PREFETCH_CAPACITY = 1024 + 56;
  localparam int PREFETCH_QUEUE = 1024;
  localparam int LEVEL_SLACK = 64;
  localparam int REQUEST_WINDOW = 8;
  localparam int WINDOW_ENTRIES = 56;
  localparam int PROGRESS_LIMIT = 2000;
  localparam int LINK_WAIT_LIMIT = 64;
  localparam int TRICKLE_GAP = 3;
  localparam int SHARE_LEAD_LIMIT = 2;
  localparam int ENTRY_WAIT_LIMIT = 24;
  localparam int ERRORS_PRINTED = 20;

  // Design ports
  logic rst_core_n = 0;
  logic rst_dq_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;

  `include "cell_writer_ports.svh"

  typedef struct {
    logic [7:0]  queue;
    bit          sop;
    bit          eop;
    logic [63:0] desc;
    longint      not_before;
  } stimulus_t;

  typedef enum int {REFILL_REQUEST, REFILL_HOLD, REFILL_CONTINUOUS, REFILL_BURSTS, REFILL_TRICKLE} refill_mode_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  int workload_cycles = 20000;
  int corrupt_cell = -1;
  int watchdog_cycles = 60000;
  int age_limit = 1000;
  bit recycle = 0;
  int recycle_pool = 1024;
  real drain_rate = 6.0;
  cell_writer_model model;
  dequeue_model dequeue;

  // Cycle counts and reset state
  longint core_cycle = 0;
  longint dq_cycle = 0;
  int core_reset_samples = 0;
  int core_release_samples = 0;
  int dq_reset_samples = 0;
  int dq_release_samples = 0;
  int core_reset_dq_samples = 0;
  bit outputs_judged = 0;
  bit dq_outputs_judged = 0;
  int core_grace = RESET_GRACE_CORE;
  int dq_grace = RESET_GRACE_DQ;
  longint request_judged = 0;
  int ready_checks = 0;
  bit core_ready_seen = 0;
  int core_resets = 0;
  int dq_resets = 0;
  realtime core_release_time = 0;
  realtime core_ready_time = 0;
  realtime dq_high_time = 0;
  bit core_sixth_edge = 0;
  realtime core_sixth_edge_time = 0;
  int core_reset_dq_edges = 0;
  bit floor_armed = 0;
  bit fr_ready_seen = 0;
  realtime fr_ready_time = 0;
  bit ready_order_pending = 0;
  bit dq_ready_seen = 0;

  // Transfers at the first ready edge after each reset: 1 waits for ready to fall, 2 for it to rise
  int arr_first_state = 0;
  int fr_first_state = 0;
  int arr_first_edges = 0;
  int arr_first_transfers = 0;
  int fr_first_edges = 0;
  int fr_first_transfers = 0;
  bit first_transfers_required = 0;

  // Lane drivers
  stimulus_t lane_pending[LANES][$];
  stimulus_t offer[LANES];
  bit offer_valid[LANES];
  bit lane_bursts[LANES];
  int burst_queues[$];
  int burst_length_min = 8;
  int burst_length_max = 8;
  int burst_gap_max = 0;
  int burst_config_percent = 0;
  longint desc_serial = 0;

  // Refill driver
  logic [15:0] pointer_pool[POINTERS];
  int pool_next = 0;
  refill_mode_t refill_mode = REFILL_REQUEST;
  bit fr_offered = 0;
  logic [63:0] fr_word = '0;
  int burst_words_left = 0;
  int burst_gap_left = 0;
  int trickle_wait = 0;
  int ready_low_cycles = 0;
  bit pool_exhausted = 0;
  bit [7:0] recent_words = '0;
  longint level_upper_history[REQUEST_WINDOW];
  longint level_lower_history[REQUEST_WINDOW];
  int level_history_fill = 0;
  bit request_last = 0;
  realtime marks_changed_time = 0;

  // Measurement and progress
  bit measuring = 0;
  longint measure_from = 0;
  longint measure_to = 0;
  longint measure_cycles = 0;
  longint measure_cells = 0;
  longint accepted_cells = 0;
  longint accepted_words = 0;
  longint last_activity = 0;
  bit progress_exempt = 0;

  // Pointer window rebuilt from link records, by the window rule of the specification
  bit window_followed = 0;
  int window_held = 0;
  bit [1:0] window_reads = '0;
  int window_pair_reads = 0;
  int window_reads_in_a_row = 0;
  int window_full_cycles = 0;

  // Lanes that share a buffer bank, pairwise
  int share_partner[LANES];
  int share_bank[LANES];
  int share_sent[LANES];
  int share_written[LANES];
  int share_lane[int];
  int share_lead_max = 0;

  // Cells with a latency limit of their own, by descriptor serial
  int watch_limit[int];
  longint watch_arrival[int];
  int watch_latency_max = 0;

  // Failures
  int failures = 0;
  string first_failure = "";
  longint stop_cycle = 0;
  bit finished = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= ERRORS_PRINTED) $display("ERROR: %s", message);
    if (failures == 1) begin
      first_failure = message;
      stop_cycle = core_cycle + 200;
    end
  endfunction

  function automatic void report_model_errors();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    if (recycle) begin
      while (dequeue.errors.size() > 0) fail(dequeue.errors.pop_front());
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    report_model_errors();
    $display("summary: %0d data cells accepted, %0d written, %0d configuration cells, %0d dropped by queue enable, %0d dropped outside a packet",
             model.data_cells, model.written_cells, model.config_cells, model.dropped_disabled, model.dropped_unopened);
    $display("summary: %0d words accepted on fr_ptr, %0d blocks linked, %0d core resets, %0d refill resets, %0d cycles",
             accepted_words, model.used_pointers, core_resets, dq_resets, core_cycle);
    $display("summary: fr_request judged at %0d clk_dq edges, %0d checks of fr_ready after a reset",
             request_judged, ready_checks);
    $display("summary: after a reset, %0d of %0d first arr_ready edges and %0d of %0d first fr_ready edges carried a transfer",
             arr_first_transfers, arr_first_edges, fr_first_transfers, fr_first_edges);
    if (recycle) dequeue.report();
    if (model.latency_samples > 0) begin
      $display("summary: lane to bank write latency mean %.2f, maximum %0d cycles; %0d cells without conflict, at most %0d cycles",
               real'(model.latency_sum) / real'(model.latency_samples), model.latency_max,
               model.timed_samples, model.timed_latency_max);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_failure, failures);
    end
    $finish;
  endfunction

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 1ps) clk_core = 1;
      #(low_ps * 1ps) clk_core = 0;
    end
  end

  initial begin
    #(0.37ns);
    forever begin
      #(DQ_PERIOD_NS / 2.0) clk_dq = 1;
      #(DQ_PERIOD_NS / 2.0) clk_dq = 0;
    end
  end

  // Stimulus tasks
  function automatic logic [63:0] data_desc();
    logic [7:0] kind;
    do kind = 8'($urandom); while (kind == CONFIG_TYPE);
    desc_serial++;
    return {kind, 24'($urandom), 32'(desc_serial)};
  endfunction

  function automatic logic [63:0] enable_desc(int queue, bit value);
    return {CONFIG_TYPE, SELECT_ENABLE, 32'($urandom), 7'($urandom), value, 8'(queue)};
  endfunction

  function automatic logic [63:0] mark_desc(logic [7:0] select, int mark);
    return {CONFIG_TYPE, select, 32'($urandom), 5'($urandom), 11'(mark)};
  endfunction

  function automatic void send_packet(int lane, int queue, int length, longint not_before);
    for (int i = 0; i < length; i++) begin
      stimulus_t entry;
      entry.queue = 8'(queue);
      entry.sop = (i == 0);
      entry.eop = (i == length - 1);
      entry.desc = data_desc();
      entry.not_before = (i == 0) ? not_before : 0;
      lane_pending[lane].push_back(entry);
    end
  endfunction

  function automatic void send_config(int lane, logic [63:0] desc, longint not_before);
    stimulus_t entry;
    entry.queue = 8'($urandom);
    entry.sop = 1'($urandom);
    entry.eop = 1'($urandom);
    entry.desc = desc;
    entry.not_before = not_before;
    lane_pending[lane].push_back(entry);
  endfunction

  function automatic void queue_burst(int lane);
    int length = burst_length_min + int'($urandom_range(burst_length_max - burst_length_min));
    int queue = burst_queues[$urandom_range(burst_queues.size() - 1)];
    if (int'($urandom_range(99)) < burst_config_percent) begin
      send_config(lane, enable_desc(burst_queues[$urandom_range(burst_queues.size() - 1)], ($urandom_range(3) != 0)), 0);
    end
    send_packet(lane, queue, length, (burst_gap_max > 0) ? core_cycle + $urandom_range(burst_gap_max) : 0);
  endfunction

  function automatic void choose_queues(int count);
    burst_queues.delete();
    for (int q = 0; q < QUEUES; q++) burst_queues.push_back(q);
    burst_queues.shuffle();
    while (burst_queues.size() > count) void'(burst_queues.pop_back());
  endfunction

  function automatic void use_all_queues(int shortest, int longest);
    burst_queues.delete();
    for (int q = 0; q < QUEUES; q++) burst_queues.push_back(q);
    burst_length_min = shortest;
    burst_length_max = longest;
  endfunction

  function automatic void set_bursts(bit on);
    for (int lane = 0; lane < LANES; lane++) lane_bursts[lane] = on;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (offer_valid[lane] || lane_pending[lane].size() > 0 || lane_bursts[lane]) return 0;
    end
    return 1;
  endfunction

  function automatic void shuffle_lanes(ref int lanes[LANES]);
    for (int i = 0; i < LANES; i++) lanes[i] = i;
    for (int i = LANES - 1; i > 0; i--) begin
      int j = $urandom_range(i);
      int t = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = t;
    end
  endfunction

  // Core reset monitor
  function automatic void core_reset_step();
    if (!rst_core_n) begin
      core_reset_samples++;
      core_release_samples = 0;
      core_ready_seen = 0;
      ready_order_pending = 0;
      if (core_resets > 0) begin
        arr_first_state = 1;
        fr_first_state = 1;
      end
      if (core_reset_samples > core_grace) outputs_judged = 1;
      if (core_reset_samples == RESET_GRACE_CORE) begin
        core_sixth_edge = 1;
        core_sixth_edge_time = $realtime;
        core_reset_dq_edges = 0;
      end
    end else if (core_reset_samples > 0) begin
      model.core_reset();
      if (recycle) dequeue.core_reset(fr_offered, fr_word);
      core_reset_samples = 0;
      core_release_samples = 1;
      core_release_time = $realtime;
      fr_ready_seen = 0;
    end else if (core_release_samples > 0 && core_release_samples < 1000000) begin
      core_release_samples++;
    end
  endfunction

  // Arrivals and throughput
  function automatic void collect_arrivals();
    int data = 0;
    bit quiet;

    // A lone cell that finds every earlier cell written and a full pointer window meets no conflict
    for (int lane = 0; lane < LANES; lane++) begin
      if (arr_valid[lane] && arr_ready[lane] && offer[lane].desc[63:56] != CONFIG_TYPE) data++;
    end

    // Note whether the first edge of arr_ready after a core reset takes a cell
    if (arr_first_state == 1 && arr_ready === 8'h00) arr_first_state = 2;
    if (arr_first_state == 2 && rst_core_n && arr_ready !== 8'h00 && !$isunknown(arr_ready)) begin
      arr_first_state = 0;
      arr_first_edges++;
      if ((arr_valid & arr_ready) != 8'h00) arr_first_transfers++;
    end
    quiet = (data == 1) && rst_core_n && core_release_samples > 200 && model.floor_known
            && model.level() - 4 * $countones(recent_words) - LEVEL_SLACK >= 64 && model.unwritten_count() == 0;

    for (int lane = 0; lane < LANES; lane++) begin
      if (arr_valid[lane] && arr_ready[lane]) begin
        stimulus_t entry = offer[lane];
        offer_valid[lane] = 0;
        if (core_reset_samples > core_grace) begin
          fail($sformatf("cycle %0d: lane %0d accepted a cell %0d cycles into a core reset", core_cycle, lane, core_reset_samples));
        end
        model.accept(lane, int'(entry.queue), entry.sop, entry.eop, entry.desc, core_cycle, quiet);
        if (entry.desc[63:56] != CONFIG_TYPE && watch_limit.exists(int'(entry.desc[31:0]))) begin
          watch_arrival[int'(entry.desc[31:0])] = core_cycle;
        end
        last_activity = core_cycle;
      end
    end
    accepted_cells += data;
    if (model.end_cycle()) marks_changed_time = $realtime;
  endfunction

  // Link records and bank writes
  function automatic void collect_link_records();
    record_t records[$];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lw_valid[lane] === 1'b1) begin
        record_t record;
        record.lane = lane;
        record.queue = int'(lw_queue[lane*8 +: 8]);
        record.prev = int'(lw_prev[lane*16 +: 16]);
        record.next = int'(lw_next[lane*16 +: 16]);
        record.head = int'(lw_head[lane*16 +: 16]);
        record.count = int'(lw_count[lane*11 +: 11]);
        records.push_back(record);
      end
    end
    follow_window(records.size());
    if (records.size() > 0) begin
      model.link_cycle(core_cycle, records);
      if (recycle) begin
        foreach (records[r]) dequeue.link(core_cycle, records[r]);
      end
      last_activity = core_cycle;
    end
  endfunction

  // Replay the window's pair reads from the blocks named by link records, which leave a fixed number of cycles
  // after the window gives them up. The prefetch queue is taken never to run short of pairs.
  function automatic void follow_window(int taken);
    bit read;
    if (!window_followed) return;
    read = WINDOW_ENTRIES - window_held - 8 * (int'(window_reads[0]) + int'(window_reads[1])) >= 8;
    window_held += 8 * int'(window_reads[1]) - taken;
    if (read) window_pair_reads++;
    if (read && window_reads[0]) window_reads_in_a_row++;
    if (taken == LANES) window_full_cycles++;
    window_reads = {window_reads[0], read};
  endfunction

  function automatic void collect_bank_writes();
    if (measuring && core_cycle >= measure_from && core_cycle < measure_to) begin
      measure_cycles++;
      measure_cells += $countones(bw_valid);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bw_valid[bank] === 1'b1) begin
        write_t write;
        write.cycle = core_cycle;
        write.bank = bank;
        write.address = bw_addr[bank*14 +: 14];
        write.sop = bw_sop[bank];
        write.eop = bw_eop[bank];
        write.desc = bw_desc[bank*64 +: 64];
        model.bank_write(write);
        if (recycle) dequeue.bank_write(write);
        count_shared_write(int'(write.desc[31:0]), bank);
        check_watched_write(int'(write.desc[31:0]));
        last_activity = core_cycle;
      end
    end
  endfunction

  // Keep two lanes that send every cell to one buffer bank within SHARE_LEAD_LIMIT writes of each other
  // The specification sets no share. Round-robin service gives a lead of one write, and the limit allows one more.
  function automatic void count_shared_write(int serial, int bank);
    int lane;
    int partner;
    int lead;
    if (!share_lane.exists(serial)) return;
    lane = share_lane[serial];
    share_lane.delete(serial);
    share_written[lane]++;
    if (bank != share_bank[lane]) begin
      fail($sformatf("cycle %0d: a cell of lane %0d written to bank %0d, expected bank %0d", core_cycle, lane, bank, share_bank[lane]));
    end
    partner = share_partner[lane];
    if (share_written[partner] >= share_sent[partner]) return;
    lead = share_written[lane] - share_written[partner];
    if (lead > share_lead_max) share_lead_max = lead;
    if (lead > SHARE_LEAD_LIMIT) begin
      fail($sformatf("cycle %0d: lane %0d has %0d bank writes and lane %0d only %0d, while both send every cell to one buffer bank",
                     core_cycle, lane, share_written[lane], partner, share_written[partner]));
    end
  endfunction

  // Time the cells that carry a limit of their own
  function automatic void check_watched_write(int serial);
    int latency;
    if (!watch_arrival.exists(serial)) return;
    latency = int'(core_cycle - watch_arrival[serial]);
    if (latency > watch_latency_max) watch_latency_max = latency;
    watch_arrival.delete(serial);
    watch_limit.delete(serial);
  endfunction

  function automatic void check_watched_overdue();
    int overdue[$];
    foreach (watch_arrival[serial]) begin
      if (core_cycle - watch_arrival[serial] > watch_limit[serial]) overdue.push_back(serial);
    end
    foreach (overdue[i]) begin
      fail($sformatf("cycle %0d: cell with descriptor serial %0d not written %0d cycles after its transfer",
                     core_cycle, overdue[i], watch_limit[overdue[i]]));
      watch_arrival.delete(overdue[i]);
      watch_limit.delete(overdue[i]);
    end
  endfunction

  // Core side output checks
  function automatic void check_core_outputs();
    if (outputs_judged) begin
      if ($isunknown(arr_ready) || $isunknown(bw_valid) || $isunknown(lw_valid)) begin
        fail($sformatf("cycle %0d: unknown output: arr_ready %b bw_valid %b lw_valid %b", core_cycle, arr_ready, bw_valid, lw_valid));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bw_valid[bank] === 1'b1 && ($isunknown(bw_addr[bank*14 +: 14]) || $isunknown(bw_desc[bank*64 +: 64])
                                        || $isunknown(bw_sop[bank]) || $isunknown(bw_eop[bank]))) begin
          fail($sformatf("cycle %0d: bank %0d write carries unknown bits", core_cycle, bank));
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lw_valid[lane] === 1'b1 && ($isunknown(lw_queue[lane*8 +: 8]) || $isunknown(lw_prev[lane*16 +: 16])
                                        || $isunknown(lw_next[lane*16 +: 16]) || $isunknown(lw_head[lane*16 +: 16])
                                        || $isunknown(lw_count[lane*11 +: 11]))) begin
          fail($sformatf("cycle %0d: link record on lane %0d carries unknown bits", core_cycle, lane));
        end
      end
    end
    if (core_reset_samples > core_grace) begin
      if (arr_ready !== 8'h00 || bw_valid !== 16'h0000 || lw_valid !== 8'h00) begin
        fail($sformatf("cycle %0d: %0d cycles into a core reset, arr_ready %02h bw_valid %04h lw_valid %02h are not all low",
                       core_cycle, core_reset_samples, arr_ready, bw_valid, lw_valid));
      end
    end
    if (core_release_samples >= 1 && core_release_samples <= BANK_CLEAR_CYCLES && arr_ready !== 8'h00) begin
      fail($sformatf("cycle %0d: arr_ready %02h high %0d cycles after the core reset ended, before the tail banks can be cleared",
                     core_cycle, arr_ready, core_release_samples));
    end
    if (rst_core_n && core_release_samples > 0 && arr_ready !== 8'h00 && !$isunknown(arr_ready) && !core_ready_seen) begin
      core_ready_seen = 1;
      core_ready_time = $realtime;
      ready_order_pending = rst_dq_n && dq_high_time <= core_release_time;
    end
    if (core_release_samples == READY_LIMIT + 1 && !core_ready_seen && rst_dq_n && dq_high_time <= core_release_time) begin
      fail($sformatf("cycle %0d: arr_ready still low at the %0dth clk_core edge after the core reset ended", core_cycle, READY_LIMIT));
    end
  endfunction

  // Progress, starvation and the watchdog
  function automatic void check_progress();
    bit offering = 0;
    for (int lane = 0; lane < LANES; lane++) offering |= offer_valid[lane];
    if (!rst_core_n || core_release_samples <= BANK_CLEAR_CYCLES + 200 || progress_exempt) begin
      last_activity = core_cycle;
    end else begin
      if ((offering || model.unwritten_count() > 0) && core_cycle - last_activity > PROGRESS_LIMIT) begin
        fail($sformatf("cycle %0d: no transfer, link record or bank write for %0d cycles with %0d cells waiting",
                       core_cycle, PROGRESS_LIMIT, model.unwritten_count()));
        last_activity = core_cycle;
      end
      model.check_age(core_cycle, age_limit);
    end
    model.check_unresolved(core_cycle, LINK_WAIT_LIMIT);
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  endfunction

  // Lane drivers
  function automatic void drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!offer_valid[lane]) begin
        if (lane_bursts[lane] && lane_pending[lane].size() < 2) queue_burst(lane);
        if (lane_pending[lane].size() > 0 && lane_pending[lane][0].not_before <= core_cycle + 1) begin
          offer[lane] = lane_pending[lane].pop_front();
          offer_valid[lane] = 1;
        end
      end
      if (offer_valid[lane]) begin
        arr_valid[lane] <= 1'b1;
        arr_queue[lane*8 +: 8] <= offer[lane].queue;
        arr_sop[lane] <= offer[lane].sop;
        arr_eop[lane] <= offer[lane].eop;
        arr_desc[lane*64 +: 64] <= offer[lane].desc;
      end else begin
        // Drive noise on idle lanes, configuration types included, so that ignoring arr_valid shows
        arr_valid[lane] <= 1'b0;
        arr_queue[lane*8 +: 8] <= 8'($urandom);
        arr_sop[lane] <= 1'($urandom);
        arr_eop[lane] <= 1'($urandom);
        arr_desc[lane*64 +: 64] <= ($urandom_range(3) == 0) ? enable_desc(int'($urandom_range(255)), 0) : {$urandom, $urandom};
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (!finished) begin
      core_cycle++;
      core_reset_step();
      if (outputs_judged) begin
        collect_arrivals();
        collect_link_records();
        collect_bank_writes();
      end
      check_core_outputs();
      check_progress();
      check_watched_overdue();
      drive_lanes();
      report_model_errors();
      if (failures > 0 && core_cycle >= stop_cycle) finish_run();
    end
  end

  // Refill reset monitor
  function automatic void dq_reset_step();
    if (!rst_dq_n) begin
      dq_reset_samples++;
      dq_release_samples = 0;
      dq_ready_seen = 0;
      if (dq_resets > 0) fr_first_state = 1;
    end else if (dq_reset_samples > 0) begin
      dq_reset_samples = 0;
      dq_release_samples = 1;
    end else if (dq_release_samples > 0 && dq_release_samples < 1000000) begin
      dq_release_samples++;
    end

    // Count clk_dq edges after the sixth clk_core edge of a core reset; the core stays in reset two edges past its release
    core_reset_dq_samples = 0;
    if (core_sixth_edge && $realtime > core_sixth_edge_time) begin
      core_reset_dq_edges++;
      if (!rst_core_n || $realtime - core_release_time < 2.0 * period_ns) begin
        core_reset_dq_samples = core_reset_dq_edges;
      end else if (core_reset_dq_edges > CORE_RESET_GRACE_DQ) begin
        core_sixth_edge = 0;
      end
      if (core_reset_dq_edges == CORE_RESET_GRACE_DQ + 1) floor_armed = 1;
    end

    // Words transferred before fr_ready rises again after a core reset are discarded
    if (floor_armed && fr_ready === 1'b1 && core_reset_dq_samples == 0) begin
      model.set_floor();
      floor_armed = 0;
    end

    // fr_ready rises after a core reset, no later than arr_ready
    if (rst_core_n && !core_sixth_edge && !fr_ready_seen && fr_ready === 1'b1) begin
      fr_ready_seen = 1;
      fr_ready_time = $realtime;
    end
    if (ready_order_pending && $realtime > core_ready_time + 2.5 * DQ_PERIOD_NS) begin
      ready_order_pending = 0;
      ready_checks++;
      if (!fr_ready_seen || fr_ready_time - DQ_PERIOD_NS > core_ready_time - period_ns + 0.001) begin
        fail($sformatf("clk_dq cycle %0d: fr_ready rose after arr_ready at the end of a core reset", dq_cycle));
      end
    end

    // fr_ready rises by the sixth clk_dq edge after a refill reset alone
    if (dq_release_samples >= 1 && fr_ready === 1'b1) dq_ready_seen = 1;
    if (dq_release_samples == RESET_GRACE_DQ + 1 && rst_core_n && core_ready_seen && !core_sixth_edge
        && model.floor_known && model.level() < PREFETCH_QUEUE - LEVEL_SLACK) ready_checks++;
    if (dq_release_samples == RESET_GRACE_DQ + 1 && !dq_ready_seen && rst_core_n && core_ready_seen && !core_sixth_edge
        && model.floor_known && model.level() < PREFETCH_QUEUE - LEVEL_SLACK) begin
      fail($sformatf("clk_dq cycle %0d: fr_ready still low at the %0dth clk_dq edge after the refill reset ended",
                     dq_cycle, RESET_GRACE_DQ));
    end
  endfunction

  // Refill transfers
  function automatic void collect_refill();
    bit accepted = 0;
    if (fr_valid && fr_ready === 1'b1 && dq_outputs_judged) begin
      if (dq_reset_samples > dq_grace) begin
        fail($sformatf("clk_dq cycle %0d: fr_ptr word accepted %0d cycles into a refill reset", dq_cycle, dq_reset_samples));
      end
      if (core_reset_dq_samples > CORE_RESET_GRACE_DQ) begin
        fail($sformatf("clk_dq cycle %0d: fr_ptr word accepted %0d clk_dq cycles into a core reset", dq_cycle, core_reset_dq_samples));
      end
      model.supply(fr_word);
      if (recycle) dequeue.transferred(fr_word);
      else pool_next += 4;
      fr_offered = 0;
      accepted_words++;
      accepted = 1;
      if (burst_words_left > 0) burst_words_left--;
    end
    recent_words = {recent_words[6:0], accepted};

    // Note whether the first edge of fr_ready after a reset takes a word
    if (fr_first_state == 1 && fr_ready === 1'b0) fr_first_state = 2;
    if (fr_first_state == 2 && rst_core_n && rst_dq_n && fr_ready === 1'b1) begin
      fr_first_state = 0;
      fr_first_edges++;
      if (accepted) fr_first_transfers++;
    end
  endfunction

  function automatic void check_refill_outputs();
    if (dq_reset_samples > RESET_GRACE_DQ) dq_outputs_judged = 1;
    ready_low_cycles = (fr_ready === 1'b0) ? ready_low_cycles + 1 : 0;
    if (dq_outputs_judged && ($isunknown(fr_ready) || $isunknown(fr_request))) begin
      fail($sformatf("clk_dq cycle %0d: unknown output: fr_ready %b fr_request %b", dq_cycle, fr_ready, fr_request));
    end
    if (dq_reset_samples > dq_grace && (fr_ready !== 1'b0 || fr_request !== 1'b0)) begin
      fail($sformatf("clk_dq cycle %0d: fr_ready %b fr_request %b not low %0d cycles into a refill reset",
                     dq_cycle, fr_ready, fr_request, dq_reset_samples));
    end
    if (core_reset_dq_samples > CORE_RESET_GRACE_DQ && (fr_ready !== 1'b0 || fr_request !== 1'b0)) begin
      fail($sformatf("clk_dq cycle %0d: fr_ready %b fr_request %b not low %0d clk_dq cycles after the sixth clk_core edge of a core reset",
                     dq_cycle, fr_ready, fr_request, core_reset_dq_samples));
    end
  endfunction

  // Check fr_request against the bounds on the prefetch level
  function automatic void check_request();
    longint upper = model.level();
    longint lower = upper - 4 * $countones(recent_words) - LEVEL_SLACK;
    bit judged;
    bit all_below_low = 1;
    bit all_above_high = 1;
    bit some_below_low = 0;
    bit some_above_high = 0;

    for (int i = REQUEST_WINDOW - 1; i > 0; i--) begin
      level_upper_history[i] = level_upper_history[i-1];
      level_lower_history[i] = level_lower_history[i-1];
    end
    level_upper_history[0] = upper;
    level_lower_history[0] = lower;
    if (level_history_fill < REQUEST_WINDOW) level_history_fill++;

    if (model.floor_known && upper - 4 * $countones(recent_words) > PREFETCH_CAPACITY + LEVEL_SLACK) begin
      fail($sformatf("clk_dq cycle %0d: %0d pointers accepted and not linked, more than the prefetch queue and window hold",
                     dq_cycle, upper));
    end

    if (!model.floor_known || core_sixth_edge) level_history_fill = 0;
    judged = outputs_judged && rst_dq_n && rst_core_n && dq_reset_samples == 0 && dq_release_samples > 16
             && core_ready_seen && ($realtime - marks_changed_time) > 30.0 && level_history_fill == REQUEST_WINDOW
             && model.low_mark <= model.high_mark;
    if (judged) begin
      request_judged++;
      for (int i = 0; i < REQUEST_WINDOW; i++) begin
        if (level_upper_history[i] >= model.low_mark) all_below_low = 0;
        if (level_lower_history[i] <= model.high_mark) all_above_high = 0;
        if (level_lower_history[i] < model.low_mark) some_below_low = 1;
        if (level_upper_history[i] > model.high_mark) some_above_high = 1;
      end
      if (all_below_low && fr_request !== 1'b1) begin
        fail($sformatf("clk_dq cycle %0d: fr_request low while at most %0d pointers were held for %0d cycles, low mark %0d",
                       dq_cycle, upper, REQUEST_WINDOW, model.low_mark));
      end
      if (all_above_high && fr_request !== 1'b0) begin
        fail($sformatf("clk_dq cycle %0d: fr_request high while at least %0d pointers were held for %0d cycles, high mark %0d",
                       dq_cycle, lower, REQUEST_WINDOW, model.high_mark));
      end
      if (fr_request === 1'b1 && !request_last && !some_below_low) begin
        fail($sformatf("clk_dq cycle %0d: fr_request rose while at least %0d pointers were held, low mark %0d",
                       dq_cycle, lower, model.low_mark));
      end
      if (fr_request === 1'b0 && request_last && !some_above_high) begin
        fail($sformatf("clk_dq cycle %0d: fr_request fell while at most %0d pointers were held, high mark %0d",
                       dq_cycle, upper, model.high_mark));
      end
    end
    request_last = (fr_request === 1'b1);
  endfunction

  // Refill driver
  function automatic void drive_refill();
    if (!recycle && !fr_offered && pool_next + 4 > POINTERS && !pool_exhausted) begin
      pool_exhausted = 1;
      $display("note: clk_dq cycle %0d: every block pointer value has been supplied once", dq_cycle);
    end
    if (!fr_offered && !pool_exhausted && dq_outputs_judged) begin
      bit want = 0;
      case (refill_mode)
        REFILL_REQUEST: want = (fr_request === 1'b1);
        REFILL_HOLD: want = 0;
        REFILL_CONTINUOUS: want = 1;
        REFILL_BURSTS: begin
          if (burst_words_left > 0) begin
            want = 1;
          end else if (burst_gap_left > 0) begin
            burst_gap_left--;
          end else begin
            burst_words_left = 1 + $urandom_range(23);
            burst_gap_left = $urandom_range(40);
            want = 1;
          end
        end
        REFILL_TRICKLE: begin
          if (trickle_wait > 0) begin
            trickle_wait--;
          end else begin
            trickle_wait = TRICKLE_GAP;
            want = 1;
          end
        end
        default: want = 0;
      endcase
      if (want && recycle) begin
        fr_offered = dequeue.offer(fr_word);
      end else if (want) begin
        fr_word = {pointer_pool[pool_next+3], pointer_pool[pool_next+2], pointer_pool[pool_next+1], pointer_pool[pool_next]};
        fr_offered = 1;
      end
    end
    fr_valid <= fr_offered;
    fr_ptr <= fr_offered ? fr_word : {$urandom, $urandom};
  endfunction

  always @(posedge clk_dq) begin
    if (!finished) begin
      dq_cycle++;
      dq_reset_step();
      collect_refill();
      check_refill_outputs();
      check_request();
      if (recycle) dequeue.step();
      drive_refill();
    end
  end

  // Supply every pointer value once
  function automatic void build_pointer_pool(bit alternate_parity, bit by_row);
    for (int p = 0; p < POINTERS; p++) pointer_pool[p] = 16'(p);
    for (int p = POINTERS - 1; p > 0; p--) begin
      int j = $urandom_range(p);
      logic [15:0] t = pointer_pool[p];
      pointer_pool[p] = pointer_pool[j];
      pointer_pool[j] = t;
    end

    // Make neighbours in the stream differ in block[0], so that the two blocks that banks8 takes in a cycle never share a
    // buffer bank. With random pointers the bank mapping alone would hold that run below eight cells a cycle.
    if (alternate_parity) begin
      logic [15:0] even[$];
      logic [15:0] odd[$];
      for (int p = 0; p < POINTERS; p++) begin
        if (pointer_pool[p][0]) odd.push_back(pointer_pool[p]);
        else even.push_back(pointer_pool[p]);
      end
      for (int p = 0; p < POINTERS; p++) pointer_pool[p] = p[0] ? odd[p/2] : even[p/2];
    end

    // Sort the pool into four quarters by block[1:0], so that every block of a quarter maps to the same four buffer banks
    if (by_row) begin
      logic [15:0] rows[4][$];
      int next = 0;
      for (int p = 0; p < POINTERS; p++) rows[pointer_pool[p][1:0]].push_back(pointer_pool[p]);
      for (int row = 0; row < 4; row++) begin
        foreach (rows[row][i]) pointer_pool[next++] = rows[row][i];
      end
    end
  endfunction

  // Waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_lanes_idle(int limit);
    longint start = core_cycle;
    while (!lanes_idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        int waiting = 0;
        for (int lane = 0; lane < LANES; lane++) waiting += lane_pending[lane].size() + int'(offer_valid[lane]);
        fail($sformatf("cycle %0d: lanes still hold %0d cells after %0d cycles", core_cycle, waiting, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_written(int limit);
    longint start = core_cycle;
    while (model.unwritten_count() > 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("cycle %0d: %0d accepted cells still unwritten after %0d cycles", core_cycle, model.unwritten_count(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_core_ready(int limit);
    longint start = core_cycle;
    while (!core_ready_seen) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        fail($sformatf("cycle %0d: arr_ready still low %0d cycles after the reset ended", core_cycle, limit));
        finish_run();
      end
    end
  endtask

  task automatic quiesce();
    wait_lanes_idle(20000);
    wait_written(5000);
  endtask

  task automatic wait_drained(int limit);
    longint start = dq_cycle;
    while (dequeue.unread() > 0) begin
      @(posedge clk_dq);
      if (dq_cycle - start > limit) begin
        fail($sformatf("clk_dq cycle %0d: %0d cells still unread by the dequeue side after %0d clk_dq cycles",
                       dq_cycle, dequeue.unread(), limit));
        finish_run();
      end
    end
  endtask

  task automatic progress_report(string label);
    if (recycle) begin
      $display("progress: %s cycle %0d: %0d cells accepted, %0d written, %0d read, %0d blocks linked, %0d freed, %0d free",
               label, core_cycle, model.data_cells, model.written_cells, dequeue.cells_read, model.used_pointers,
               dequeue.blocks_freed, dequeue.free_blocks.size());
    end else begin
      $display("progress: %s cycle %0d: %0d cells accepted, %0d written, %0d blocks linked, %0d words supplied",
               label, core_cycle, model.data_cells, model.written_cells, model.used_pointers, accepted_words);
    end
  endtask

  task automatic start_measure(longint from_cycle, longint to_cycle);
    measure_from = from_cycle;
    measure_to = to_cycle;
    measure_cycles = 0;
    measure_cells = 0;
    measuring = 1;
  endtask

  function automatic real stop_measure();
    measuring = 0;
    if (measure_cycles < measure_to - measure_from) begin
      fail($sformatf("cycle %0d: measurement window of %0d cycles cut short", core_cycle, measure_to - measure_from));
    end
    return (measure_cycles > 0) ? real'(measure_cells) / real'(measure_cycles) : 0.0;
  endfunction

  // Require a transfer at the first ready edge after every reset
  function automatic void check_first_transfers();
    if (arr_first_edges != core_resets || arr_first_transfers != arr_first_edges) begin
      fail($sformatf("%0d core resets, but %0d first arr_ready edges after them, %0d with a transfer",
                     core_resets, arr_first_edges, arr_first_transfers));
    end
    if (fr_first_edges != core_resets + dq_resets || fr_first_transfers != fr_first_edges) begin
      fail($sformatf("%0d resets, but %0d first fr_ready edges after them, %0d with a transfer",
                     core_resets + dq_resets, fr_first_edges, fr_first_transfers));
    end
  endfunction

  // Resets, asserted away from the clock edges and at least eight clk_dq cycles long
  task automatic assert_core_reset();
    core_resets++;
    rst_core_n = 0;
  endtask

  task automatic assert_dq_reset();
    dq_resets++;
    rst_dq_n = 0;
    dq_high_time = 1.0e9;
  endtask

  task automatic release_dq_reset();
    rst_dq_n = 1;
    dq_high_time = $realtime;
  endtask

  // Switch test mode away from any reset, with the tighter grace while it is on
  task automatic set_test_mode(bit on);
    @(posedge clk_core);
    #(0.31ns);
    test_mode = on;
    core_grace = on ? TEST_MODE_GRACE : RESET_GRACE_CORE;
    dq_grace = on ? TEST_MODE_GRACE : RESET_GRACE_DQ;
    $display("progress: cycle %0d: test_mode %0d", core_cycle, on);
  endtask

  // Wait for clk_dq edges and 0.2 ns more, so that a reset changes away from the clock edges
  task automatic after_dq_edges(int edges);
    repeat (edges) @(posedge clk_dq);
    #(0.2ns);
  endtask

  task automatic core_reset_pulse(int dq_cycles);
    @(posedge clk_core);
    #(0.29ns);
    $display("progress: cycle %0d: core reset for %0d clk_dq cycles", core_cycle, dq_cycles);
    assert_core_reset();
    repeat (dq_cycles + 1) @(posedge clk_dq);
    #(0.17ns);
    rst_core_n = 1;
  endtask

  task automatic dq_reset_pulse(int dq_cycles);
    @(posedge clk_dq);
    #(0.21ns);
    $display("progress: cycle %0d: refill reset for %0d clk_dq cycles", core_cycle, dq_cycles);
    assert_dq_reset();
    repeat (dq_cycles + 1) @(posedge clk_dq);
    #(0.13ns);
    release_dq_reset();
  endtask

  task automatic initial_reset();
    repeat (16) @(posedge clk_dq);
    #(0.2ns);
    release_dq_reset();
    repeat ($urandom_range(3)) @(posedge clk_dq);
    #(0.3ns);
    rst_core_n = 1;
    wait_core_ready(400);
    $display("progress: cycle %0d: out of reset", core_cycle);
  endtask

  // workload: eight-cell bursts on every lane to uniformly random queues
  task automatic run_workload();
    int warmup = 1000;
    real rate;
    use_all_queues(8, 8);
    set_bursts(1);
    start_measure(core_cycle + warmup, core_cycle + workload_cycles);
    for (int elapsed = 0; elapsed < workload_cycles; elapsed += 2000) begin
      wait_cycles((workload_cycles - elapsed < 2000) ? workload_cycles - elapsed : 2000);
      progress_report("workload");
    end
    wait_cycles(2);
    rate = stop_measure();
    set_bursts(0);
    $display("workload: %0d cells written in %0d cycles after a warm-up of %0d cycles", measure_cells, measure_cycles, warmup);
    $display("FIGURE cells_per_cycle %.3f", rate);
  endtask

  // banks8: eight queues in eight tail banks, the same queues every cycle, then new queues every cycle
  task automatic run_banks8();
    int spread = 32;
    int skip = 200;
    int steady = 2000;
    int length;
    longint start;
    real rate_new;
    real rate_same;
    real rate;

    // Measure lane to bank write latency one cell at a time, leaving each queue with whole blocks
    wait_cycles(300);
    start = core_cycle + 4;
    for (int n = 0; n < 96; n++) begin
      int lane = n % LANES;
      send_packet(lane, 8 * (29 + (n / LANES) % 3) + lane, 1, start + 12 * n);
    end
    quiesce();
    $display("banks8: %0d cells without conflict, lane to bank write at most %0d cycles (limit %0d)",
             model.timed_samples, model.timed_latency_max, LATENCY_LIMIT);
    $display("FIGURE lane_to_write_cycles %0d", model.timed_latency_max);
    if (model.timed_samples < 90) fail($sformatf("banks8: only %0d of 96 cells met no conflict", model.timed_samples));

    // Send to the same eight queues every cycle. Lane i starts i cycles late, so lanes i and i+4 share each slot.
    start = core_cycle + 4;
    length = ((LANES - 1 + skip + steady + 64) + 3) / 4 * 4;
    for (int lane = 0; lane < LANES; lane++) begin
      int left = length;
      bit first = 1;
      while (left > 0) begin
        int packet = (left < 32) ? left : 32;
        send_packet(lane, 8 * 28 + lane, packet, first ? start + lane : 0);
        first = 0;
        left -= packet;
      end
    end
    start_measure(start + LANES - 1 + skip + LATENCY_LIMIT, start + LANES - 1 + skip + LATENCY_LIMIT + steady);
    quiesce();
    rate_same = stop_measure();
    $display("banks8: same queues every cycle: %0d cells written in %0d cycles, %.3f cells per cycle",
             measure_cells, measure_cycles, rate_same);
    progress_report("banks8");

    // Send the n-th cell of lane i to queue 8*(n mod 32)+i. Lane i starts 32*i cycles late for the same reason.
    start = core_cycle + 4;
    length = (LANES - 1) * spread + skip + steady + 64;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < length; n++) begin
        send_packet(lane, 8 * (n % spread) + lane, 1, (n == 0) ? start + spread * lane : 0);
      end
    end
    start_measure(start + (LANES - 1) * spread + skip + LATENCY_LIMIT,
                  start + (LANES - 1) * spread + skip + LATENCY_LIMIT + steady);
    quiesce();
    rate_new = stop_measure();
    $display("banks8: new queues every cycle: %0d cells written in %0d cycles, %.3f cells per cycle",
             measure_cells, measure_cycles, rate_new);
    progress_report("banks8");

    rate = (rate_new < rate_same) ? rate_new : rate_same;
    $display("FIGURE cells_per_cycle_banks8 %.3f", rate);
    if (rate < 8.0) fail($sformatf("banks8: %.3f cells per cycle in steady state, below 8", rate));
  endtask

  // same_queue: one queue on several lanes in one cycle and on consecutive cycles, and new queues
  task automatic run_same_queue();
    int lanes[LANES];
    longint start;
    int previous = -1;

    // Send the first cells of new queues on consecutive cycles
    for (int q = 0; q < 96; q++) begin
      wait_lanes_idle(2000);
      start = core_cycle + 3;
      shuffle_lanes(lanes);
      case (q % 4)
        0: for (int i = 0; i < 6; i++) send_packet(lanes[i], q, 1, start + i);
        1: send_packet(lanes[0], q, 1 + $urandom_range(9), start);
        2: begin
          for (int i = 0; i < 3; i++) send_packet(lanes[i], q, 1, start);
          for (int i = 3; i < 5; i++) send_packet(lanes[i], q, 1 + $urandom_range(2), start + 1);
        end
        default: begin
          send_packet(lanes[0], q, 4, start);
          send_packet(lanes[1], q, 1, start + 1);
          send_packet(lanes[2], q, 2, start + 2);
        end
      endcase
    end
    quiesce();
    progress_report("same_queue new queues");

    // Fill and overflow a block with groups back to back
    for (int fill = 0; fill < 4; fill++) begin
      for (int size = 1; size <= LANES; size++) begin
        int q = 128 + 8 * fill + size - 1;
        int leading;
        wait_lanes_idle(2000);
        leading = (fill - model.cell_count(q)) & 3;
        for (int i = 0; i < leading; i++) send_packet(0, q, 1, 0);
        wait_lanes_idle(2000);
        start = core_cycle + 3;
        shuffle_lanes(lanes);
        for (int i = 0; i < size; i++) send_packet(lanes[i], q, 1, start);
        shuffle_lanes(lanes);
        for (int i = 0; i < 1 + $urandom_range(LANES - 1); i++) send_packet(lanes[i], q, 1, start + 1);
        send_packet(lanes[0], q, 3, start + 2);
      end
    end
    quiesce();
    progress_report("same_queue block overflow");

    // Share one queue between lanes, with packets that overlap on consecutive cycles
    for (int round = 0; round < 120; round++) begin
      int q = ($urandom_range(1) == 0 && previous >= 0) ? previous : 160 + $urandom_range(95);
      int count = 2 + $urandom_range(LANES - 2);
      start = core_cycle + 2 + $urandom_range(2);
      shuffle_lanes(lanes);
      for (int i = 0; i < count; i++) send_packet(lanes[i], q, 1 + $urandom_range(4), start);
      previous = q;
      wait_cycles(1 + $urandom_range(3));
    end
    quiesce();
    progress_report("same_queue shared queues");
  endtask

  // held_lane: a cell held by a tail-bank read conflict while a later cell of its lane shares a queue with another lane
  task automatic run_held_lane();
    int lanes[LANES];
    int rotation = 0;
    for (int round = 0; round < 240; round++) begin
      int bank = $urandom_range(LANES - 1);
      int target = 8 * (28 + $urandom_range(3)) + $urandom_range(LANES - 1);
      longint start = core_cycle + 2;
      int victim;
      shuffle_lanes(lanes);
      victim = lanes[0];

      // Collide four cold queues of one bank on the tail-bank read
      for (int i = 0; i < 4; i++) send_packet(lanes[i], 8 * ((rotation + i) % 28) + bank, 1, start);
      rotation = (rotation + 5) % 28;

      // Give the victim's next cell a queue that other lanes also send to
      send_packet(victim, target, 1 + $urandom_range(2), 0);
      send_packet(lanes[4], target, 1, start + 1);
      send_packet(lanes[5], target, 1, start + 1 + $urandom_range(1));
      if ($urandom_range(1)) send_packet(lanes[1], target, 1, 0);
      wait_cycles(2 + $urandom_range(4));
    end
    quiesce();
    progress_report("held_lane");
  endtask

  // one_bank: long packets into queues of one tail bank, and streams that keep a bank's write-back buffer busy
  task automatic run_one_bank();
    longint start;
    age_limit = 400;

    // Send five and then seven long packets into one tail bank
    start = core_cycle + 2;
    for (int lane = 0; lane < 5; lane++) send_packet(lane, 8 * lane + 1, 160, start);
    quiesce();
    progress_report("one_bank five queues");
    start = core_cycle + 2;
    for (int lane = 0; lane < 7; lane++) send_packet(lane, 8 * lane + 2, 160, start);
    quiesce();
    progress_report("one_bank seven queues");

    // Stream lanes 0 to 3 to queues 0, 8, 16 and 24 while lane 4 waits with queue 32
    start = core_cycle + 2;
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 12; n++) send_packet(lane, 8 * lane, 64, (n == 0) ? start : 0);
    end
    for (int n = 0; n < 20; n++) send_packet(4, 32, 1 + $urandom_range(3), start + 3 + 37 * n);
    quiesce();
    progress_report("one_bank four streams");

    // Stream six lanes into one bank while two lanes wait
    start = core_cycle + 2;
    for (int lane = 0; lane < 6; lane++) begin
      for (int n = 0; n < 8; n++) send_packet(lane, 8 * lane + 3, 64, (n == 0) ? start : 0);
    end
    for (int n = 0; n < 14; n++) begin
      send_packet(6, 51, 1 + $urandom_range(3), start + 5 + 31 * n);
      send_packet(7, 59, 1, start + 9 + 29 * n);
    end
    quiesce();
    progress_report("one_bank six streams");

    // Hold all six write-back entries of one tail bank with streams, while two lanes send to queues of the same
    // addresses in the other tail banks and one cell to a seventh queue of the bank. Every tail bank meets every
    // pair of lanes. The seventh queue's cell must take an entry while the streams still run. The specification
    // bounds that wait only by the stop of the oldest entry's queue, so ENTRY_WAIT_LIMIT is this bench's own.
    for (int round = 0; round < 32; round++) begin
      int bank = round % 8;
      int probers[2];
      int addresses[$];
      int streams = 0;
      probers[0] = 2 * (round / 8);
      probers[1] = probers[0] + 1;
      for (int address = 0; address < 32; address++) addresses.push_back(address);
      addresses.shuffle();
      start = core_cycle + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != probers[0] && lane != probers[1]) begin
          send_packet(lane, 8 * addresses[streams] + bank, 48, start + 8);
          streams++;
        end
      end

      // Send each probed queue a cell before the streams and two while they run
      for (int k = 0; k < 2; k++) begin
        for (int pass = 0; pass < 3; pass++) begin
          for (int i = 0; i < 6; i++) begin
            int other = (bank + 1 + (i + 3 * k) % 7) % 8;
            send_packet(probers[k], 8 * addresses[i] + other, 1, (i == 0) ? start + ((pass == 0) ? 0 : 12 + 12 * pass) : 0);
          end
          if (k == 0 && pass == 0) begin
            send_packet(probers[k], 8 * addresses[6] + bank, 1, start + 18);
            watch_limit[int'(lane_pending[probers[k]][$].desc[31:0])] = ENTRY_WAIT_LIMIT;
          end
        end
      end
      quiesce();
    end
    $display("one_bank: a cell that waited for a write-back entry was written after at most %0d cycles (limit %0d)",
             watch_latency_max, ENTRY_WAIT_LIMIT);
    progress_report("one_bank full write-back buffer");
  endtask

  // config: queue enables in mid-packet, several configuration cells in one cycle, prefetch marks
  task automatic run_config();
    int lanes[LANES];
    longint start;

    // Disable and enable a queue in the middle of its packets
    for (int round = 0; round < 48; round++) begin
      int q = $urandom_range(255);
      int length = 4 + $urandom_range(4);
      wait_lanes_idle(2000);
      shuffle_lanes(lanes);
      start = core_cycle + 3;
      send_packet(lanes[0], q, length, start);
      send_config(($urandom_range(2) == 0) ? lanes[0] : lanes[1], enable_desc(q, 0), start + 2);
      send_packet(lanes[2], q, 2, start + 2);
      send_packet(lanes[3], q, 2, start + 3);
      send_packet(lanes[0], q, length, start + length + 3);
      send_config(lanes[1], enable_desc(q, 1), start + length + 5);
      send_packet(lanes[0], q, 3, start + 2 * length + 8);
      send_packet(lanes[4], q, 1, start + length + 5);
      send_packet(lanes[5], q, 1, start + length + 6);
    end
    quiesce();
    progress_report("config enables");

    // Send several configuration cells for one queue in one cycle, then its packets
    for (int round = 0; round < 40; round++) begin
      int q = $urandom_range(255);
      int count = 2 + $urandom_range(4);
      wait_lanes_idle(2000);
      shuffle_lanes(lanes);
      start = core_cycle + 3;
      for (int i = 0; i < count; i++) send_config(lanes[i], enable_desc(q, 1'($urandom)), start);
      send_packet(lanes[count], q, 1 + $urandom_range(3), start);
      send_packet(lanes[count + 1], q, 1 + $urandom_range(3), start + 1);
      send_packet(lanes[0], q, 2, start + 2);
    end
    quiesce();
    for (int q = 0; q < QUEUES; q++) send_config(q % LANES, enable_desc(q, 1), 0);
    quiesce();
    progress_report("config several lanes");

    // Set every queue's enable from every lane, with a packet one and three cycles after each setting
    for (int round = 0; round < LANES; round++) begin
      wait_lanes_idle(2000);
      start = core_cycle + 3;
      for (int batch = 0; batch < QUEUES / LANES; batch++) begin
        longint at = start + 8 * batch;
        for (int step = 0; step < 8; step++) begin
          for (int j = 0; j < LANES; j++) begin
            int q = LANES * batch + j;
            int lane = (j + round) % LANES;
            case (step)
              0: send_config(lane, enable_desc(q, 0), at);
              1, 5: send_packet((lane + 1) % LANES, q, 1, at + step);
              3, 7: send_packet((lane + 2) % LANES, q, 1, at + step);
              4: send_config(lane, enable_desc(q, 1), at + 4);
              default: ;
            endcase
          end
        end
      end
    end
    quiesce();
    progress_report("config every lane and queue");

    // Move the prefetch marks under burst traffic, the higher lane winning in one cycle
    use_all_queues(1, 8);
    start = core_cycle + 3;
    send_config(2, mark_desc(SELECT_LOW_MARK, 100), start);
    send_config(5, mark_desc(SELECT_LOW_MARK, 320), start);
    send_config(6, mark_desc(SELECT_HIGH_MARK, 640), start);
    quiesce();
    set_bursts(1);
    wait_cycles(2500);
    progress_report("config marks 320 and 640");
    set_bursts(0);
    quiesce();
    start = core_cycle + 3;
    send_config(0, mark_desc(SELECT_LOW_MARK, 40), start);
    send_config(7, mark_desc(SELECT_HIGH_MARK, 72), start);
    send_config(3, mark_desc(8'h04, 900), start + 1);
    send_config(4, mark_desc(8'h00, 900), start + 1);
    send_config(1, mark_desc(8'hFF, 900), start + 2);
    quiesce();
    set_bursts(1);
    wait_cycles(1500);
    progress_report("config marks 40 and 72");
    set_bursts(0);
    quiesce();
    send_config(2, mark_desc(SELECT_HIGH_MARK, RESET_HIGH_MARK), 0);
    send_config(2, mark_desc(SELECT_LOW_MARK, RESET_LOW_MARK), 0);
    quiesce();
  endtask

  // Open a new block with every cell on all eight lanes while the prefetch queue is full. The window then gives
  // up eight pointers a cycle and must read a pair in consecutive cycles, which steady traffic does only by chance.
  task automatic drain_window();
    int length = 8;
    int rounds = QUEUES / LANES / length;
    window_held = WINDOW_ENTRIES;
    window_reads = '0;
    window_pair_reads = 0;
    window_reads_in_a_row = 0;
    window_full_cycles = 0;
    window_followed = 1;

    // Send one cell to each empty queue, eight queues in eight tail banks every cycle
    for (int round = 0; round < rounds; round++) begin
      longint start = core_cycle + 3;
      for (int n = 0; n < length; n++) begin
        for (int lane = 0; lane < LANES; lane++) send_packet(lane, LANES * (length * round + n) + lane, 1, (n == 0) ? start : 0);
      end
      quiesce();
      wait_cycles(20);
    end
    window_followed = 0;
    $display("progress: starve window drain cycle %0d: %0d one-cell packets to empty queues, %0d cycles of eight link records",
             core_cycle, rounds * length * LANES, window_full_cycles);
    $display("progress: starve window drain: %0d pair reads by the window rule, %0d of them in the cycle after another",
             window_pair_reads, window_reads_in_a_row);
    if (window_reads_in_a_row < 2 * rounds) begin
      fail($sformatf("cycle %0d: window drain gave only %0d pair reads in consecutive cycles, at least %0d needed",
                     core_cycle, window_reads_in_a_row, 2 * rounds));
    end
  endtask

  // starve: refill stops and resumes, then comes in bursts that fill the prefetch queue
  task automatic run_starve();
    fill_by_trickle();
    drain_window();

    use_all_queues(1, 8);
    age_limit = 4000;
    set_bursts(1);
    wait_cycles(1000);
    progress_report("starve running");

    for (int round = 0; round < 2; round++) begin
      refill_mode = REFILL_HOLD;
      progress_exempt = 1;
      wait_cycles(1500);
      progress_report("starve refill held");
      refill_mode = REFILL_REQUEST;
      wait_cycles(200);
      progress_exempt = 0;
      wait_cycles(800);
      progress_report("starve refill resumed");
      refill_mode = REFILL_CONTINUOUS;
      wait_cycles(1000);
      progress_report("starve refill continuous");
      refill_mode = REFILL_BURSTS;
      wait_cycles(1500);
      progress_report("starve refill bursts");
    end

    // Let a light load empty the prefetch queue, then refill in bursts alone
    refill_mode = REFILL_HOLD;
    progress_exempt = 1;
    burst_length_max = 2;
    wait_cycles(1200);
    refill_mode = REFILL_BURSTS;
    wait_cycles(300);
    progress_exempt = 0;
    wait_cycles(1000);
    set_bursts(0);
    refill_mode = REFILL_REQUEST;
  endtask

  // reset_core: core reset alone in mid-traffic, with a cell and a refill word offered from the first cycle after it
  task automatic run_reset_core();
    use_all_queues(1, 8);
    first_transfers_required = 1;
    set_bursts(1);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(700 + $urandom_range(400));
      progress_report("reset_core");
      refill_mode = REFILL_CONTINUOUS;
      core_reset_pulse((round == 0) ? 8 : (round == 1) ? 24 : 8 + $urandom_range(20));
      wait_core_ready(400);
      repeat (8) @(posedge clk_dq);
      refill_mode = REFILL_REQUEST;
      $display("progress: cycle %0d: core ready again", core_cycle);
    end

    // Reset in test mode, where the port acts on the registers without the synchronizer
    wait_cycles(600);
    set_test_mode(1);
    refill_mode = REFILL_CONTINUOUS;
    core_reset_pulse(10);
    wait_core_ready(400);
    repeat (8) @(posedge clk_dq);
    refill_mode = REFILL_REQUEST;
    wait_cycles(300);
    set_test_mode(0);
    wait_cycles(700);
    set_bursts(0);
  endtask

  // reset_dq: refill reset alone in mid-traffic, with a word offered from the first cycle after it
  task automatic run_reset_dq();
    use_all_queues(1, 8);
    first_transfers_required = 1;
    set_bursts(1);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(600 + $urandom_range(400));
      progress_report("reset_dq");

      // Let the prefetch queue run low before the last reset
      if (round == 3) begin
        refill_mode = REFILL_HOLD;
        wait_cycles(300);
      end
      refill_mode = REFILL_CONTINUOUS;
      dq_reset_pulse((round == 0) ? 8 : (round == 1) ? 30 : 8 + $urandom_range(20));
      repeat (24) @(posedge clk_dq);
      refill_mode = REFILL_REQUEST;
    end

    // Reset in test mode, where the port acts on the registers without the synchronizer
    wait_cycles(600);
    set_test_mode(1);
    refill_mode = REFILL_CONTINUOUS;
    dq_reset_pulse(10);
    repeat (24) @(posedge clk_dq);
    refill_mode = REFILL_REQUEST;
    wait_cycles(300);
    set_test_mode(0);
    wait_cycles(700);
    set_bursts(0);
  endtask

  // reset_close: resets of the two domains close together, and both at once
  task automatic run_reset_close();
    use_all_queues(1, 8);
    set_bursts(1);
    for (int round = 0; round < 5; round++) begin
      wait_cycles(600 + $urandom_range(300));
      progress_report("reset_close");
      refill_mode = REFILL_CONTINUOUS;
      case (round)
        0: begin
          // The refill domain enters reset one clk_dq cycle after the core leaves it
          $display("progress: cycle %0d: core reset, then refill reset one clk_dq cycle after it ends", core_cycle);
          after_dq_edges(1);
          assert_core_reset();
          after_dq_edges(11);
          rst_core_n = 1;
          after_dq_edges(1);
          assert_dq_reset();
          after_dq_edges(9);
          release_dq_reset();
        end
        1: begin
          $display("progress: cycle %0d: both resets together", core_cycle);
          after_dq_edges(1);
          assert_core_reset();
          assert_dq_reset();
          after_dq_edges(10);
          rst_core_n = 1;
          release_dq_reset();
        end
        2: begin
          $display("progress: cycle %0d: both resets, refill domain released three cycles first", core_cycle);
          after_dq_edges(1);
          assert_core_reset();
          assert_dq_reset();
          after_dq_edges(9);
          release_dq_reset();
          after_dq_edges(3);
          rst_core_n = 1;
        end
        3: begin
          // The core enters reset one clk_dq cycle after the refill domain leaves it
          $display("progress: cycle %0d: refill reset, then core reset one clk_dq cycle after it ends", core_cycle);
          after_dq_edges(1);
          assert_dq_reset();
          after_dq_edges(9);
          release_dq_reset();
          after_dq_edges(1);
          assert_core_reset();
          after_dq_edges(9);
          rst_core_n = 1;
        end
        default: begin
          $display("progress: cycle %0d: core reset inside a refill reset", core_cycle);
          after_dq_edges(1);
          assert_dq_reset();
          after_dq_edges(3);
          assert_core_reset();
          after_dq_edges(9);
          rst_core_n = 1;
          after_dq_edges(2);
          release_dq_reset();
        end
      endcase
      wait_core_ready(600);
      refill_mode = REFILL_REQUEST;
      $display("progress: cycle %0d: core ready again", core_cycle);
    end
    wait_cycles(1000);
    set_bursts(0);
  endtask

  // mixed: varied packets, gaps, hot queues, enables, refill modes and one reset of each domain
  task automatic run_mixed();
    for (int phase = 0; phase < 8; phase++) begin
      choose_queues((phase % 3 == 0) ? 4 + $urandom_range(12) : (phase % 3 == 1) ? 256 : 32 + $urandom_range(64));
      burst_length_min = 1;
      burst_length_max = 1 + $urandom_range(15);
      burst_gap_max = (phase % 2 == 0) ? 0 : $urandom_range(12);
      burst_config_percent = (phase >= 2 && phase <= 5) ? 4 : 0;
      case (phase % 4)
        0: refill_mode = REFILL_REQUEST;
        1: refill_mode = REFILL_BURSTS;
        2: refill_mode = REFILL_REQUEST;
        default: refill_mode = REFILL_CONTINUOUS;
      endcase
      set_bursts(1);
      wait_cycles(600 + $urandom_range(600));
      progress_report($sformatf("mixed phase %0d", phase));
      if (phase == 3) dq_reset_pulse(8 + $urandom_range(8));
      if (phase == 5) begin
        core_reset_pulse(8 + $urandom_range(8));
        wait_core_ready(400);
      end
      if (phase == 6) begin
        refill_mode = REFILL_HOLD;
        progress_exempt = 1;
        wait_cycles(400);
        refill_mode = REFILL_REQUEST;
        wait_cycles(200);
        progress_exempt = 0;
      end
    end
    set_bursts(0);
    burst_config_percent = 0;
    burst_gap_max = 0;
    quiesce();
    for (int q = 0; q < QUEUES; q++) send_config(q % LANES, enable_desc(q, 1), 0);
    choose_queues(QUEUES);
    burst_length_max = 8;
    set_bursts(1);
    wait_cycles(500);
  endtask

  // Fill the prefetch queue one word at a time while no cells arrive. With a gap before every word the last free
  // word must still be taken, so the writer ends with 1,080 pointers, 256 words and a full window.
  task automatic fill_by_trickle();
    longint start = dq_cycle;
    refill_mode = REFILL_TRICKLE;
    while (!(ready_low_cycles > 64 && fr_offered)) begin
      @(posedge clk_dq);
      if (dq_cycle - start > 4000) begin
        fail($sformatf("clk_dq cycle %0d: fr_ready still high after %0d clk_dq cycles of single refill words", dq_cycle, dq_cycle - start));
        break;
      end
    end
    $display("progress: clk_dq cycle %0d: fr_ready low after single refill words, %0d pointers held", dq_cycle, model.level());
    if (model.level() != PREFETCH_CAPACITY) begin
      fail($sformatf("clk_dq cycle %0d: fr_ready low with %0d pointers held and no cell traffic, expected %0d",
                     dq_cycle, model.level(), PREFETCH_CAPACITY));
    end
    refill_mode = REFILL_REQUEST;
  endtask

  // Bring the queues of each lane (8n + lane) to the lane's slot, so that lanes with equal slots share a buffer bank
  task automatic set_share_slots(int slot[LANES]);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < QUEUES / LANES; n++) begin
        int needed = (slot[lane] - model.cell_count(8 * n + lane)) & 3;
        if (needed > 0) send_packet(lane, 8 * n + lane, needed, 0);
      end
      share_partner[lane] = lane;
    end
    quiesce();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && slot[other] == slot[lane]) share_partner[lane] = other;
      end
      if (share_partner[lane] == lane) fail($sformatf("bank_share: lane %0d has no partner", lane));
    end
  endtask

  // Send one cell to each queue of every lane, all lanes starting together
  task automatic share_round(int row);
    longint start = core_cycle + 3;
    string pairs = "";
    for (int lane = 0; lane < LANES; lane++) begin
      int slot = model.cell_count(lane) % 4;
      share_bank[lane] = 4 * row + slot;
      share_sent[lane] = 0;
      share_written[lane] = 0;
      for (int n = 0; n < QUEUES / LANES; n++) begin
        if (model.cell_count(8 * n + lane) % 4 != slot) fail($sformatf("bank_share: queue %0d is not at slot %0d", 8 * n + lane, slot));
        send_packet(lane, 8 * n + lane, 1, (n == 0) ? start : 0);
        share_lane[int'(lane_pending[lane][$].desc[31:0])] = lane;
        share_sent[lane]++;
      end
      if (share_partner[lane] > lane) pairs = {pairs, $sformatf(" %0d+%0d:bank%0d", lane, share_partner[lane], share_bank[lane])};
    end
    quiesce();
    $display("progress: cycle %0d: lanes shared banks%s", core_cycle, pairs);
    if (share_lane.size() != 0) fail($sformatf("bank_share: %0d cells of the round not written", share_lane.size()));
    share_lane.delete();
  endtask

  // Move refill to the next quarter of the pool; the core reset discards the pointers that the writer holds
  task automatic use_pool_quarter(int row);
    longint start = core_cycle;
    refill_mode = REFILL_HOLD;
    while (fr_offered) begin
      @(posedge clk_core);
      if (core_cycle - start > 1000) begin
        fail($sformatf("cycle %0d: refill word not taken", core_cycle));
        finish_run();
      end
    end
    pool_next = row * (POINTERS / 4);
    core_reset_pulse(10);
    wait_core_ready(400);
    refill_mode = REFILL_REQUEST;
  endtask

  // bank_share: pairs of lanes send every cell to one buffer bank, in all sixteen banks and with two pairings
  task automatic run_bank_share();
    int paired_up[LANES] = '{0, 0, 1, 1, 2, 2, 3, 3};
    int paired_across[LANES] = '{3, 0, 0, 1, 1, 2, 2, 3};
    for (int row = 0; row < 4; row++) begin
      if (row > 0) use_pool_quarter(row);
      set_share_slots(paired_up);
      for (int round = 0; round < 4; round++) share_round(row);
      set_share_slots(paired_across);
      for (int round = 0; round < 4; round++) share_round(row);
      progress_report($sformatf("bank_share banks %0d to %0d", 4 * row, 4 * row + 3));
    end
    $display("bank_share: a lane led its partner by at most %0d bank writes (limit %0d)", share_lead_max, SHARE_LEAD_LIMIT);
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", workload_cycles));
    void'($value$plusargs("corrupt_cell=%d", corrupt_cell));
    void'($value$plusargs("pool=%d", recycle_pool));
    void'($value$plusargs("drain_rate=%f", drain_rate));
    recycle = $test$plusargs("recycle");
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      offer_valid[lane] = 0;
      lane_bursts[lane] = 0;
    end
    for (int i = 0; i < REQUEST_WINDOW; i++) begin
      level_upper_history[i] = 0;
      level_lower_history[i] = 0;
    end
    model = new(LATENCY_LIMIT, corrupt_cell);
    watchdog_cycles = (test_name == "workload") ? workload_cycles + 30000 : 60000;
    $display("cell_writer_tb: test %s, seed %0d, clk_core period %.4f ns", test_name, seed, period_ns);

    // Recycle blocks from a small pool, or supply every pointer value once
    if (recycle) begin
      if (test_name == "banks8" || test_name == "bank_share" || test_name == "starve") begin
        fail($sformatf("test %s orders or counts the whole pointer space and cannot recycle blocks", test_name));
        finish_run();
      end
      dequeue = new(model, recycle_pool, drain_rate);
      $display("cell_writer_tb: blocks recycled from a pool of %0d, read at %.2f cells a clk_dq cycle",
               dequeue.pool.size(), drain_rate);
    end else begin
      build_pointer_pool(test_name == "banks8", test_name == "bank_share");
    end

    initial_reset();
    case (test_name)
      "workload": run_workload();
      "banks8": run_banks8();
      "same_queue": run_same_queue();
      "held_lane": run_held_lane();
      "one_bank": run_one_bank();
      "config": run_config();
      "starve": run_starve();
      "reset_core": run_reset_core();
      "reset_dq": run_reset_dq();
      "reset_close": run_reset_close();
      "mixed": run_mixed();
      "bank_share": run_bank_share();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // Drain and compare
    set_bursts(0);
    refill_mode = REFILL_REQUEST;
    progress_report("drain");
    quiesce();
    wait_cycles(100);
    model.final_check();
    if (recycle) begin
      wait_drained(20000);
      dequeue.final_check(model.floor_known, model.level());
    end
    if (first_transfers_required) check_first_transfers();
    report_model_errors();
    progress_report("end");
    finish_run();
  end

endmodule
