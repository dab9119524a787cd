// Group matching and issue
module cw_issue #(
  parameter int LANE_FIFO_DEPTH = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_ready,

  input  logic [7:0]           head_valid,
  input  logic [7:0][7:0]      head_queue,
  input  logic [7:0]           head_blocked,
  output logic [7:0]           head_take,

  input  logic [7:0]           credit_return,

  input  logic [7:0][5:0]      entry_live,
  input  logic [7:0][5:0][4:0] entry_address,
  input  logic [7:0][5:0]      entry_stop,
  output logic [7:0][5:0]      entry_headed,
  output logic [7:0]           entry_wait,

  input  logic [6:0]           block_room,
  output logic [3:0]           block_reserve,

  output logic [7:0]           rd_valid,
  output logic [7:0][7:0]      rd_queue,
  output logic [7:0][2:0]      rd_rank,
  output logic [7:0][3:0]      rd_size,
  output logic [7:0]           rd_leader,
  output logic [7:0][2:0]      rd_leader_lane,
  output logic [7:0]           rd_last,
  output logic [7:0]           rd_pipe,
  output logic [7:0][7:0]      rd_previous,
  output logic [7:0][2:0]      rd_entry,

  output logic [7:0]           read_enable,
  output logic [7:0][4:0]      read_address,
  output logic [7:0][2:0]      alloc_entry,
  output logic [7:0]           rd_slot_read
);

  // Split the heads
  logic [7:0]      eligible;
  logic [7:0][2:0] head_bank;
  logic [7:0][4:0] head_address;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      eligible[lane] = head_valid[lane] & ~head_blocked[lane] & core_ready;
      head_bank[lane] = head_queue[lane][2:0];
      head_address[lane] = head_queue[lane][7:3];
    end
  end

  // Compare the 28 pairs of queues
  logic [7:0][7:0] equal;

  always_comb begin
    equal = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = lane + 1; other < 8; other++) begin
        equal[lane][other] = head_queue[lane] == head_queue[other];
      end
    end
  end

  // Form groups of unblocked heads
  logic [7:0][7:0] same;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        if (other == lane) begin
          same[lane][other] = eligible[lane];
        end else if (other > lane) begin
          same[lane][other] = eligible[lane] & eligible[other] & equal[lane][other];
        end else begin
          same[lane][other] = eligible[lane] & eligible[other] & equal[other][lane];
        end
      end
    end
  end

  // Count the ones of eight bits as a tree
  function automatic logic [3:0] count_ones(logic [7:0] bits);
    logic [1:0] pair_01;
    logic [1:0] pair_23;
    logic [1:0] pair_45;
    logic [1:0] pair_67;
    pair_01 = {1'b0, bits[0]} + {1'b0, bits[1]};
    pair_23 = {1'b0, bits[2]} + {1'b0, bits[3]};
    pair_45 = {1'b0, bits[4]} + {1'b0, bits[5]};
    pair_67 = {1'b0, bits[6]} + {1'b0, bits[7]};
    return ({2'b00, pair_01} + {2'b00, pair_23}) + ({2'b00, pair_45} + {2'b00, pair_67});
  endfunction

  // Rank each cell over earlier lanes and size each group
  logic [7:0]      leader;
  logic [7:0]      last;
  logic [7:0][2:0] rank;
  logic [7:0][3:0] size;
  logic [7:0][2:0] leader_lane;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] earlier;
      earlier = same[lane] & ((8'd1 << lane) - 8'd1);
      leader[lane] = eligible[lane] & ~|earlier;
      last[lane] = eligible[lane];
      rank[lane] = 3'(count_ones(earlier));
      size[lane] = count_ones(same[lane]);
      leader_lane[lane] = 3'(lane);
      for (int other = lane + 1; other < 8; other++) begin
        last[lane] = last[lane] & ~same[lane][other];
      end
      for (int other = lane - 1; other >= 0; other--) begin
        if (same[lane][other]) begin
          leader_lane[lane] = 3'(other);
        end
      end
    end
  end

  // Count the allocation made by the group in RD, which reaches the entry registers at the end of RD
  // An entry freed by the bank write of this cycle is not live, so it is free and its queue misses.
  logic [7:0][5:0] entry_taken;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < 6; entry++) begin
        entry_taken[bank][entry] = entry_live[bank][entry] | (read_enable[bank] & (alloc_entry[bank] == 3'(entry)));
      end
    end
  end

  // Look up the write-back entry of each head
  logic [7:0][7:0][5:0] match;
  logic [7:0]           hit;
  logic [7:0]           stopped;
  logic [7:0][2:0]      hit_entry;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      hit[lane] = 1'b0;
      stopped[lane] = 1'b0;
      hit_entry[lane] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 6; entry++) begin
          match[lane][bank][entry] = entry_live[bank][entry] & (head_bank[lane] == 3'(bank)) & (head_address[lane] == entry_address[bank][entry]);
          hit[lane] = hit[lane] | match[lane][bank][entry];
          stopped[lane] = stopped[lane] | (match[lane][bank][entry] & entry_stop[bank][entry]);
          hit_entry[lane] = hit_entry[lane] | (match[lane][bank][entry] ? 3'(entry) : 3'd0);
        end
      end
    end
  end

  // Find a previous group of the same queue in RD, which holds the entry of the queue
  logic [7:0][7:0] previous;
  logic [7:0]      pipe;
  logic [7:0][2:0] pipe_entry;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      pipe_entry[lane] = '0;
      for (int other = 0; other < 8; other++) begin
        previous[lane][other] = rd_valid[other] & rd_last[other] & (rd_queue[other] == head_queue[lane]);
        pipe_entry[lane] = pipe_entry[lane] | (previous[lane][other] ? rd_entry[other] : 3'd0);
      end
      pipe[lane] = |previous[lane];
    end
  end

  // Check router credits of every lane in the group
  // A credit returned in this cycle is used at once, which keeps the round trip from issue through
  // cell_valid, the lane FIFO and the registered return at six cycles, the depth of the lane FIFO.
  logic [7:0][3:0] credit;
  logic [7:0]      credit_ok;
  logic [7:0]      group_credit;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      credit_ok[lane] = (credit[lane] != 4'd0) | credit_return[lane];
    end
    for (int lane = 0; lane < 8; lane++) begin
      group_credit[lane] = &(credit_ok | ~same[lane]);
    end
  end

  // Reserve the worst case of the groups in RD, two blocks for a group of five or more
  logic [7:0][1:0] weight;
  logic [7:0][1:0] rd_weight;

  always_comb begin
    logic [3:0][2:0] pair_sum;
    for (int lane = 0; lane < 8; lane++) begin
      weight[lane] = leader[lane] ? ((size[lane] > 4'd4) ? 2'd2 : 2'd1) : 2'd0;
    end
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] = (rd_valid[2 * pair] ? {1'b0, rd_weight[2 * pair]} : 3'd0)
                     + (rd_valid[2 * pair + 1] ? {1'b0, rd_weight[2 * pair + 1]} : 3'd0);
    end
    block_reserve = ({1'b0, pair_sum[0]} + {1'b0, pair_sum[1]}) + ({1'b0, pair_sum[2]} + {1'b0, pair_sum[3]});
  end

  // Check the pointer window
  logic window_ok;

  assign window_ok = ~block_room[6] & (block_room[5:0] >= {2'b00, block_reserve});

  // Find a free write-back entry per bank
  logic [7:0]      entry_free;
  logic [7:0][2:0] free_entry;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      entry_free[bank] = ~&entry_taken[bank];
      free_entry[bank] = '0;
      for (int entry = 5; entry >= 0; entry--) begin
        if (~entry_taken[bank][entry]) begin
          free_entry[bank] = 3'(entry);
        end
      end
    end
  end

  // Collect every condition except the bank slot
  // Every condition is the same for all lanes of a group.
  logic [7:0] ready;
  logic [7:0] request;
  logic [7:0] contender;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      ready[lane] = eligible[lane] & ~stopped[lane] & group_credit[lane] & window_ok;
      request[lane] = ready[lane] & ~pipe[lane] & (hit[lane] | entry_free[head_bank[lane]]);
      contender[lane] = eligible[lane] & group_credit[lane] & window_ok & ~pipe[lane];
    end
  end

  // Order the lanes by how long their heads have waited, oldest first
  // wait_older[lane][other] is set when both heads wait and the head of lane has waited longer. Heads
  // that start to wait in the same cycle are ordered by lane.
  logic [7:0]      held;
  logic [7:0][7:0] wait_older;
  logic [7:0][7:0] priority_over;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        if (other == lane) begin
          priority_over[lane][other] = 1'b0;
        end else if (held[lane] & held[other]) begin
          priority_over[lane][other] = wait_older[lane][other];
        end else if (held[lane] != held[other]) begin
          priority_over[lane][other] = held[lane];
        end else begin
          priority_over[lane][other] = lane < other;
        end
      end
    end
  end

  // Arbitrate one slot per bank between groups, the longest-waiting group first, then by leader lane
  // Each lane decides for its whole group from the leaders' wait order, known before the requests, so
  // all lanes of a group agree and no second pass over the group is needed. A rival group counts
  // without its entry lookup, to keep that lookup off the path. A stopped group or one that waits for
  // an entry can so keep its bank's slot idle until its entry is freed.
  logic [7:0][7:0] beaten_by;
  logic [7:0]      group_granted;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        beaten_by[lane][other] = leader[other] & ~same[lane][other] & (head_bank[lane] == head_bank[other])
                               & priority_over[other][leader_lane[lane]];
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      group_granted[lane] = request[lane] & ~|(contender & beaten_by[lane]);
    end
  end

  // Issue whole groups
  logic [7:0] issue;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      issue[lane] = ready[lane] & (pipe[lane] | group_granted[lane]);
    end
  end

  assign head_take = issue;

  // Allocate an entry and find waiting groups per bank
  logic [7:0]      alloc_valid;
  logic [7:0][4:0] alloc_address;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      alloc_valid[bank] = 1'b0;
      alloc_address[bank] = '0;
      entry_wait[bank] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        alloc_valid[bank] = alloc_valid[bank] | (group_granted[lane] & ~hit[lane] & (head_bank[lane] == 3'(bank)));
        alloc_address[bank] = alloc_address[bank] | ((group_granted[lane] & (head_bank[lane] == 3'(bank))) ? head_address[lane] : 5'd0);
        entry_wait[bank] = entry_wait[bank] | (eligible[lane] & ~hit[lane] & ~pipe[lane] & (head_bank[lane] == 3'(bank)));
      end
      entry_wait[bank] = entry_wait[bank] & ~entry_free[bank];
    end
  end

  // Mark entries whose queue has an unblocked head now
  // A stopped queue cannot issue, so its heads do not hold its entry back from write-back.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int entry = 0; entry < 6; entry++) begin
        entry_headed[bank][entry] = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          entry_headed[bank][entry] = entry_headed[bank][entry] | (eligible[lane] & match[lane][bank][entry]);
        end
        entry_headed[bank][entry] = entry_headed[bank][entry] & ~entry_stop[bank][entry];
      end
    end
  end

  // Pick the entry of each lane's group
  logic [7:0][2:0] group_entry;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (pipe[lane]) begin
        group_entry[lane] = pipe_entry[lane];
      end else if (hit[lane]) begin
        group_entry[lane] = hit_entry[lane];
      end else begin
        group_entry[lane] = free_entry[head_bank[lane]];
      end
    end
  end

  // Age the waiting heads
  logic [7:0]      held_next;
  logic [7:0][7:0] wait_older_next;

  always_comb begin
    held_next = eligible & ~issue;
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        if (held[lane] & held[other]) begin
          wait_older_next[lane][other] = wait_older[lane][other];
        end else if (held[lane] != held[other]) begin
          wait_older_next[lane][other] = held[lane];
        end else begin
          wait_older_next[lane][other] = lane < other;
        end
        wait_older_next[lane][other] = wait_older_next[lane][other] & held_next[lane] & held_next[other];
      end
    end
  end

  // Count router credits, with both sums and the reset formed ahead of the late issue decision
  logic [7:0][3:0] credit_kept;
  logic [7:0][3:0] credit_spent;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      credit_kept[lane] = rst ? 4'(LANE_FIFO_DEPTH) : credit[lane] + 4'(credit_return[lane]);
      credit_spent[lane] = rst ? 4'(LANE_FIFO_DEPTH) : credit[lane] + 4'(credit_return[lane]) - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      credit[lane] <= issue[lane] ? credit_spent[lane] : credit_kept[lane];
    end
  end

  // Register control of the issue decision
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      read_enable <= '0;
      held <= '0;
      wait_older <= '0;
    end else begin
      rd_valid <= issue;
      read_enable <= alloc_valid;
      held <= held_next;
      wait_older <= wait_older_next;
    end
  end

  // Register data of the issue decision
  always_ff @(posedge clk) begin
    rd_queue <= head_queue;
    rd_rank <= rank;
    rd_size <= size;
    rd_leader <= leader;
    rd_weight <= weight;
    rd_leader_lane <= leader_lane;
    rd_last <= last;
    rd_pipe <= pipe;
    rd_previous <= previous;
    rd_entry <= group_entry;
    read_address <= alloc_address;
    alloc_entry <= free_entry;
    rd_slot_read <= group_granted & hit;
  end

endmodule
