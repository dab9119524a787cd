// Bank router
module cw_bank_router #(
  parameter int BANK_QUEUE_DEPTH = 2
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [7:0]    cell_valid,
  input  logic [127:0]  cell_block,
  input  logic [15:0]   cell_slot,
  input  logic [7:0]    payload_sop,
  input  logic [7:0]    payload_eop,
  input  logic [511:0]  payload_desc,
  output logic [7:0]    credit_return,
  output logic [15:0]   bw_valid,
  output logic [223:0]  bw_addr,
  output logic [15:0]   bw_sop,
  output logic [15:0]   bw_eop,
  output logic [1023:0] bw_desc
);

  logic [15:0]  lane_request [8];
  logic [639:0] lane_entry;
  logic [7:0]   bank_request [16];
  logic [7:0]   bank_grant [16];
  logic [7:0]   pop;

  // Queue each lane's cells, with bank {block[1:0], slot} and address block[15:2]
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    cw_lane_fifo u_fifo (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .push          (cell_valid[lane]),
      .push_bank     ({cell_block[lane*16 +: 2], cell_slot[lane*2 +: 2]}),
      .push_entry    ({cell_block[lane*16+2 +: 14], payload_sop[lane], payload_eop[lane], payload_desc[lane*64 +: 64]}),
      .pop           (pop[lane]),
      .head_request  (lane_request[lane]),
      .head_entry    (lane_entry[lane*80 +: 80]),
      .credit_return (credit_return[lane])
    );
  end

  // Cross the lane heads over to the banks
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 8; lane++) begin
        bank_request[bank][lane] = lane_request[lane][bank];
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      pop[lane] = 1'b0;
      for (int bank = 0; bank < 16; bank++) begin
        pop[lane] = pop[lane] || bank_grant[bank][lane];
      end
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    cw_bank_queue #(.DEPTH(BANK_QUEUE_DEPTH)) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .request    (bank_request[bank]),
      .lane_entry (lane_entry),
      .grant      (bank_grant[bank]),
      .bw_valid   (bw_valid[bank]),
      .bw_addr    (bw_addr[bank*14 +: 14]),
      .bw_sop     (bw_sop[bank]),
      .bw_eop     (bw_eop[bank]),
      .bw_desc    (bw_desc[bank*64 +: 64])
    );
  end

endmodule
