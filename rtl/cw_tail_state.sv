// Tail-state engine
module cw_tail_state (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 core_ready,

  input  logic [7:0]           rd_valid,
  input  logic [7:0][7:0]      rd_queue,
  input  logic [7:0][2:0]      rd_rank,
  input  logic [7:0][3:0]      rd_size,
  input  logic [7:0]           rd_leader,
  input  logic [7:0][2:0]      rd_leader_lane,
  input  logic [7:0]           rd_last,
  input  logic [7:0]           rd_pipe,
  input  logic [7:0][7:0]      rd_previous,
  input  logic [7:0][2:0]      rd_entry,
  input  logic [7:0]           read_enable,
  input  logic [7:0][4:0]      read_address,
  input  logic [7:0][2:0]      alloc_entry,
  input  logic [7:0]           rd_slot_read,

  output logic [7:0][5:0]      entry_live,
  output logic [7:0][5:0][4:0] entry_address,
  output logic [7:0][5:0]      entry_stop,
  input  logic [7:0][5:0]      entry_headed,
  input  logic [7:0]           entry_wait,

  input  logic [7:0]           final_write,
  input  logic [7:0][2:0]      final_bank,
  input  logic [7:0][2:0]      final_entry,
  input  logic [7:0][45:0]     final_state,

  output logic [7:0]           ts_valid,
  output logic [7:0][7:0]      ts_queue,
  output logic [7:0][1:0]      ts_slot,
  output logic [7:0][1:0]      ts_step,
  output logic [7:0][3:0]      ts_prefix,
  output logic [7:0][2:0]      ts_leader_lane,
  output logic [7:0]           ts_last,
  output logic [7:0]           ts_record,
  output logic [7:0]           ts_open,
  output logic [7:0][1:0]      ts_fill,
  output logic [7:0][10:0]     ts_count,
  output logic [7:0][15:0]     ts_tail,
  output logic [7:0][15:0]     ts_head,
  output logic [7:0]           ts_pipe,
  output logic [7:0][7:0]      ts_previous,
  output logic [7:0][2:0]      ts_entry,
  output logic [3:0]           ts_blocks
);

  // Hold the TS inputs
  logic [7:0][2:0]  ts_rank;
  logic [7:0][3:0]  ts_size;
  logic [7:0]       ts_leader;
  logic [7:0][1:0]  ts_forward_fill;
  logic [7:0][10:0] ts_forward_count;
  logic [7:0][3:0]  ts_forward_size;
  logic [7:0]       ts_slot_hit;
  logic [7:0][5:0]  ts_slot_select;

  // Hold the write-back entries, where entry_older[bank][entry][other] is set when other is older
  logic [7:0][5:0]       entry_valid;
  logic [7:0][5:0][45:0] entry_state;
  logic [7:0][5:0][5:0]  entry_older;
  logic [7:0][5:0]       entry_in_ts;
  logic [7:0][5:0]       entry_in_al;
  logic [7:0]            stop_active;
  logic [7:0][2:0]       stop_entry;

  // Instantiate the tail banks
  logic [7:0][45:0] read_data;
  logic [7:0]       write_enable;
  logic [7:0][4:0]  write_address;
  logic [7:0][45:0] write_data;
  logic [7:0][2:0]  write_entry;
  logic [7:0]       write_cancel;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    cw_tail_bank u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank])
    );
  end

  // Take each bank's slot from the macro or from a write-back entry
  // A read and a write of one address on the same edge return the old word. This never happens: an
  // entry is written at the edge that ends the cycle in which it is freed, and the earliest miss of its
  // queue issues in that cycle and reads at the next edge.
  logic [7:0][45:0] slot_state;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      slot_state[bank] = ts_slot_hit[bank] ? '0 : read_data[bank];
      for (int entry = 0; entry < 6; entry++) begin
        slot_state[bank] = slot_state[bank] | (ts_slot_select[bank][entry] ? entry_state[bank][entry] : 46'd0);
      end
    end
  end

  // Compute the new fill, count and open bit of each group
  logic [7:0][45:0] lane_state;
  logic [7:0][1:0]  fill_in;
  logic [7:0][10:0] count_in;
  logic [7:0]       open_in;
  logic [7:0][2:0]  base;
  logic [7:0][3:0]  position;
  logic [7:0][3:0]  end_position;
  logic [7:0][1:0]  new_blocks;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = slot_state[ts_queue[lane][2:0]];
      fill_in[lane] = ts_pipe[lane] ? ts_forward_fill[lane] : lane_state[lane][13:12];
      count_in[lane] = ts_pipe[lane] ? ts_forward_count[lane] + {7'd0, ts_forward_size[lane]} : lane_state[lane][11:1];
      open_in[lane] = ts_pipe[lane] | lane_state[lane][0];
      base[lane] = open_in[lane] ? {1'b0, fill_in[lane]} + 3'd1 : 3'd4;
      position[lane] = {1'b0, base[lane]} + {1'b0, ts_rank[lane]};
      end_position[lane] = open_in[lane] ? {2'b00, fill_in[lane]} + ts_size[lane] : ts_size[lane] + 4'd3;
      new_blocks[lane] = end_position[lane][3:2];
      ts_slot[lane] = position[lane][1:0];
      ts_step[lane] = position[lane][3:2];
      ts_record[lane] = (position[lane][1:0] == 2'd0) & (position[lane][3:2] != 2'd0);
      ts_open[lane] = open_in[lane];
      ts_fill[lane] = end_position[lane][1:0];
      ts_count[lane] = count_in[lane] + {7'd0, ts_size[lane]};
      ts_tail[lane] = lane_state[lane][45:30];
      ts_head[lane] = lane_state[lane][29:14];
    end
  end

  // Add the new blocks of the groups before each lane, and of all groups for the window, as a tree
  logic [7:0][1:0] contribution;

  always_comb begin
    logic [2:0] sum_01;
    logic [2:0] sum_23;
    logic [2:0] sum_45;
    logic [2:0] sum_67;
    logic [3:0] sum_0123;
    logic [3:0] sum_456;
    logic [3:0] sum_4567;
    for (int lane = 0; lane < 8; lane++) begin
      contribution[lane] = (ts_valid[lane] & ts_leader[lane]) ? new_blocks[lane] : 2'd0;
    end
    sum_01 = {1'b0, contribution[0]} + {1'b0, contribution[1]};
    sum_23 = {1'b0, contribution[2]} + {1'b0, contribution[3]};
    sum_45 = {1'b0, contribution[4]} + {1'b0, contribution[5]};
    sum_67 = {1'b0, contribution[6]} + {1'b0, contribution[7]};
    sum_0123 = {1'b0, sum_01} + {1'b0, sum_23};
    sum_456 = {1'b0, sum_45} + {2'b00, contribution[6]};
    sum_4567 = {1'b0, sum_45} + {1'b0, sum_67};
    ts_prefix[0] = 4'd0;
    ts_prefix[1] = {2'b00, contribution[0]};
    ts_prefix[2] = {1'b0, sum_01};
    ts_prefix[3] = {1'b0, sum_01} + {2'b00, contribution[2]};
    ts_prefix[4] = sum_0123;
    ts_prefix[5] = sum_0123 + {2'b00, contribution[4]};
    ts_prefix[6] = sum_0123 + {1'b0, sum_45};
    ts_prefix[7] = sum_0123 + sum_456;
    ts_blocks = sum_0123 + sum_4567;
  end

  // Forward the newest state into the TS input register
  // A group whose previous group of the queue issued one cycle ahead takes that group's new fill from
  // TS at the end of RD, which closes the tail-state loop in one cycle. The count goes over as the
  // previous group's count and size, added in the next cycle, to keep the adder out of the loop. A
  // previous group two or three cycles ahead has written the entry at the end of its AL, by the time
  // this group reads the entry through the bank slot in TS.
  logic [7:0][1:0]  forward_fill;
  logic [7:0][10:0] forward_count;
  logic [7:0][3:0]  forward_size;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      forward_fill[lane] = '0;
      forward_count[lane] = '0;
      forward_size[lane] = '0;
      for (int other = 0; other < 8; other++) begin
        forward_fill[lane] = forward_fill[lane] | (rd_previous[lane][other] ? ts_fill[other] : 2'd0);
        forward_count[lane] = forward_count[lane] | (rd_previous[lane][other] ? count_in[other] : 11'd0);
        forward_size[lane] = forward_size[lane] | (rd_previous[lane][other] ? ts_size[other] : 4'd0);
      end
    end
  end

  // Find the group that reads a write-back entry through each bank's slot
  logic [7:0]      slot_hit;
  logic [7:0][5:0] slot_select;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      slot_hit[bank] = 1'b0;
      slot_select[bank] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (rd_valid[lane] & rd_slot_read[lane] & (rd_queue[lane][2:0] == 3'(bank))) begin
          slot_hit[bank] = 1'b1;
          slot_select[bank] = slot_select[bank] | (6'd1 << rd_entry[lane]);
        end
      end
    end
  end

  // Register the TS inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ts_valid <= '0;
      ts_slot_hit <= '0;
    end else begin
      ts_valid <= rd_valid;
      ts_slot_hit <= slot_hit;
    end
  end

  always_ff @(posedge clk) begin
    ts_queue <= rd_queue;
    ts_rank <= rd_rank;
    ts_size <= rd_size;
    ts_leader <= rd_leader;
    ts_leader_lane <= rd_leader_lane;
    ts_last <= rd_last;
    ts_pipe <= rd_pipe;
    ts_previous <= rd_previous;
    ts_entry <= rd_entry;
    ts_forward_fill <= forward_fill;
    ts_forward_count <= forward_count;
    ts_forward_size <= forward_size;
    ts_slot_select <= slot_select;
  end

  // Track entries whose queue has a group in RD, TS or AL
  logic [7:0][5:0] entry_in_rd;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < 6; entry++) begin
        entry_in_rd[bank][entry] = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          entry_in_rd[bank][entry] = entry_in_rd[bank][entry] | (rd_valid[lane] & rd_last[lane] & (rd_queue[lane][2:0] == 3'(bank)) & (rd_entry[lane] == 3'(entry)));
        end
      end
    end
  end

  // Shift the marks along with the groups
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_in_ts <= '0;
      entry_in_al <= '0;
    end else begin
      entry_in_ts <= entry_in_rd;
      entry_in_al <= entry_in_ts;
    end
  end

  // Free the entry in the bank write registers at the edge that writes it
  // The entry stays when its queue may have a group in RD, TS or AL, and the write is then harmless.
  // A group in RD is covered by write_cancel, set when an unblocked head of the queue waited as the
  // entry was chosen, so the decision rests on registers only. A group of the queue that issues in the
  // cycle the entry is chosen is a hit and keeps the entry. One that issues in the cycle the entry is
  // written sees it as absent and misses, and its read at the next edge returns the written word.
  logic [7:0][5:0] freeing;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < 6; entry++) begin
        freeing[bank][entry] = write_enable[bank] & ~write_cancel[bank] & (write_entry[bank] == 3'(entry))
                             & ~entry_in_ts[bank][entry] & ~entry_in_al[bank][entry];
      end
    end
  end

  assign entry_live = entry_valid & ~freeing;

  // Choose the oldest entry whose queue has no group in RD, TS or AL for the next bank write
  logic [7:0][5:0] writable;
  logic [7:0][5:0] chosen;
  logic [7:0][5:0] oldest;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      writable[bank] = entry_live[bank] & ~entry_in_rd[bank] & ~entry_in_ts[bank] & ~entry_in_al[bank];
      for (int entry = 0; entry < 6; entry++) begin
        chosen[bank][entry] = writable[bank][entry] & ~|(writable[bank] & entry_older[bank][entry]);
        oldest[bank][entry] = entry_valid[bank][entry] & ~|(entry_valid[bank] & entry_older[bank][entry]);
      end
    end
  end

  // Drive the bank write registers, clearing every address after reset
  logic [4:0] clear_address;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= '0;
      clearing <= 1'b1;
      core_ready <= 1'b0;
      write_enable <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 5'd1;
      clearing <= clear_address != 5'd31;
      core_ready <= clear_address == 5'd31;
      write_enable <= '1;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        write_enable[bank] <= |chosen[bank];
      end
    end
  end

  // Load the next write, or the next address to clear
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (clearing) begin
        write_address[bank] <= clear_address;
        write_data[bank] <= '0;
        write_entry[bank] <= '0;
        write_cancel[bank] <= 1'b0;
      end else begin
        write_address[bank] <= '0;
        write_data[bank] <= '0;
        write_entry[bank] <= '0;
        write_cancel[bank] <= |(chosen[bank] & entry_headed[bank]);
        for (int entry = 0; entry < 6; entry++) begin
          if (chosen[bank][entry]) begin
            write_address[bank] <= entry_address[bank][entry];
            write_data[bank] <= entry_state[bank][entry];
            write_entry[bank] <= 3'(entry);
          end
        end
      end
    end
  end

  // Allocate, free and age entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_older <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 6; entry++) begin
          if (freeing[bank][entry]) begin
            entry_valid[bank][entry] <= 1'b0;
          end
          if (read_enable[bank] & (alloc_entry[bank] == 3'(entry))) begin
            entry_valid[bank][entry] <= 1'b1;
            entry_older[bank][entry] <= ~(6'd1 << entry);
          end
          for (int other = 0; other < 6; other++) begin
            if (read_enable[bank] & (alloc_entry[bank] == 3'(other)) & (other != entry)) begin
              entry_older[bank][entry][other] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Take the queue of an allocation at the end of RD, from the bank read registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (read_enable[bank]) begin
        entry_address[bank][alloc_entry[bank]] <= read_address[bank];
      end
    end
  end

  // Stop the queue of the oldest entry while a new group waits for an entry
  // The stop ends the cycle after its entry is freed, and a stop left on a free entry matches no head.
  logic [7:0] wait_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_seen <= '0;
    end else begin
      wait_seen <= entry_wait;
    end
  end

  // Stop the oldest entry's queue of a full bank, until that entry is freed
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_active <= '0;
      stop_entry <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (stop_active[bank]) begin
          stop_active[bank] <= entry_valid[bank][stop_entry[bank]];
        end else if (wait_seen[bank] & (&entry_valid[bank])) begin
          stop_active[bank] <= 1'b1;
          for (int entry = 0; entry < 6; entry++) begin
            if (oldest[bank][entry]) begin
              stop_entry[bank] <= 3'(entry);
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < 6; entry++) begin
        entry_stop[bank][entry] = stop_active[bank] & (stop_entry[bank] == 3'(entry));
      end
    end
  end

  // Write the final state of each group from AL into its entry
  logic [7:0][5:0]       entry_write;
  logic [7:0][5:0][45:0] entry_state_next;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < 6; entry++) begin
        entry_write[bank][entry] = 1'b0;
        entry_state_next[bank][entry] = '0;
        for (int lane = 0; lane < 8; lane++) begin
          if (final_write[lane] & (final_bank[lane] == 3'(bank)) & (final_entry[lane] == 3'(entry))) begin
            entry_write[bank][entry] = 1'b1;
            entry_state_next[bank][entry] = entry_state_next[bank][entry] | final_state[lane];
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_entry_bank
    for (genvar entry = 0; entry < 6; entry++) begin : g_entry
      logic        entry_clock;
      logic [45:0] state;

      cw_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[bank][entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        state <= entry_state_next[bank][entry];
      end

      assign entry_state[bank][entry] = state;
    end
  end

endmodule
