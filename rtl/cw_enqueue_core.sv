// Enqueue core
module cw_enqueue_core #(
  parameter int CORE_LATENCY    = 4,
  parameter int LANE_FIFO_DEPTH = 6,
  parameter int PAIR_WIDTH      = 8
) (
  input  logic                  clk_core,
  input  logic                  core_rst,
  input  logic                  scan_en,

  input  logic [7:0]            head_valid,
  input  logic [63:0]           head_queue,
  input  logic [7:0]            head_blocked,
  output logic [7:0]            head_take,
  output logic                  core_ready,

  output logic [7:0]            cell_valid,
  output logic [127:0]          cell_block,
  output logic [15:0]           cell_slot,
  input  logic [7:0]            credit_return,

  input  logic [PAIR_WIDTH-1:0] pf_pairs,
  output logic                  pf_read,
  input  logic [127:0]          pf_data,
  input  logic                  pf_data_valid,
  output logic [5:0]            window_level,

  output logic [7:0]            lw_valid,
  output logic [63:0]           lw_queue,
  output logic [127:0]          lw_prev,
  output logic [127:0]          lw_next,
  output logic [127:0]          lw_head,
  output logic [87:0]           lw_count
);

  // Keep CORE_LATENCY at its default, which the top reads for the payload pipe. The pipeline is GM,
  // RD, TS and AL with registered cell outputs, so a cell issued in cycle t is valid in cycle t + 4.

  // Connect issue to tail state
  logic [7:0]           rd_valid;
  logic [7:0][7:0]      rd_queue;
  logic [7:0][2:0]      rd_rank;
  logic [7:0][3:0]      rd_size;
  logic [7:0]           rd_leader;
  logic [7:0][2:0]      rd_leader_lane;
  logic [7:0]           rd_last;
  logic [7:0]           rd_pipe;
  logic [7:0][7:0]      rd_previous;
  logic [7:0][2:0]      rd_entry;
  logic [7:0]           read_enable;
  logic [7:0][4:0]      read_address;
  logic [7:0]           rd_slot_read;

  // Connect the write-back entries
  logic [7:0][5:0]      entry_live;
  logic [7:0][5:0][4:0] entry_address;
  logic [7:0][5:0]      entry_stop;
  logic [7:0][5:0]      entry_headed;
  logic [7:0]           entry_wait;
  logic [7:0][2:0]      alloc_entry;

  // Connect tail state to allocator
  logic [7:0]           ts_valid;
  logic [7:0][7:0]      ts_queue;
  logic [7:0][1:0]      ts_slot;
  logic [7:0][1:0]      ts_step;
  logic [7:0][3:0]      ts_prefix;
  logic [7:0][2:0]      ts_leader_lane;
  logic [7:0]           ts_last;
  logic [7:0]           ts_record;
  logic [7:0]           ts_open;
  logic [7:0][1:0]      ts_fill;
  logic [7:0][10:0]     ts_count;
  logic [7:0][15:0]     ts_tail;
  logic [7:0][15:0]     ts_head;
  logic [7:0]           ts_pipe;
  logic [7:0][7:0]      ts_previous;
  logic [7:0][2:0]      ts_entry;
  logic [3:0]           ts_blocks;

  // Connect allocator to tail state and window
  logic [7:0]           final_write;
  logic [7:0][2:0]      final_bank;
  logic [7:0][2:0]      final_entry;
  logic [7:0][45:0]     final_state;
  logic [3:0]           block_consume;
  logic [3:0]           block_reserve;
  logic [6:0]           block_room;
  logic [7:0][15:0]     window_front;

  cw_issue #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_issue (
    .clk            (clk_core),
    .rst            (core_rst),
    .core_ready     (core_ready),
    .head_valid     (head_valid),
    .head_queue     (head_queue),
    .head_blocked   (head_blocked),
    .head_take      (head_take),
    .credit_return  (credit_return),
    .entry_live     (entry_live),
    .entry_address  (entry_address),
    .entry_stop     (entry_stop),
    .entry_headed   (entry_headed),
    .entry_wait     (entry_wait),
    .block_room     (block_room),
    .block_reserve  (block_reserve),
    .rd_valid       (rd_valid),
    .rd_queue       (rd_queue),
    .rd_rank        (rd_rank),
    .rd_size        (rd_size),
    .rd_leader      (rd_leader),
    .rd_leader_lane (rd_leader_lane),
    .rd_last        (rd_last),
    .rd_pipe        (rd_pipe),
    .rd_previous    (rd_previous),
    .rd_entry       (rd_entry),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .alloc_entry    (alloc_entry),
    .rd_slot_read   (rd_slot_read)
  );

  cw_tail_state u_tail_state (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .rd_valid       (rd_valid),
    .rd_queue       (rd_queue),
    .rd_rank        (rd_rank),
    .rd_size        (rd_size),
    .rd_leader      (rd_leader),
    .rd_leader_lane (rd_leader_lane),
    .rd_last        (rd_last),
    .rd_pipe        (rd_pipe),
    .rd_previous    (rd_previous),
    .rd_entry       (rd_entry),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .alloc_entry    (alloc_entry),
    .rd_slot_read   (rd_slot_read),
    .entry_live     (entry_live),
    .entry_address  (entry_address),
    .entry_stop     (entry_stop),
    .entry_headed   (entry_headed),
    .entry_wait     (entry_wait),
    .final_write    (final_write),
    .final_bank     (final_bank),
    .final_entry    (final_entry),
    .final_state    (final_state),
    .ts_valid       (ts_valid),
    .ts_queue       (ts_queue),
    .ts_slot        (ts_slot),
    .ts_step        (ts_step),
    .ts_prefix      (ts_prefix),
    .ts_leader_lane (ts_leader_lane),
    .ts_last        (ts_last),
    .ts_record      (ts_record),
    .ts_open        (ts_open),
    .ts_fill        (ts_fill),
    .ts_count       (ts_count),
    .ts_tail        (ts_tail),
    .ts_head        (ts_head),
    .ts_pipe        (ts_pipe),
    .ts_previous    (ts_previous),
    .ts_entry       (ts_entry),
    .ts_blocks      (ts_blocks)
  );

  cw_allocator u_allocator (
    .clk            (clk_core),
    .rst            (core_rst),
    .ts_valid       (ts_valid),
    .ts_queue       (ts_queue),
    .ts_slot        (ts_slot),
    .ts_step        (ts_step),
    .ts_prefix      (ts_prefix),
    .ts_leader_lane (ts_leader_lane),
    .ts_last        (ts_last),
    .ts_record      (ts_record),
    .ts_open        (ts_open),
    .ts_fill        (ts_fill),
    .ts_count       (ts_count),
    .ts_tail        (ts_tail),
    .ts_head        (ts_head),
    .ts_pipe        (ts_pipe),
    .ts_previous    (ts_previous),
    .ts_entry       (ts_entry),
    .ts_blocks      (ts_blocks),
    .window_front   (window_front),
    .block_consume  (block_consume),
    .final_write    (final_write),
    .final_bank     (final_bank),
    .final_entry    (final_entry),
    .final_state    (final_state),
    .cell_valid     (cell_valid),
    .cell_block     (cell_block),
    .cell_slot      (cell_slot),
    .lw_valid       (lw_valid),
    .lw_queue       (lw_queue),
    .lw_prev        (lw_prev),
    .lw_next        (lw_next),
    .lw_head        (lw_head),
    .lw_count       (lw_count)
  );

  cw_pointer_window #(
    .PAIR_WIDTH (PAIR_WIDTH)
  ) u_pointer_window (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .pf_pairs       (pf_pairs),
    .pf_read        (pf_read),
    .pf_data        (pf_data),
    .pf_data_valid  (pf_data_valid),
    .block_consume  (block_consume),
    .block_reserve  (block_reserve),
    .block_room     (block_room),
    .window_front   (window_front),
    .window_level   (window_level)
  );

endmodule
