// Enqueue cell writer
module cell_writer #(
  parameter int BANK_QUEUE_DEPTH = 1
) (
  input  logic              clk_core,
  input  logic              clk_dq,
  input  logic              rst_core_n,
  input  logic              rst_dq_n,
  input  logic [7:0]        arr_valid,
  output logic [7:0]        arr_ready,
  input  logic [63:0]       arr_queue,
  input  logic [7:0]        arr_sop,
  input  logic [7:0]        arr_eop,
  input  logic [511:0]      arr_desc,
  output logic [15:0]       bw_valid,
  output logic [223:0]      bw_addr,
  output logic [15:0]       bw_sop,
  output logic [15:0]       bw_eop,
  output logic [1023:0]     bw_desc,
  output logic [7:0]        lw_valid,
  output logic [63:0]       lw_queue,
  output logic [127:0]      lw_prev,
  output logic [127:0]      lw_next,
  output logic [127:0]      lw_head,
  output logic [87:0]       lw_count,
  input  logic              fr_valid,
  output logic              fr_ready,
  input  logic [63:0]       fr_ptr,
  output logic              fr_request,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [15:0]       scan_in,
  output logic [15:0]       scan_out
);

  localparam int CORE_LATENCY = 4;

  logic         core_rst;
  logic         core_rst_next;
  logic         dq_rst_next;
  logic         dq_clear;
  logic         core_active_dq;
  logic         core_ready;
  logic [7:0]   config_valid;
  logic [63:0]  config_select;
  logic [87:0]  config_value;
  logic [7:0]   lookup_enable;
  logic [10:0]  low_mark;
  logic [10:0]  high_mark;
  logic [7:0]   head_valid;
  logic [63:0]  head_queue;
  logic [7:0]   head_blocked;
  logic [7:0]   head_take;
  logic [7:0]   head_sop;
  logic [7:0]   head_eop;
  logic [511:0] head_desc;
  logic [7:0]   payload_sop;
  logic [7:0]   payload_eop;
  logic [511:0] payload_desc;
  logic [7:0]   cell_valid;
  logic [127:0] cell_block;
  logic [15:0]  cell_slot;
  logic [7:0]   credit_return;
  logic [7:0]   pf_pairs;
  logic         pf_read;
  logic [127:0] pf_data;
  logic         pf_data_valid;
  logic [5:0]   window_level;

  // Tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

  cw_reset_control u_reset_control (
    .clk_core       (clk_core),
    .clk_dq         (clk_dq),
    .rst_core_n     (rst_core_n),
    .rst_dq_n       (rst_dq_n),
    .test_mode      (test_mode),
    .core_rst       (core_rst),
    .core_rst_next  (core_rst_next),
    .dq_rst_next    (dq_rst_next),
    .dq_clear       (dq_clear),
    .core_active_dq (core_active_dq)
  );

  cw_lane_intake u_lane_intake (
    .clk           (clk_core),
    .rst           (core_rst),
    .rst_next      (core_rst_next),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .arr_valid     (arr_valid),
    .arr_ready     (arr_ready),
    .arr_queue     (arr_queue),
    .arr_sop       (arr_sop),
    .arr_eop       (arr_eop),
    .arr_desc      (arr_desc),
    .config_valid  (config_valid),
    .config_select (config_select),
    .config_value  (config_value),
    .lookup_enable (lookup_enable),
    .head_valid    (head_valid),
    .head_queue    (head_queue),
    .head_blocked  (head_blocked),
    .head_take     (head_take),
    .head_sop      (head_sop),
    .head_eop      (head_eop),
    .head_desc     (head_desc)
  );

  cw_config u_config (
    .clk           (clk_core),
    .rst           (core_rst),
    .config_valid  (config_valid),
    .config_select (config_select),
    .config_value  (config_value),
    .lookup_queue  (arr_queue),
    .lookup_enable (lookup_enable),
    .low_mark      (low_mark),
    .high_mark     (high_mark)
  );

  cw_enqueue_core #(
    .CORE_LATENCY (CORE_LATENCY)
  ) u_enqueue_core (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_queue    (head_queue),
    .head_blocked  (head_blocked),
    .head_take     (head_take),
    .core_ready    (core_ready),
    .cell_valid    (cell_valid),
    .cell_block    (cell_block),
    .cell_slot     (cell_slot),
    .credit_return (credit_return),
    .pf_pairs      (pf_pairs),
    .pf_read       (pf_read),
    .pf_data       (pf_data),
    .pf_data_valid (pf_data_valid),
    .window_level  (window_level),
    .lw_valid      (lw_valid),
    .lw_queue      (lw_queue),
    .lw_prev       (lw_prev),
    .lw_next       (lw_next),
    .lw_head       (lw_head),
    .lw_count      (lw_count)
  );

  cw_payload_pipe #(
    .LATENCY (CORE_LATENCY)
  ) u_payload_pipe (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_take    (head_take),
    .head_sop     (head_sop),
    .head_eop     (head_eop),
    .head_desc    (head_desc),
    .payload_sop  (payload_sop),
    .payload_eop  (payload_eop),
    .payload_desc (payload_desc)
  );

  cw_prefetch_queue u_prefetch_queue (
    .clk_dq         (clk_dq),
    .dq_rst_next    (dq_rst_next),
    .dq_clear       (dq_clear),
    .core_active_dq (core_active_dq),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_ptr         (fr_ptr),
    .fr_request     (fr_request),
    .low_mark       (low_mark),
    .high_mark      (high_mark),
    .window_level   (window_level),
    .pf_pairs       (pf_pairs),
    .pf_read        (pf_read),
    .pf_data        (pf_data),
    .pf_data_valid  (pf_data_valid)
  );

  cw_bank_router #(
    .BANK_QUEUE_DEPTH (BANK_QUEUE_DEPTH)
  ) u_bank_router (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .cell_valid    (cell_valid),
    .cell_block    (cell_block),
    .cell_slot     (cell_slot),
    .payload_sop   (payload_sop),
    .payload_eop   (payload_eop),
    .payload_desc  (payload_desc),
    .credit_return (credit_return),
    .bw_valid      (bw_valid),
    .bw_addr       (bw_addr),
    .bw_sop        (bw_sop),
    .bw_eop        (bw_eop),
    .bw_desc       (bw_desc)
  );

endmodule
