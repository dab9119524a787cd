// Router lane FIFO
module cw_lane_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [3:0]  push_bank,
  input  logic [79:0] push_entry,
  input  logic        pop,
  output logic [15:0] head_request,
  output logic [79:0] head_entry,
  output logic        credit_return
);

  localparam int DEPTH = 6;

  logic [2:0]  read_index;
  logic [2:0]  read_index_next;
  logic [2:0]  write_index;
  logic [2:0]  count;
  logic [3:0]  storage_bank [DEPTH];
  logic [79:0] storage_entry [DEPTH];
  logic [3:0]  second_bank;
  logic [15:0] push_request;
  logic [15:0] request_popped;
  logic [15:0] request_kept;

  function automatic logic [2:0] advance(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // Write each pushed cell into the next entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  bank;
    logic [79:0] contents;

    cw_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_index == index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank <= push_bank;
      contents <= push_entry;
    end

    assign storage_bank[index] = bank;
    assign storage_entry[index] = contents;
  end

  // Read the head and the entry behind it
  assign read_index_next = advance(read_index);

  always_comb begin
    head_entry = storage_entry[0];
    second_bank = storage_bank[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index == 3'(index)) begin
        head_entry = storage_entry[index];
      end
      if (read_index_next == 3'(index)) begin
        second_bank = storage_bank[index];
      end
    end
  end

  // Prepare the bank request for both outcomes, and choose by pop last, because pop comes late
  assign push_request = push ? (16'd1 << push_bank) : 16'd0;
  assign request_popped = (count >= 3'd2) ? (16'd1 << second_bank) : push_request;
  assign request_kept = (count != 3'd0) ? head_request : push_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      head_request <= '0;
    end else begin
      if (push) begin
        write_index <= advance(write_index);
      end
      if (pop) begin
        read_index <= read_index_next;
        count <= count - 3'd1 + 3'(push);
        head_request <= request_popped;
      end else begin
        count <= count + 3'(push);
        head_request <= request_kept;
      end
    end
  end

  // Return a credit for each cell that leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
