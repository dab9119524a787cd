// Block allocator and link records
module cw_allocator (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [7:0]           ts_valid,
  input  logic [7:0][7:0]      ts_queue,
  input  logic [7:0][1:0]      ts_slot,
  input  logic [7:0][1:0]      ts_step,
  input  logic [7:0][3:0]      ts_prefix,
  input  logic [7:0][2:0]      ts_leader_lane,
  input  logic [7:0]           ts_last,
  input  logic [7:0]           ts_record,
  input  logic [7:0]           ts_open,
  input  logic [7:0][1:0]      ts_fill,
  input  logic [7:0][10:0]     ts_count,
  input  logic [7:0][15:0]     ts_tail,
  input  logic [7:0][15:0]     ts_head,
  input  logic [7:0]           ts_pipe,
  input  logic [7:0][7:0]      ts_previous,
  input  logic [7:0][2:0]      ts_entry,
  input  logic [3:0]           ts_blocks,

  input  logic [7:0][15:0]     window_front,
  output logic [3:0]           block_consume,

  output logic [7:0]           final_write,
  output logic [7:0][2:0]      final_bank,
  output logic [7:0][2:0]      final_entry,
  output logic [7:0][45:0]     final_state,

  output logic [7:0]           cell_valid,
  output logic [7:0][15:0]     cell_block,
  output logic [7:0][1:0]      cell_slot,

  output logic [7:0]           lw_valid,
  output logic [7:0][7:0]      lw_queue,
  output logic [7:0][15:0]     lw_prev,
  output logic [7:0][15:0]     lw_next,
  output logic [7:0][15:0]     lw_head,
  output logic [7:0][10:0]     lw_count
);

  // Hold the AL inputs
  logic [7:0]       al_valid;
  logic [7:0][7:0]  al_queue;
  logic [7:0][1:0]  al_slot;
  logic [7:0][1:0]  al_step;
  logic [7:0][3:0]  al_prefix;
  logic [7:0][2:0]  al_leader_lane;
  logic [7:0]       al_last;
  logic [7:0]       al_record;
  logic [7:0]       al_open;
  logic [7:0][1:0]  al_fill;
  logic [7:0][10:0] al_count;
  logic [7:0][15:0] al_tail;
  logic [7:0][15:0] al_head;
  logic [7:0]       al_pipe;
  logic [7:0][7:0]  al_previous;
  logic [7:0][2:0]  al_entry;

  // Register the AL inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      al_valid <= '0;
      block_consume <= '0;
    end else begin
      al_valid <= ts_valid;
      block_consume <= ts_blocks;
    end
  end

  always_ff @(posedge clk) begin
    al_queue <= ts_queue;
    al_slot <= ts_slot;
    al_step <= ts_step;
    al_prefix <= ts_prefix;
    al_leader_lane <= ts_leader_lane;
    al_last <= ts_last;
    al_record <= ts_record;
    al_open <= ts_open;
    al_fill <= ts_fill;
    al_count <= ts_count;
    al_tail <= ts_tail;
    al_head <= ts_head;
    al_pipe <= ts_pipe;
    al_previous <= ts_previous;
    al_entry <= ts_entry;
  end

  // Take tail and head from the previous group's AL result when it left AL a cycle ago
  // The new tail of a queue is chosen only here, so a group that issued one cycle after the previous
  // group of its queue takes tail, head and previous tail from the registered result of that group's
  // last lane (cell_block and lw_head), never a copy from TS. This also covers the first cells of a new
  // queue on consecutive cycles, where the second group finds the queue's first block here.
  logic [7:0][15:0] old_tail;
  logic [7:0][15:0] old_head;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] bypass_tail;
      logic [15:0] bypass_head;
      bypass_tail = '0;
      bypass_head = '0;
      for (int other = 0; other < 8; other++) begin
        bypass_tail = bypass_tail | (al_previous[lane][other] ? cell_block[other] : 16'd0);
        bypass_head = bypass_head | (al_previous[lane][other] ? lw_head[other] : 16'd0);
      end
      old_tail[lane] = al_pipe[lane] ? bypass_tail : al_tail[lane];
      old_head[lane] = al_pipe[lane] ? bypass_head : al_head[lane];
    end
  end

  // Start each group's range of the window at the sum of new blocks of the groups before it
  logic [7:0][2:0] al_offset;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      al_offset[lane] = al_prefix[al_leader_lane[lane]][2:0];
    end
  end

  // Place each cell in the tail or in its group's range of the window
  logic [7:0][2:0]  own_index;
  logic [7:0][15:0] own_block;
  logic [7:0][15:0] first_block;
  logic [7:0][15:0] new_head;
  logic [7:0][15:0] link_prev;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      own_index[lane] = al_offset[lane] + 3'(al_step[lane]) - 3'd1;
      own_block[lane] = (al_step[lane] == 2'd0) ? old_tail[lane] : window_front[own_index[lane]];
      first_block[lane] = window_front[al_offset[lane]];
      new_head[lane] = al_open[lane] ? old_head[lane] : first_block[lane];
      link_prev[lane] = ((al_step[lane] == 2'd1) & al_open[lane]) ? old_tail[lane] : first_block[lane];
    end
  end

  // Hand the group's final state from its last lane to the write-back buffer
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      final_write[lane] = al_valid[lane] & al_last[lane];
      final_bank[lane] = al_queue[lane][2:0];
      final_entry[lane] = al_entry[lane];
      final_state[lane] = {own_block[lane], new_head[lane], al_fill[lane], al_count[lane], 1'b1};
    end
  end

  // Register results, cells and link records
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_valid <= '0;
      lw_valid <= '0;
    end else begin
      cell_valid <= al_valid;
      lw_valid <= al_valid & al_record;
    end
  end

  always_ff @(posedge clk) begin
    cell_block <= own_block;
    cell_slot <= al_slot;
    lw_queue <= al_queue;
    lw_prev <= link_prev;
    lw_next <= own_block;
    lw_head <= new_head;
    lw_count <= al_count;
  end

endmodule
