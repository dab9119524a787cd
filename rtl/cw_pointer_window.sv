// Free block pointer window
module cw_pointer_window #(
  parameter int PAIR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic [PAIR_WIDTH-1:0] pf_pairs,
  output logic                  pf_read,
  input  logic [7:0][15:0]      pf_data,
  input  logic                  pf_data_valid,

  input  logic [3:0]            block_consume,
  input  logic [3:0]            block_reserve,
  output logic [6:0]            block_room,
  output logic [7:0][15:0]      window_front,
  output logic [5:0]            window_level
);

  // Hold the window
  logic [6:0][7:0][15:0] row;
  logic [5:0]            read_position;
  logic [2:0]            write_row;
  logic [5:0]            level;
  logic                  active;
  logic                  read_late;
  logic                  read_later;
  logic [3:0]            reserve_ts;

  // Count reads whose pointers have not arrived
  logic [1:0] in_flight;

  assign in_flight = 2'(read_late) + 2'(read_later);

  // Read a pair while the queue has one and the window has room for it
  // Reads of the last two cycles are subtracted from pf_pairs, as the interface asks. Where the queue
  // counts a read out of pf_pairs sooner, this only delays the last reads of a nearly empty queue.
  logic [PAIR_WIDTH:0] pairs_left;
  logic [6:0]          promised;

  always_comb begin
    pairs_left = {1'b0, pf_pairs} - (PAIR_WIDTH + 1)'(in_flight);
    promised = {1'b0, level} + {2'b00, in_flight, 3'b000};
    pf_read = active & ~pairs_left[PAIR_WIDTH] & (pairs_left != '0) & (promised <= 7'd48);
  end

  assign window_level = promised[5:0];

  // Write arriving pairs a row at a time
  logic [6:0] row_enable;
  logic [6:0] row_clock;

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      row_enable[index] = pf_data_valid & active & (write_row == 3'(index));
    end
  end

  for (genvar index = 0; index < 7; index++) begin : g_row
    cw_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (row_clock[index])
    );

    logic [7:0][15:0] row_data;

    always_ff @(posedge row_clock[index]) begin
      row_data <= pf_data;
    end

    assign row[index] = row_data;
  end

  // Advance the read position past the blocks that AL takes
  logic [6:0] position_sum;
  logic [5:0] read_position_next;
  logic [5:0] level_next;

  always_comb begin
    position_sum = {1'b0, read_position} + {3'b000, block_consume};
    read_position_next = (position_sum >= 7'd56) ? 6'(position_sum - 7'd56) : position_sum[5:0];
    level_next = level - {2'b00, block_consume} + ((pf_data_valid & active) ? 6'd8 : 6'd0);
  end

  // Rotate the two rows at the next read position into the front register
  // The front is formed a cycle ahead from the rows as they will be, so a pair arriving now can be
  // taken by AL in the next cycle.
  logic [2:0]        front_row;
  logic [2:0]        next_row;
  logic [2:0]        offset;
  logic              arriving;
  logic [15:0][15:0] pair;

  always_comb begin
    front_row = read_position_next[5:3];
    offset = read_position_next[2:0];
    next_row = (front_row == 3'd6) ? 3'd0 : front_row + 3'd1;
    arriving = pf_data_valid & active;
    pair[7:0] = (arriving & (write_row == front_row)) ? pf_data : row[front_row];
    pair[15:8] = (arriving & (write_row == next_row)) ? pf_data : row[next_row];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      window_front[index] <= pair[4'(offset) + 4'(index)];
    end
  end

  // Keep room for eight blocks beyond the worst case of RD, TS and AL
  logic [6:0] room_next;

  assign room_next = {1'b0, level_next} - {3'b000, reserve_ts} - {3'b000, block_reserve} - 7'd8;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_position <= '0;
      write_row <= '0;
      level <= '0;
      active <= 1'b0;
      read_late <= 1'b0;
      read_later <= 1'b0;
      reserve_ts <= '0;
      block_room <= 7'h78;
    end else begin
      read_position <= read_position_next;
      write_row <= (pf_data_valid & active) ? ((write_row == 3'd6) ? 3'd0 : write_row + 3'd1) : write_row;
      level <= level_next;
      active <= 1'b1;
      read_late <= pf_read;
      read_later <= read_late;
      reserve_ts <= block_reserve;
      block_room <= room_next;
    end
  end

endmodule
