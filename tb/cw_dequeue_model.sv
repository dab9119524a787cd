// Dequeue-side model

package cw_dequeue_model_pkg;

  import cw_reference_model_pkg::*;

  typedef enum int {BLOCK_OUTSIDE, BLOCK_FREE, BLOCK_OFFERED, BLOCK_HELD, BLOCK_QUEUED} block_place_t;

  class dequeue_model;

    cell_writer_model reference;
    real rate;
    real credit;

    // Pool of blocks and the place of each
    int pool[$];
    int free_blocks[$];
    block_place_t place[POINTERS];
    int uses[POINTERS];
    int held;

    // Blocks named by link records and not yet freed, oldest first
    int chain[QUEUES][$];
    int read_slot[QUEUES];
    int read_index[QUEUES];
    int next_queue;

    // Written cells by cell address until they are read
    write_t buffer[int];

    // Statistics
    longint cells_read;
    longint blocks_freed;
    longint tails_kept;
    int fewest_free;

    string errors[$];

    function new(cell_writer_model model, int blocks, real cells_per_cycle);
      reference = model;
      rate = cells_per_cycle;
      credit = 0.0;
      held = 0;
      next_queue = 0;
      cells_read = 0;
      blocks_freed = 0;
      tails_kept = 0;
      for (int p = 0; p < POINTERS; p++) begin
        place[p] = BLOCK_OUTSIDE;
        uses[p] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        read_slot[q] = 0;
        read_index[q] = 0;
      end

      // Draw the pool, with both ends of the pointer range in it
      add_to_pool(0);
      add_to_pool(POINTERS - 1);
      while (pool.size() < blocks) add_to_pool($urandom_range(POINTERS - 1));
      free_blocks = pool;
      free_blocks.shuffle();
      fewest_free = free_blocks.size();
    endfunction

    function void add_to_pool(int block);
      if (place[block] != BLOCK_OUTSIDE) return;
      place[block] = BLOCK_FREE;
      pool.push_back(block);
    endfunction

    function void error(string message);
      errors.push_back({"dequeue side: ", message});
    endfunction

    function string place_name(int block);
      case (place[block])
        BLOCK_FREE: return "free";
        BLOCK_OFFERED: return "offered on fr_ptr";
        BLOCK_HELD: return "held by the writer";
        BLOCK_QUEUED: return "in a queue";
        default: return "outside the pool";
      endcase
    endfunction

    // Take four free blocks for a refill word, oldest freed first
    function bit offer(output logic [63:0] word);
      word = '0;
      if (free_blocks.size() < 4) return 0;
      for (int k = 0; k < 4; k++) begin
        int block = free_blocks.pop_front();
        place[block] = BLOCK_OFFERED;
        word[k*16 +: 16] = 16'(block);
      end
      if (free_blocks.size() < fewest_free) fewest_free = free_blocks.size();
      return 1;
    endfunction

    function void transferred(logic [63:0] word);
      for (int k = 0; k < 4; k++) begin
        int block = int'(word[k*16 +: 16]);
        if (place[block] != BLOCK_OFFERED) begin
          error($sformatf("word transferred with block %04h, which is %s", block, place_name(block)));
        end else begin
          place[block] = BLOCK_HELD;
          held++;
        end
      end
    endfunction

    // Append the block that a link record names to its queue
    function void link(longint cycle, record_t record);
      int block = record.next;
      if (place[block] != BLOCK_HELD) begin
        error($sformatf("cycle %0d: link record of queue %0d names block %04h, which is %s",
                        cycle, record.queue, block, place_name(block)));
        return;
      end
      place[block] = BLOCK_QUEUED;
      held--;
      uses[block]++;
      chain[record.queue].push_back(block);
    endfunction

    // Keep a written cell until it is read, at its cell address {block, slot}, which is {bw_addr, bank}
    function void bank_write(write_t write);
      int address = int'({write.address, 4'(write.bank)});
      if (buffer.exists(address)) begin
        error($sformatf("cycle %0d: bank %0d address %04h written again before its cell was read",
                        write.cycle, write.bank, write.address));
      end
      buffer[address] = write;
    endfunction

    function void free_front(int queue);
      int block = chain[queue].pop_front();
      read_slot[queue] = 0;
      place[block] = BLOCK_FREE;
      free_blocks.push_back(block);
      blocks_freed++;
    endfunction

    // Read the next cell of a queue if it has been written, and free every block left behind
    function bit read_one(int queue);
      int block;
      int address;
      write_t stored;
      cell_t expected;

      if (chain[queue].size() == 0) return 0;
      if (read_slot[queue] == 4) begin
        if (chain[queue].size() == 1) return 0;
        free_front(queue);
      end
      block = chain[queue][0];
      address = 4 * block + read_slot[queue];
      if (!buffer.exists(address)) return 0;
      stored = buffer[address];
      buffer.delete(address);

      if (!reference.cell_at(queue, read_index[queue], expected)) begin
        error($sformatf("queue %0d cell %0d read from block %04h slot %0d, but the queue holds only %0d cells",
                        queue, read_index[queue], block, read_slot[queue], reference.cell_count(queue)));
      end else if (expected.desc !== stored.desc || expected.sop != stored.sop || expected.eop != stored.eop) begin
        error($sformatf("queue %0d cell %0d read from block %04h slot %0d as desc %016h sop %0d eop %0d, expected desc %016h sop %0d eop %0d (lane %0d, arrival %0d)",
                        queue, read_index[queue], block, read_slot[queue], stored.desc, stored.sop, stored.eop,
                        expected.desc, expected.sop, expected.eop, expected.lane, expected.arrival));
      end
      read_index[queue]++;
      read_slot[queue]++;
      cells_read++;

      // Keep a read tail block until a link record names its successor
      if (read_slot[queue] == 4) begin
        if (chain[queue].size() > 1) free_front(queue);
        else tails_kept++;
      end
      return 1;
    endfunction

    // Read up to the set rate in one clk_dq cycle, one cell a queue in turn
    function void step();
      int budget;
      int idle = 0;
      credit += rate;
      budget = int'($floor(credit));
      while (budget > 0 && idle < QUEUES) begin
        if (read_one(next_queue)) begin
          budget--;
          credit -= 1.0;
          idle = 0;
        end else begin
          idle++;
        end
        next_queue = (next_queue + 1) % QUEUES;
      end

      // Reads that found no cell are not saved up
      if (budget > 0) credit -= real'(budget);
    endfunction

    // Free every block after a core reset, except those of a word still offered
    function void core_reset(bit pending, logic [63:0] word);
      free_blocks.delete();
      foreach (pool[i]) place[pool[i]] = BLOCK_FREE;
      if (pending) begin
        for (int k = 0; k < 4; k++) place[word[k*16 +: 16]] = BLOCK_OFFERED;
      end
      foreach (pool[i]) begin
        if (place[pool[i]] == BLOCK_FREE) free_blocks.push_back(pool[i]);
      end
      free_blocks.shuffle();
      held = 0;
      for (int q = 0; q < QUEUES; q++) begin
        chain[q].delete();
        read_slot[q] = 0;
        read_index[q] = 0;
      end
      buffer.delete();
      credit = 0.0;
    endfunction

    function longint unread();
      longint total = 0;
      for (int q = 0; q < QUEUES; q++) total += reference.cell_count(q) - read_index[q];
      return total;
    endfunction

    // Check that every cell was read, that only tail blocks stay, and that the writer holds what it was given
    function void final_check(bit level_known, longint level);
      for (int q = 0; q < QUEUES; q++) begin
        int count = reference.cell_count(q);
        if (read_index[q] != count) begin
          error($sformatf("queue %0d: %0d of its %0d cells read", q, read_index[q], count));
        end else if (count > 0 && chain[q].size() != 1) begin
          error($sformatf("queue %0d keeps %0d blocks after every cell was read, expected its tail block alone",
                          q, chain[q].size()));
        end
      end
      if (buffer.size() > 0) error($sformatf("%0d written cells never read", buffer.size()));
      if (level_known && longint'(held) != level) begin
        error($sformatf("%0d blocks held by the writer, but the reference model counts %0d", held, level));
      end
    endfunction

    function void report();
      int least = -1;
      int most = 0;
      longint total = 0;
      foreach (pool[i]) begin
        int count = uses[pool[i]];
        if (least < 0 || count < least) least = count;
        if (count > most) most = count;
        total += count;
      end
      $display("recycle: %0d cells read, %0d blocks freed from a pool of %0d, %0d read tail blocks kept until a link record named their successor",
               cells_read, blocks_freed, pool.size(), tails_kept);
      $display("recycle: every block of the pool taken by a queue %0d to %0d times, %.1f on average; at least %0d blocks free",
               least, most, real'(total) / real'(pool.size()), fewest_free);
      $display("FIGURE block_uses_min %0d", least);
    endfunction

  endclass

endpackage
