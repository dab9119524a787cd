--- a/tb/cell_writer_tb.sv
+++ b/tb/cell_writer_tb.sv
@@ -109,6 +109,16 @@
   int burst_config_percent = 0;
   longint desc_serial = 0;
 
+  // Cells with 8'hC5 on top that are data cells in cell_writer_config_eco, and random cells off the usual packet shape
+  int top_byte_percent = 0;
+  int burst_stray_percent = 0;
+  int burst_open_percent = 0;
+  int burst_inside_percent = 0;
+  int lane_last_queue[LANES];
+  int top_byte_lane_cycles = 0;
+  int top_byte_lanes_max = 0;
+  int config_beside_top_byte_data = 0;
+
   // Refill driver
   logic [15:0] pointer_pool[POINTERS];
   int pool_next = 0;
@@ -187,6 +197,7 @@
     report_model_errors();
     $display("summary: %0d data cells accepted, %0d written, %0d configuration cells, %0d dropped by queue enable, %0d dropped outside a packet",
              model.data_cells, model.written_cells, model.config_cells, model.dropped_disabled, model.dropped_unopened);
+    foreach (model.top_byte_cases[name]) $display("summary: 8'hC5 cells, %s: %0d", name, model.top_byte_cases[name]);
     $display("summary: %0d words accepted on fr_ptr, %0d blocks linked, %0d core resets, %0d refill resets, %0d cycles",
              accepted_words, model.used_pointers, core_resets, dq_resets, core_cycle);
     $display("summary: fr_request judged at %0d clk_dq edges, %0d checks of fr_ready after a reset",
@@ -244,6 +255,18 @@
     return {CONFIG_TYPE, select, 32'($urandom), 5'($urandom), 11'(mark)};
   endfunction
 
+  // A data descriptor with 8'hC5 on top, for a cell of a multi-cell packet. Most read as a setting of an enable or of
+  // the high mark, so that such a cell taken for a configuration cell changes what later cells or fr_request show.
+  function automatic logic [63:0] top_byte_desc();
+    desc_serial++;
+    case ($urandom_range(7))
+      0: return mark_desc(SELECT_HIGH_MARK, 1000);
+      1: return {CONFIG_TYPE, 8'($urandom), 16'($urandom), 32'(desc_serial)};
+      default: return enable_desc((burst_queues.size() > 0) ? burst_queues[$urandom_range(burst_queues.size() - 1)]
+                                                             : int'($urandom_range(QUEUES - 1)), 1'($urandom));
+    endcase
+  endfunction
+
   function automatic void send_packet(int lane, int queue, int length, longint not_before);
     for (int i = 0; i < length; i++) begin
       stimulus_t entry;
@@ -256,23 +279,63 @@
     end
   endfunction
 
+  // A configuration cell is a one-cell packet with 8'hC5 on top; its arr_queue is ignored
   function automatic void send_config(int lane, logic [63:0] desc, longint not_before);
     stimulus_t entry;
     entry.queue = 8'($urandom);
-    entry.sop = 1'($urandom);
-    entry.eop = 1'($urandom);
+    entry.sop = 1;
+    entry.eop = 1;
+    entry.desc = desc;
+    entry.not_before = not_before;
+    lane_pending[lane].push_back(entry);
+  endfunction
+
+  function automatic void send_cell(int lane, int queue, bit sop, bit eop, logic [63:0] desc, longint not_before);
+    stimulus_t entry;
+    entry.queue = 8'(queue);
+    entry.sop = sop;
+    entry.eop = eop;
     entry.desc = desc;
     entry.not_before = not_before;
     lane_pending[lane].push_back(entry);
   endfunction
 
+  // A packet with 8'hC5 on a share of its cells, and off the usual shape: a stray cell without sop before it, no end,
+  // or a configuration cell between its cells. A stray cell carries the queue of the lane's last packet, which it
+  // joins if that packet had no end.
+  function automatic void send_odd_packet(int lane, int queue, int length, longint not_before);
+    bit ends = int'($urandom_range(99)) >= burst_open_percent;
+    int config_at = (length > 1 && int'($urandom_range(99)) < burst_inside_percent) ? 1 + int'($urandom_range(length - 2)) : -1;
+    bit stray = int'($urandom_range(99)) < burst_stray_percent;
+    logic [63:0] desc;
+    if (stray) begin
+      if ($urandom_range(1)) desc = top_byte_desc();
+      else desc = data_desc();
+      send_cell(lane, lane_last_queue[lane], 0, 1'($urandom), desc, not_before);
+    end
+    for (int i = 0; i < length; i++) begin
+      // Only a one-cell packet with an end would be a configuration cell
+      if ((length > 1 || !ends) && int'($urandom_range(99)) < top_byte_percent) desc = top_byte_desc();
+      else desc = data_desc();
+      if (i == config_at) begin
+        send_config(lane, enable_desc(burst_queues[$urandom_range(burst_queues.size() - 1)], ($urandom_range(3) != 0)), 0);
+      end
+      send_cell(lane, queue, i == 0, ends && i == length - 1, desc, (i == 0 && !stray) ? not_before : 0);
+    end
+    lane_last_queue[lane] = queue;
+  endfunction
+
   function automatic void queue_burst(int lane);
     int length = burst_length_min + int'($urandom_range(burst_length_max - burst_length_min));
     int queue = burst_queues[$urandom_range(burst_queues.size() - 1)];
     if (int'($urandom_range(99)) < burst_config_percent) begin
       send_config(lane, enable_desc(burst_queues[$urandom_range(burst_queues.size() - 1)], ($urandom_range(3) != 0)), 0);
     end
-    send_packet(lane, queue, length, (burst_gap_max > 0) ? core_cycle + $urandom_range(burst_gap_max) : 0);
+    if (top_byte_percent > 0 || burst_stray_percent > 0 || burst_open_percent > 0 || burst_inside_percent > 0) begin
+      send_odd_packet(lane, queue, length, (burst_gap_max > 0) ? core_cycle + $urandom_range(burst_gap_max) : 0);
+    end else begin
+      send_packet(lane, queue, length, (burst_gap_max > 0) ? core_cycle + $urandom_range(burst_gap_max) : 0);
+    end
   endfunction
 
   function automatic void choose_queues(int count);
@@ -342,13 +405,26 @@
   // Arrivals and throughput
   function automatic void collect_arrivals();
     int data = 0;
+    int top_byte_lanes = 0;
+    int top_byte_configs = 0;
     bit quiet;
 
     // A lone cell that finds every earlier cell written and a full pointer window meets no conflict
     for (int lane = 0; lane < LANES; lane++) begin
-      if (arr_valid[lane] && arr_ready[lane] && offer[lane].desc[63:56] != CONFIG_TYPE) data++;
+      bit configuration;
+      configuration = config_cell(offer[lane].sop, offer[lane].eop, offer[lane].desc);
+      if (arr_valid[lane] && arr_ready[lane] && !configuration) data++;
+      if (arr_valid[lane] && arr_ready[lane] && offer[lane].desc[63:56] == CONFIG_TYPE) begin
+        top_byte_lanes++;
+        if (configuration) top_byte_configs++;
+      end
     end
 
+    // Count cycles in which several lanes carry 8'hC5, and configuration cells beside data cells with 8'hC5
+    if (top_byte_lanes > 1) top_byte_lane_cycles++;
+    if (top_byte_lanes > top_byte_lanes_max) top_byte_lanes_max = top_byte_lanes;
+    if (top_byte_configs > 0 && top_byte_lanes > top_byte_configs) config_beside_top_byte_data++;
+
     // Note whether the first edge of arr_ready after a core reset takes a cell
     if (arr_first_state == 1 && arr_ready === 8'h00) arr_first_state = 2;
     if (arr_first_state == 2 && rst_core_n && arr_ready !== 8'h00 && !$isunknown(arr_ready)) begin
@@ -362,12 +438,14 @@
     for (int lane = 0; lane < LANES; lane++) begin
       if (arr_valid[lane] && arr_ready[lane]) begin
         stimulus_t entry = offer[lane];
+        bit configuration;
         offer_valid[lane] = 0;
         if (core_reset_samples > core_grace) begin
           fail($sformatf("cycle %0d: lane %0d accepted a cell %0d cycles into a core reset", core_cycle, lane, core_reset_samples));
         end
+        configuration = config_cell(entry.sop, entry.eop, entry.desc);
         model.accept(lane, int'(entry.queue), entry.sop, entry.eop, entry.desc, core_cycle, quiet);
-        if (entry.desc[63:56] != CONFIG_TYPE && watch_limit.exists(int'(entry.desc[31:0]))) begin
+        if (!configuration && watch_limit.exists(int'(entry.desc[31:0]))) begin
           watch_arrival[int'(entry.desc[31:0])] = core_cycle;
         end
         last_activity = core_cycle;
@@ -1337,6 +1415,207 @@
     send_config(2, mark_desc(SELECT_HIGH_MARK, RESET_HIGH_MARK), 0);
     send_config(2, mark_desc(SELECT_LOW_MARK, RESET_LOW_MARK), 0);
     quiesce();
+
+    // The bench holds at most twelve runs, so the cases of cell_writer_config_eco run here as well
+    progress_report("config");
+    run_config_eco();
+  endtask
+
+  // Queue one case of a cell with 8'hC5 on top on a lane. The data cells with 8'hC5 carry the setting that would flip
+  // the lane's probe queue, so that such a cell taken for a configuration cell changes the fate of the probe packet
+  // sent after the case. Every case leaves the lane with no open packet.
+  function automatic void send_top_byte_case(int lane, int kind, int queue, int other, logic [63:0] setting,
+                                             logic [63:0] config_desc, longint start);
+    int middle = $urandom_range(2);
+    case (kind)
+      // First cell of a multi-cell packet: sop alone
+      0: begin
+        send_cell(lane, queue, 1, 0, setting, start);
+        for (int i = 0; i < middle; i++) send_cell(lane, queue, 0, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, data_desc(), 0);
+      end
+      // Middle cell of a packet: neither flag
+      1: begin
+        send_cell(lane, queue, 1, 0, data_desc(), start);
+        send_cell(lane, queue, 0, 0, setting, 0);
+        for (int i = 0; i < middle; i++) send_cell(lane, queue, 0, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, data_desc(), 0);
+      end
+      // Last cell of a packet: eop alone
+      2: begin
+        send_cell(lane, queue, 1, 0, data_desc(), start);
+        for (int i = 0; i < middle; i++) send_cell(lane, queue, 0, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, setting, 0);
+      end
+      // eop alone on a lane with no open packet, then a packet
+      3: begin
+        send_cell(lane, queue, 0, 1, setting, start);
+        send_cell(lane, queue, 1, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, data_desc(), 0);
+      end
+      // Neither flag on a lane with no open packet, then a packet
+      4: begin
+        send_cell(lane, queue, 0, 0, setting, start);
+        send_cell(lane, queue, 1, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, data_desc(), 0);
+      end
+      // sop alone after a packet of another queue that had no end
+      5: begin
+        send_cell(lane, other, 1, 0, data_desc(), start);
+        send_cell(lane, other, 0, 0, data_desc(), 0);
+        send_cell(lane, queue, 1, 0, setting, 0);
+        for (int i = 0; i < middle; i++) send_cell(lane, queue, 0, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, data_desc(), 0);
+      end
+      // A configuration cell, a one-cell packet with 8'hC5, between the cells of a packet on its own lane
+      6: begin
+        send_cell(lane, queue, 1, 0, data_desc(), start);
+        send_config(lane, config_desc, 0);
+        for (int i = 0; i <= middle; i++) send_cell(lane, queue, 0, 0, data_desc(), 0);
+        send_cell(lane, queue, 0, 1, data_desc(), 0);
+      end
+      // A packet with 8'hC5 on every cell
+      default: begin
+        send_cell(lane, queue, 1, 0, setting, start);
+        for (int i = 0; i < middle; i++) send_cell(lane, queue, 0, 0, setting, 0);
+        send_cell(lane, queue, 0, 1, setting, 0);
+      end
+    endcase
+  endfunction
+
+  // Print how often each phase met each case of a cell with 8'hC5, and require every case in every phase. The counts
+  // before the phase are kept in counted.
+  function automatic void check_top_byte_cases(string phase, string cases[$], ref longint counted[string]);
+    foreach (cases[i]) begin
+      longint earlier = counted.exists(cases[i]) ? counted[cases[i]] : 0;
+      longint met = model.top_byte_count(cases[i]) - earlier;
+      $display("config_eco: %s phase, cells with 8'hC5 as %s: %0d", phase, cases[i], met);
+      if (met == 0) fail($sformatf("config_eco: in the %s phase no cell with 8'hC5 was a %s", phase, cases[i]));
+      counted[cases[i]] = model.top_byte_count(cases[i]);
+    end
+  endfunction
+
+  // config_eco: cells with 8'hC5 on top by the rule of cell_writer_config_eco, in which only a one-cell packet with
+  // 8'hC5 is a configuration cell and every other cell is a data cell under the packet rules. Each round gives every
+  // lane a case on its own queue, enabled or disabled, and then a probe packet and a packet to the same queue. In
+  // three rounds of four the lanes run different cases with small offsets, and the configuration cell inside a packet
+  // may land in the cycle in which another lane starts a packet with 8'hC5 on the queue that it sets. In every fourth
+  // round all lanes run the same case in the same cycles. Random traffic follows.
+  task automatic run_config_eco();
+    int order[$];
+    longint directed[string];
+    int rounds = 48;
+    string required[$] = '{
+      "first cell of a packet, queue enabled",
+      "first cell of a packet, queue disabled",
+      "middle cell of a packet of an enabled queue",
+      "middle cell of a packet of a disabled queue",
+      "last cell of a packet of an enabled queue",
+      "last cell of a packet of a disabled queue",
+      "eop alone with no open packet, dropped",
+      "neither flag with no open packet, dropped",
+      "first cell after a packet with no end, queue enabled",
+      "first cell after a packet with no end, queue disabled",
+      "configuration cell inside a packet of an enabled queue",
+      "configuration cell inside a packet of a disabled queue",
+      "configuration cell outside a packet",
+      "first cell in the cycle of a setting of its queue's enable"};
+
+    for (int q = 0; q < QUEUES; q++) order.push_back(q);
+    for (int round = 0; round < rounds; round++) begin
+      int queue_of[LANES];
+      int other_of[LANES];
+      int probe_of[LANES];
+      bit queue_on[LANES];
+      bit probe_on[LANES];
+      int kind_of[LANES];
+      int offset_of[LANES];
+      bit same = (round % 4 == 3);
+      int first_lane = -1;
+      int inside_lane = -1;
+      logic [63:0] inside_of[LANES];
+      longint start;
+
+      // Give each lane three queues of its own and set their enables
+      wait_lanes_idle(2000);
+      order.shuffle();
+      for (int lane = 0; lane < LANES; lane++) begin
+        queue_of[lane] = order[3 * lane];
+        other_of[lane] = order[3 * lane + 1];
+        probe_of[lane] = order[3 * lane + 2];
+        queue_on[lane] = 1'($urandom);
+        probe_on[lane] = ($urandom_range(3) != 0);
+        send_config(lane, enable_desc(queue_of[lane], queue_on[lane]), 0);
+        send_config(lane, enable_desc(other_of[lane], 1'($urandom)), 0);
+        send_config(lane, enable_desc(probe_of[lane], probe_on[lane]), 0);
+        kind_of[lane] = same ? (round / 4) % 8 : (lane + round) % 8;
+        offset_of[lane] = same ? 0 : $urandom_range(2);
+        if (kind_of[lane] == 0) first_lane = lane;
+        if (kind_of[lane] == 6) inside_lane = lane;
+      end
+      wait_lanes_idle(2000);
+
+      // The configuration cell inside a packet sets its own queue or its probe queue. With the lanes on different
+      // cases it may instead set the queue of the lane whose packet starts with 8'hC5 in the same cycle.
+      for (int lane = 0; lane < LANES; lane++) begin
+        int target = (same || lane != inside_lane) ? $urandom_range(1) : $urandom_range(2);
+        case (target)
+          0: inside_of[lane] = enable_desc(queue_of[lane], !queue_on[lane]);
+          1: inside_of[lane] = enable_desc(probe_of[lane], !probe_on[lane]);
+          default: begin
+            inside_of[lane] = enable_desc(queue_of[first_lane], !queue_on[first_lane]);
+            offset_of[lane] = $urandom_range(1);
+            offset_of[first_lane] = offset_of[lane] + 1;
+          end
+        endcase
+      end
+      start = core_cycle + 3;
+      for (int lane = 0; lane < LANES; lane++) begin
+        send_top_byte_case(lane, kind_of[lane], queue_of[lane], other_of[lane], enable_desc(probe_of[lane], !probe_on[lane]),
+                           inside_of[lane], start + offset_of[lane]);
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        send_packet(lane, probe_of[lane], 1, start + 14);
+        send_packet(lane, queue_of[lane], 2, 0);
+      end
+      if (round % 8 == 7) progress_report($sformatf("config_eco round %0d", round));
+    end
+    quiesce();
+    progress_report("config_eco directed");
+    check_top_byte_cases("directed", required, directed);
+
+    // Random traffic: 8'hC5 on a share of the cells of multi-cell packets, configuration cells before and inside
+    // packets, stray cells without sop, and packets with no end
+    choose_queues(24);
+    burst_length_min = 1;
+    burst_length_max = 8;
+    top_byte_percent = 30;
+    burst_config_percent = 8;
+    burst_inside_percent = 10;
+    burst_stray_percent = 6;
+    burst_open_percent = 6;
+    for (int phase = 0; phase < 4; phase++) begin
+      burst_gap_max = (phase % 2 == 1) ? 6 : 0;
+      refill_mode = (phase == 2) ? REFILL_BURSTS : REFILL_REQUEST;
+      set_bursts(1);
+      wait_cycles(1000);
+      progress_report($sformatf("config_eco random phase %0d", phase));
+    end
+    set_bursts(0);
+    refill_mode = REFILL_REQUEST;
+    top_byte_percent = 0;
+    burst_config_percent = 0;
+    burst_inside_percent = 0;
+    burst_stray_percent = 0;
+    burst_open_percent = 0;
+    burst_gap_max = 0;
+    quiesce();
+
+    check_top_byte_cases("random", required, directed);
+    $display("config_eco: %0d cycles with cells with 8'hC5 on several lanes, at most %0d lanes; %0d cycles with a configuration cell beside a data cell with 8'hC5",
+             top_byte_lane_cycles, top_byte_lanes_max, config_beside_top_byte_data);
+    if (top_byte_lanes_max < LANES) fail($sformatf("config_eco: cells with 8'hC5 came on at most %0d lanes in one cycle", top_byte_lanes_max));
+    if (config_beside_top_byte_data == 0) fail("config_eco: no configuration cell came beside a data cell with 8'hC5");
   endtask
 
   // Open a new block with every cell on all eight lanes while the prefetch queue is full. The window then gives
@@ -1696,6 +1975,7 @@
     for (int lane = 0; lane < LANES; lane++) begin
       offer_valid[lane] = 0;
       lane_bursts[lane] = 0;
+      lane_last_queue[lane] = 0;
     end
     for (int i = 0; i < REQUEST_WINDOW; i++) begin
       level_upper_history[i] = 0;
@@ -1732,6 +2012,7 @@
       "reset_close": run_reset_close();
       "mixed": run_mixed();
       "bank_share": run_bank_share();
+      "config_eco": run_config_eco();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
--- a/tb/cw_reference_model.sv
+++ b/tb/cw_reference_model.sv
@@ -14,6 +14,12 @@
   localparam int RESET_LOW_MARK = 64;
   localparam int RESET_HIGH_MARK = 192;
 
+  // In cell_writer_config_eco only a one-cell packet with 8'hC5 on top is a configuration cell. Every other cell,
+  // whatever its top byte, is a data cell and follows the packet rules.
+  function automatic bit config_cell(bit sop, bit eop, logic [63:0] desc);
+    return desc[63:56] == CONFIG_TYPE && sop && eop;
+  endfunction
+
   typedef struct {
     int          lane;
     logic [63:0] desc;
@@ -95,6 +101,8 @@
     longint config_cells;
     longint dropped_disabled;
     longint dropped_unopened;
+    longint top_byte_cases[string];
+    bit top_byte_starts[int];
     longint written_cells;
     longint used_pointers;
     longint latency_sum;
@@ -153,6 +161,7 @@
         packet_taken[lane] = 0;
       end
       cycle_config.delete();
+      top_byte_starts.delete();
     endfunction
 
     function int key_of(int queue);
@@ -222,7 +231,8 @@
 
     // Apply one accepted transfer; lanes of one cycle are given in lane order
     function void accept(int lane, int queue, bit sop, bit eop, logic [63:0] desc, longint cycle, bit timed);
-      if (desc[63:56] == CONFIG_TYPE) begin
+      if (desc[63:56] == CONFIG_TYPE) count_top_byte_case(lane, queue, sop, eop);
+      if (config_cell(sop, eop, desc)) begin
         config_cells++;
         cycle_config.push_back(desc);
         return;
@@ -242,6 +252,41 @@
       if (eop) packet_open[lane] = 0;
     endfunction
 
+    // Count each cell with 8'hC5 on top by the rule that applies to it, before the cell changes the lane's state
+    function void count_top_byte_case(int lane, int queue, bit sop, bit eop);
+      string name;
+      string packet;
+      string state;
+      if (packet_taken[lane]) packet = "packet of an enabled queue";
+      else packet = "packet of a disabled queue";
+      if (enabled[queue]) state = "queue enabled";
+      else state = "queue disabled";
+      if (sop && eop) begin
+        if (packet_open[lane]) name = {"configuration cell inside a ", packet};
+        else name = "configuration cell outside a packet";
+      end else if (sop) begin
+        top_byte_starts[queue] = 1;
+        if (packet_open[lane]) name = {"first cell after a packet with no end, ", state};
+        else name = {"first cell of a packet, ", state};
+      end else if (!packet_open[lane]) begin
+        if (eop) name = "eop alone with no open packet, dropped";
+        else name = "neither flag with no open packet, dropped";
+      end else begin
+        if (eop) name = {"last cell of a ", packet};
+        else name = {"middle cell of a ", packet};
+      end
+      count_case(name);
+    endfunction
+
+    function void count_case(string name);
+      if (top_byte_cases.exists(name)) top_byte_cases[name]++;
+      else top_byte_cases[name] = 1;
+    endfunction
+
+    function longint top_byte_count(string name);
+      return top_byte_cases.exists(name) ? top_byte_cases[name] : 0;
+    endfunction
+
     function void add_cell(int lane, int queue, bit sop, bit eop, logic [63:0] desc, longint cycle, bit timed);
       queue_state state = state_of(queue);
       cell_t entry;
@@ -270,6 +315,9 @@
       int old_high = high_mark;
       foreach (cycle_config[i]) begin
         logic [63:0] desc = cycle_config[i];
+        if (desc[55:48] == SELECT_ENABLE && top_byte_starts.exists(int'(desc[7:0]))) begin
+          count_case("first cell in the cycle of a setting of its queue's enable");
+        end
         case (desc[55:48])
           SELECT_ENABLE: enabled[desc[7:0]] = desc[8];
           SELECT_LOW_MARK: low_mark = int'(desc[10:0]);
@@ -278,6 +326,7 @@
         endcase
       end
       cycle_config.delete();
+      top_byte_starts.delete();
       return (low_mark != old_low) || (high_mark != old_high);
     endfunction
 
