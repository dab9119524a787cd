// Cell writer reference model

package cw_reference_model_pkg;

  localparam int LANES = 8;
  localparam int QUEUES = 256;
  localparam int BANKS = 16;
  localparam int POINTERS = 65536;
  localparam int COUNT_MODULUS = 2048;
  localparam logic [7:0] CONFIG_TYPE = 8'hC5;
  localparam logic [7:0] SELECT_ENABLE = 8'h01;
  localparam logic [7:0] SELECT_LOW_MARK = 8'h02;
  localparam logic [7:0] SELECT_HIGH_MARK = 8'h03;
  localparam int RESET_LOW_MARK = 64;
  localparam int RESET_HIGH_MARK = 192;

  typedef struct {
    int          lane;
    logic [63:0] desc;
    bit          sop;
    bit          eop;
    longint      arrival;
    bit          timed;
    bit          written;
  } cell_t;

  typedef struct {
    longint      cycle;
    int          bank;
    logic [13:0] address;
    bit          sop;
    bit          eop;
    logic [63:0] desc;
  } write_t;

  typedef struct {
    int lane;
    int queue;
    int prev;
    int next;
    int head;
    int count;
  } record_t;

  typedef struct {
    int key;
    int index;
  } cell_ref_t;

  class queue_state;
    int    epoch;
    int    queue;
    cell_t cells[$];
    int    blocks[$];

    function new(int epoch_number, int queue_number);
      epoch = epoch_number;
      queue = queue_number;
    endfunction
  endclass

  class cell_writer_model;

    // Configuration registers
    bit enabled[QUEUES];
    int low_mark;
    int high_mark;

    // Packet state of each lane
    bit packet_open[LANES];
    bit packet_taken[LANES];
    logic [63:0] cycle_config[$];

    // Queues of the current and earlier core reset epochs
    int epoch;
    queue_state states[int];
    cell_ref_t unwritten[$];

    // Block pointers
    int block_key[POINTERS];
    int block_index[POINTERS];
    bit [3:0] slot_written[POINTERS];
    int stream_position[POINTERS];
    bit in_writer[POINTERS];
    int stream_length;
    int last_used_position;
    int reset_floor;
    bit floor_known;
    bit after_reset;
    longint used_since_reset;
    write_t unresolved[$];

    // Statistics
    longint data_cells;
    longint config_cells;
    longint dropped_disabled;
    longint dropped_unopened;
    longint written_cells;
    longint used_pointers;
    longint latency_sum;
    longint latency_samples;
    int latency_max;
    int timed_latency_max;
    int timed_samples;
    int latency_limit;
    int corrupt_cell;

    string errors[$];
    bit age_reported;

    function new(int latency_bound, int corrupted);
      latency_limit = latency_bound;
      corrupt_cell = corrupted;
      for (int p = 0; p < POINTERS; p++) begin
        block_key[p] = -1;
        block_index[p] = -1;
        slot_written[p] = '0;
        stream_position[p] = -1;
        in_writer[p] = 0;
      end
      stream_length = 0;
      last_used_position = -1;
      reset_floor = 0;
      floor_known = 1;
      after_reset = 1;
      used_since_reset = 0;
      epoch = 0;
      data_cells = 0;
      config_cells = 0;
      dropped_disabled = 0;
      dropped_unopened = 0;
      written_cells = 0;
      used_pointers = 0;
      latency_sum = 0;
      latency_samples = 0;
      latency_max = 0;
      timed_latency_max = 0;
      timed_samples = 0;
      age_reported = 0;
      clear_configuration();
    endfunction

    function void error(string message);
      errors.push_back(message);
    endfunction

    function void clear_configuration();
      for (int q = 0; q < QUEUES; q++) enabled[q] = 1;
      low_mark = RESET_LOW_MARK;
      high_mark = RESET_HIGH_MARK;
      for (int lane = 0; lane < LANES; lane++) begin
        packet_open[lane] = 0;
        packet_taken[lane] = 0;
      end
      cycle_config.delete();
    endfunction

    function int key_of(int queue);
      return epoch * QUEUES + queue;
    endfunction

    function queue_state state_of(int queue);
      int key = key_of(queue);
      if (!states.exists(key)) states[key] = new(epoch, queue);
      return states[key];
    endfunction

    function int cell_count(int queue);
      int key = key_of(queue);
      if (!states.exists(key)) return 0;
      return states[key].cells.size();
    endfunction

    // Look up a queue's cell by its place in queue order
    function bit cell_at(int queue, int index, output cell_t entry);
      int key = key_of(queue);
      if (!states.exists(key) || index >= states[key].cells.size()) return 0;
      entry = states[key].cells[index];
      return 1;
    endfunction

    // Start a new epoch when the core reset ends
    function void core_reset();
      epoch++;
      clear_configuration();
      unwritten.delete();

      // A reset may discard a link record whose block already saw a write, since their order is free
      unresolved.delete();
      floor_known = 0;
      after_reset = 1;
      used_since_reset = 0;
      age_reported = 0;

      // The writer now holds no pointer, so every block may come again
      for (int p = 0; p < POINTERS; p++) in_writer[p] = 0;
    endfunction

    // Words before this point were discarded by the core reset
    function void set_floor();
      reset_floor = stream_length;
      floor_known = 1;
    endfunction

    // Pointers held by the writer and not yet named by a link record
    function longint level();
      return longint'(stream_length) - reset_floor - used_since_reset;
    endfunction

    // Record a word accepted on fr_ptr, pointer [15:0] first
    function void supply(logic [63:0] word);
      for (int k = 0; k < 4; k++) begin
        int pointer = int'(word[k*16 +: 16]);
        if (in_writer[pointer]) begin
          error($sformatf("testbench supplied block %04h again while the writer still held it", pointer));
        end
        in_writer[pointer] = 1;
        stream_position[pointer] = stream_length;
        stream_length++;
      end
    endfunction

    // Apply one accepted transfer; lanes of one cycle are given in lane order
    function void accept(int lane, int queue, bit sop, bit eop, logic [63:0] desc, longint cycle, bit timed);
      if (desc[63:56] == CONFIG_TYPE) begin
        config_cells++;
        cycle_config.push_back(desc);
        return;
      end
      if (sop) begin
        packet_open[lane] = 1;
        packet_taken[lane] = enabled[queue];
      end else if (!packet_open[lane]) begin
        dropped_unopened++;
        return;
      end
      if (packet_taken[lane]) begin
        add_cell(lane, queue, sop, eop, desc, cycle, timed);
      end else begin
        dropped_disabled++;
      end
      if (eop) packet_open[lane] = 0;
    endfunction

    function void add_cell(int lane, int queue, bit sop, bit eop, logic [63:0] desc, longint cycle, bit timed);
      queue_state state = state_of(queue);
      cell_t entry;
      int count = state.cells.size();
      entry.lane = lane;
      entry.desc = desc;
      entry.sop = sop;
      entry.eop = eop;
      entry.arrival = cycle;
      entry.timed = timed;
      entry.written = 0;

      // Swap the expected order of two cells when asked, to prove the checks fail
      if (data_cells == longint'(corrupt_cell) && count > 0) begin
        state.cells.insert(count - 1, entry);
      end else begin
        state.cells.push_back(entry);
      end
      unwritten.push_back('{key_of(queue), count});
      data_cells++;
    endfunction

    // Apply the configuration cells of the cycle; returns 1 when a prefetch mark changed
    function bit end_cycle();
      int old_low = low_mark;
      int old_high = high_mark;
      foreach (cycle_config[i]) begin
        logic [63:0] desc = cycle_config[i];
        case (desc[55:48])
          SELECT_ENABLE: enabled[desc[7:0]] = desc[8];
          SELECT_LOW_MARK: low_mark = int'(desc[10:0]);
          SELECT_HIGH_MARK: high_mark = int'(desc[10:0]);
          default: ;
        endcase
      end
      cycle_config.delete();
      return (low_mark != old_low) || (high_mark != old_high);
    endfunction

    // Check the link records of one cycle
    function void link_cycle(longint cycle, record_t records[$]);
      int positions[$];
      record_t pending[$];
      bit named[int];

      // Check where each block came from
      foreach (records[r]) begin
        int pointer = records[r].next;
        if (named.exists(pointer)) begin
          error($sformatf("cycle %0d: two link records name block %04h", cycle, pointer));
        end else if (stream_position[pointer] < 0) begin
          error($sformatf("cycle %0d: link record on lane %0d names block %04h, which never came on fr_ptr",
                          cycle, records[r].lane, pointer));
        end else if (!in_writer[pointer] && block_key[pointer] >= 0) begin
          error($sformatf("cycle %0d: link record on lane %0d hands out block %04h a second time, with no transfer on fr_ptr since queue %0d took it",
                          cycle, records[r].lane, pointer, states[block_key[pointer]].queue));
        end else if (!in_writer[pointer]) begin
          error($sformatf("cycle %0d: link record on lane %0d names block %04h, which a core reset discarded",
                          cycle, records[r].lane, pointer));
        end else begin
          positions.push_back(stream_position[pointer]);
          pending.push_back(records[r]);
        end
        named[pointer] = 1;
      end

      // Check that blocks leave in the order received
      positions.sort();
      foreach (positions[i]) begin
        int expected = (i == 0) ? last_used_position + 1 : positions[i-1] + 1;
        if (i == 0 && after_reset) begin
          if (!floor_known) begin
            error($sformatf("cycle %0d: block at stream position %0d used after a core reset before fr_ready rose again",
                            cycle, positions[0]));
          end else if (positions[0] != reset_floor) begin
            error($sformatf("cycle %0d: first block after reset is pointer %0d of the stream, expected %0d, the first transferred after fr_ready rose",
                            cycle, positions[0], reset_floor));
          end
        end else if (positions[i] != expected) begin
          error($sformatf("cycle %0d: blocks not used in the order received on fr_ptr (position %0d, expected %0d)",
                          cycle, positions[i], expected));
        end
      end
      if (positions.size() > 0) begin
        last_used_position = positions[positions.size()-1];
        after_reset = 0;
      end

      // Check counts of two records of one queue in one cycle
      foreach (pending[a]) begin
        foreach (pending[b]) begin
          if (a < b && pending[a].queue == pending[b].queue && pending[a].count != pending[b].count) begin
            error($sformatf("cycle %0d: queue %0d has two link records with lw_count %0d and %0d",
                            cycle, pending[a].queue, pending[a].count, pending[b].count));
          end
        end
      end

      // Attach the records in lane order, each continuing its queue's chain
      foreach (pending[r]) begin
        queue_state state = state_of(pending[r].queue);
        if (state.blocks.size() == 0 && pending[r].prev != pending[r].next) begin
          error($sformatf("cycle %0d: first link record of queue %0d (lane %0d) has lw_prev %04h, not lw_next %04h",
                          cycle, pending[r].queue, pending[r].lane, pending[r].prev, pending[r].next));
        end
        if (state.blocks.size() > 0 && pending[r].prev != state.blocks[state.blocks.size()-1]) begin
          error($sformatf("cycle %0d: link record of queue %0d (lane %0d) has lw_prev %04h, but the tail block is %04h",
                          cycle, pending[r].queue, pending[r].lane, pending[r].prev, state.blocks[state.blocks.size()-1]));
        end
        attach(cycle, pending[r]);
      end

      // The cells issued by the cycle end in the last block that it opened
      foreach (pending[r]) begin
        queue_state state = state_of(pending[r].queue);
        int low = 4 * (state.blocks.size() - 1) + 1;
        int high = (state.cells.size() < low + 3) ? state.cells.size() : low + 3;
        if (((pending[r].count - low) % COUNT_MODULUS + COUNT_MODULUS) % COUNT_MODULUS > high - low) begin
          error($sformatf("cycle %0d: link record of queue %0d has lw_count %0d, expected %0d to %0d",
                          cycle, pending[r].queue, pending[r].count, low % COUNT_MODULUS, high % COUNT_MODULUS));
        end
      end

      resolve_writes();
    endfunction

    function void attach(longint cycle, record_t record);
      queue_state state = state_of(record.queue);
      int index = state.blocks.size();
      int head = (index == 0) ? record.next : state.blocks[0];
      int first_cell = 4 * index;

      if (record.head != head) begin
        error($sformatf("cycle %0d: link record of queue %0d has lw_head %04h, expected %04h",
                        cycle, record.queue, record.head, head));
      end
      if (state.cells.size() <= first_cell) begin
        error($sformatf("cycle %0d: link record of queue %0d opens block %0d, but only %0d cells were accepted",
                        cycle, record.queue, index, state.cells.size()));
      end else if (record.lane != state.cells[first_cell].lane) begin
        error($sformatf("cycle %0d: link record of queue %0d block %04h on lane %0d, but its slot 0 cell came on lane %0d",
                        cycle, record.queue, record.next, record.lane, state.cells[first_cell].lane));
      end
      state.blocks.push_back(record.next);
      block_key[record.next] = key_of(record.queue);
      block_index[record.next] = index;
      slot_written[record.next] = '0;
      in_writer[record.next] = 0;
      used_pointers++;
      used_since_reset++;
    endfunction

    // Check a bank write, or keep it until its block is linked
    // A block that came on fr_ptr again belongs to the link record still to come, not to its last queue.
    function void bank_write(write_t write);
      int block = {write.address, write.bank[3:2]};
      if (stream_position[block] < 0) begin
        error($sformatf("cycle %0d: bank %0d address %04h writes block %04h, which never came on fr_ptr",
                        write.cycle, write.bank, write.address, block));
        return;
      end
      if (block_key[block] < 0 || in_writer[block]) begin
        unresolved.push_back(write);
        return;
      end
      check_write(write);
    endfunction

    function void resolve_writes();
      write_t waiting[$] = unresolved;
      unresolved.delete();
      foreach (waiting[w]) begin
        int block = {waiting[w].address, waiting[w].bank[3:2]};
        if (block_key[block] < 0 || in_writer[block]) unresolved.push_back(waiting[w]);
        else check_write(waiting[w]);
      end
    endfunction

    function void check_write(write_t write);
      int block = {write.address, write.bank[3:2]};
      int slot = int'(write.bank[1:0]);
      queue_state state = states[block_key[block]];
      int index = 4 * block_index[block] + slot;
      cell_t entry;
      int latency;

      if (state.epoch != epoch) begin
        error($sformatf("cycle %0d: block %04h slot %0d of queue %0d written after the core reset that discarded it",
                        write.cycle, block, slot, state.queue));
        return;
      end
      if (slot_written[block][slot]) begin
        error($sformatf("cycle %0d: block %04h slot %0d of queue %0d written twice",
                        write.cycle, block, slot, state.queue));
        return;
      end
      slot_written[block][slot] = 1;
      if (index >= state.cells.size()) begin
        error($sformatf("cycle %0d: write to queue %0d block %04h slot %0d, but the queue holds only %0d cells",
                        write.cycle, state.queue, block, slot, state.cells.size()));
        return;
      end
      entry = state.cells[index];
      if (entry.desc !== write.desc || entry.sop != write.sop || entry.eop != write.eop) begin
        error($sformatf("cycle %0d: queue %0d cell %0d (block %04h slot %0d) written as desc %016h sop %0d eop %0d, expected desc %016h sop %0d eop %0d (lane %0d, arrival %0d)",
                        write.cycle, state.queue, index, block, slot, write.desc, write.sop, write.eop,
                        entry.desc, entry.sop, entry.eop, entry.lane, entry.arrival));
      end
      state.cells[index].written = 1;
      written_cells++;

      latency = int'(write.cycle - entry.arrival);
      latency_sum += latency;
      latency_samples++;
      if (latency > latency_max) latency_max = latency;
      if (entry.timed) begin
        timed_samples++;
        if (latency > timed_latency_max) timed_latency_max = latency;
        if (latency > latency_limit) begin
          error($sformatf("cycle %0d: queue %0d cell %0d took %0d cycles from lane %0d to its bank write, limit %0d",
                          write.cycle, state.queue, index, latency, entry.lane, latency_limit));
        end
      end
    endfunction

    // Count cells of the current epoch still to be written
    function int unwritten_count();
      prune_unwritten();
      return unwritten.size();
    endfunction

    function void prune_unwritten();
      while (unwritten.size() > 0 && states[unwritten[0].key].cells[unwritten[0].index].written) begin
        void'(unwritten.pop_front());
      end
    endfunction

    function void check_age(longint cycle, int limit);
      cell_t entry;
      prune_unwritten();
      if (unwritten.size() == 0 || age_reported) return;
      entry = states[unwritten[0].key].cells[unwritten[0].index];
      if (cycle - entry.arrival > limit) begin
        error($sformatf("cycle %0d: queue %0d cell %0d from lane %0d (arrival %0d) not written after %0d cycles",
                        cycle, states[unwritten[0].key].queue, unwritten[0].index, entry.lane, entry.arrival, limit));
        age_reported = 1;
      end
    endfunction

    function void check_unresolved(longint cycle, int limit);
      if (unresolved.size() > 0 && cycle - unresolved[0].cycle > limit) begin
        write_t write = unresolved[0];
        error($sformatf("cycle %0d: bank %0d address %04h written in cycle %0d, but no link record names block %04h",
                        cycle, write.bank, write.address, write.cycle, {write.address, write.bank[3:2]}));
        void'(unresolved.pop_front());
      end
    endfunction

    // Compare the end state of the current epoch
    function void final_check();
      int missing = 0;
      foreach (states[key]) begin
        queue_state state = states[key];
        if (state.epoch == epoch) begin
          int needed = (state.cells.size() + 3) / 4;
          if (state.blocks.size() != needed) begin
            error($sformatf("queue %0d holds %0d cells in %0d blocks, but %0d link records were seen",
                            state.queue, state.cells.size(), needed, state.blocks.size()));
          end
          foreach (state.cells[k]) begin
            if (!state.cells[k].written) begin
              if (missing < 8) begin
                error($sformatf("queue %0d cell %0d from lane %0d (arrival %0d, desc %016h) never written",
                                state.queue, k, state.cells[k].lane, state.cells[k].arrival, state.cells[k].desc));
              end
              missing++;
            end
          end
        end
      end
      if (missing > 0) error($sformatf("%0d accepted cells never written", missing));
      foreach (unresolved[w]) begin
        error($sformatf("bank %0d address %04h written in cycle %0d, but no link record names block %04h",
                        unresolved[w].bank, unresolved[w].address, unresolved[w].cycle,
                        {unresolved[w].address, unresolved[w].bank[3:2]}));
      end
    endfunction

  endclass

endpackage
