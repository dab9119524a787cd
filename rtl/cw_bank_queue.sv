// Bank write queue
module cw_bank_queue #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   request,
  input  logic [639:0] lane_entry,
  output logic [7:0]   grant,
  output logic         bw_valid,
  output logic [13:0]  bw_addr,
  output logic         bw_sop,
  output logic         bw_eop,
  output logic [63:0]  bw_desc
);

  localparam logic [7:0] LOWER [8] = '{8'h00, 8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F};

  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       free;
  logic [1:0]       read_index;
  logic [1:0]       write_index;
  logic [7:0]       priority_mask;
  logic [7:0]       priority_next;
  logic [7:0]       ahead [8];
  logic [4:0]       ahead_count [8];
  logic [4:0]       rank_is [8];
  logic [3:0]       free_is;
  logic [4:0]       request_count;
  logic [7:0]       refused_first;
  logic [2:0]       accepted;
  logic [1:0]       offset [DEPTH];
  logic [79:0]      entry_data [DEPTH];
  logic [79:0]      entry_next [DEPTH];
  logic [DEPTH-1:0] entry_load;
  logic [79:0]      output_next;
  logic             output_clk;

  // Merge two thermometer counts, in which bit k-1 means at least k ones, up to five
  function automatic logic [4:0] merge(input logic [4:0] first, input logic [4:0] second);
    logic [4:0] total;
    for (int k = 1; k <= 5; k++) begin
      total[k-1] = first[k-1] | second[k-1];
      for (int part = 1; part < k; part++) begin
        total[k-1] = total[k-1] | (first[part-1] & second[k-part-1]);
      end
    end
    return total;
  endfunction

  // Count ones in a balanced tree, to keep the round-robin ranks shallow
  function automatic logic [4:0] at_least(input logic [7:0] bits);
    logic [4:0] pair [4];
    logic [4:0] quad [2];
    for (int index = 0; index < 4; index++) begin
      pair[index] = merge({4'd0, bits[2*index]}, {4'd0, bits[2*index+1]});
    end
    for (int index = 0; index < 2; index++) begin
      quad[index] = merge(pair[2*index], pair[2*index+1]);
    end
    return merge(quad[0], quad[1]);
  endfunction

  function automatic logic [1:0] wrap(input logic [2:0] index);
    return (index >= 3'(DEPTH)) ? 2'(index - 3'(DEPTH)) : index[1:0];
  endfunction

  // Decode the room, held in a register
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      free_is[k-1] = (k <= DEPTH) && (free == 3'(k));
    end
  end

  // Rank each request in round-robin order, starting at the lowest lane set in priority_mask
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (priority_mask[lane]) begin
        ahead[lane] = priority_mask & LOWER[lane];
      end else begin
        ahead[lane] = priority_mask | LOWER[lane];
      end
      ahead_count[lane] = at_least(request & ahead[lane]);
      rank_is[lane][0] = !ahead_count[lane][0];
      for (int rank = 1; rank < 5; rank++) begin
        rank_is[lane][rank] = ahead_count[lane][rank-1] && !ahead_count[lane][rank];
      end
      grant[lane] = request[lane] && ((free_is & ahead_count[lane][3:0]) == 4'd0);
      refused_first[lane] = request[lane] && ((free_is & rank_is[lane][4:1]) != 4'd0);
    end
  end

  // Accept as many as there is room for
  assign request_count = at_least(request);

  always_comb begin
    accepted = '0;
    for (int k = 1; k <= DEPTH; k++) begin
      accepted = accepted + 3'(request_count[k-1] && (free >= 3'(k)));
    end
  end

  // Start next cycle at the first lane that was refused
  always_comb begin
    priority_next = priority_mask;
    if (refused_first != 8'd0) begin
      priority_next[0] = refused_first[0];
      for (int lane = 1; lane < 8; lane++) begin
        priority_next[lane] = priority_next[lane-1] || refused_first[lane];
      end
    end
  end

  // Steer the lane of each rank into its entry, and let the room enable only the entry clock
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      offset[index] = wrap(3'(index) + 3'(DEPTH) - 3'(write_index));
      entry_load[index] = request_count[{1'b0, offset[index]}] && (free > 3'(offset[index]));
      entry_next[index] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (request[lane] && rank_is[lane][{1'b0, offset[index]}]) begin
          entry_next[index] = entry_next[index] | lane_entry[lane*80 +: 80];
        end
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [79:0] contents;

    cw_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      contents <= entry_next[index];
    end

    assign entry_data[index] = contents;
  end

  // Move the pointers and keep the room for the next cycle, counting the entry that leaves
  assign count_next = count - 3'(count != 3'd0) + accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      free <= 3'(DEPTH);
      read_index <= '0;
      write_index <= '0;
      priority_mask <= '1;
    end else begin
      count <= count_next;
      free <= 3'(DEPTH) - count_next + 3'(count_next != 3'd0);
      read_index <= wrap(3'(read_index) + 3'(count != 3'd0));
      write_index <= wrap(3'(write_index) + accepted);
      priority_mask <= priority_next;
    end
  end

  // Write one entry a cycle to the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      bw_valid <= 1'b0;
    end else begin
      bw_valid <= count != 3'd0;
    end
  end

  always_comb begin
    output_next = entry_data[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (read_index == 2'(index)) begin
        output_next = entry_data[index];
      end
    end
  end

  cw_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (count != 3'd0),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {bw_addr, bw_sop, bw_eop, bw_desc} <= output_next;
  end

endmodule
