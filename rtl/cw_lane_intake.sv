// Arrival lanes with skid buffers and cell ages
module cw_lane_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [7:0]   arr_valid,
  output logic [7:0]   arr_ready,
  input  logic [63:0]  arr_queue,
  input  logic [7:0]   arr_sop,
  input  logic [7:0]   arr_eop,
  input  logic [511:0] arr_desc,
  output logic [7:0]   config_valid,
  output logic [63:0]  config_select,
  output logic [87:0]  config_value,
  input  logic [7:0]   lookup_enable,
  output logic [7:0]   head_valid,
  output logic [63:0]  head_queue,
  output logic [7:0]   head_blocked,
  input  logic [7:0]   head_take,
  output logic [7:0]   head_sop,
  output logic [7:0]   head_eop,
  output logic [511:0] head_desc
);

  localparam logic [7:0] CONFIG_TYPE = 8'hC5;

  logic [7:0]  arrive;
  logic [7:0]  is_config;
  logic [7:0]  occupy;
  logic [7:0]  take;
  logic [7:0]  discard;
  logic [7:0]  read_pointer;
  logic [7:0]  write_pointer;
  logic [7:0]  packet_open;
  logic [7:0]  packet_keep;
  logic [15:0] slot_write;
  logic [15:0] slot_valid;
  logic [15:0] slot_valid_next;
  logic [15:0] slot_drop;
  logic [15:0] slot_live;
  logic [15:0] slot_is_head;
  logic [15:0] slot_blocked;
  logic [15:0] slot_clk;
  logic [7:0]  slot_queue [16];
  logic [15:0] slot_sop;
  logic [15:0] slot_eop;
  logic [63:0] slot_desc [16];
  logic [15:0] waiting_match [8];
  logic [7:0]  arrival_match [8];
  logic [15:0] earlier [16];
  logic [15:0] same_cycle [16];

  // Classify each arriving cell. A cell with sop takes a slot before its queue enable is known.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      arrive[lane] = arr_valid[lane] && arr_ready[lane];
      is_config[lane] = arr_desc[lane*64+56 +: 8] == CONFIG_TYPE;
      occupy[lane] = arrive[lane] && !is_config[lane] && (arr_sop[lane] || (packet_open[lane] && packet_keep[lane]));
      take[lane] = head_take[lane] && head_valid[lane];
    end
  end

  // Pass configuration cells to the configuration registers
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      config_valid[lane] = arrive[lane] && is_config[lane];
      config_select[lane*8 +: 8] = arr_desc[lane*64+48 +: 8];
      config_value[lane*11 +: 11] = arr_desc[lane*64 +: 11];
    end
  end

  // Write every accepted cell into the free slot
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_write[slot] = arrive[slot/2] && (write_pointer[slot/2] == slot[0]);
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    cw_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_write[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    logic [7:0]  queue;
    logic        sop;
    logic        eop;
    logic [63:0] desc;
    logic        drop;

    // Keep the queue enable lookup off every path but this one, because it starts at a port
    always_ff @(posedge slot_clk[slot]) begin
      queue <= arr_queue[(slot/2)*8 +: 8];
      sop <= arr_sop[slot/2];
      eop <= arr_eop[slot/2];
      desc <= arr_desc[(slot/2)*64 +: 64];
      drop <= arr_sop[slot/2] && !lookup_enable[slot/2];
    end

    assign slot_drop[slot] = drop;
    assign slot_queue[slot] = queue;
    assign slot_sop[slot] = sop;
    assign slot_eop[slot] = eop;
    assign slot_desc[slot] = desc;
  end

  // Fill and drain the slots. The first cell of a dropped packet leaves from the head without issuing.
  always_comb begin
    slot_valid_next = slot_valid;
    for (int lane = 0; lane < 8; lane++) begin
      discard[lane] = slot_valid[lane*2 + int'(read_pointer[lane])] && slot_drop[lane*2 + int'(read_pointer[lane])];
      if (occupy[lane]) begin
        slot_valid_next[lane*2 + int'(write_pointer[lane])] = 1'b1;
      end
      if (take[lane] || discard[lane]) begin
        slot_valid_next[lane*2 + int'(read_pointer[lane])] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      read_pointer <= read_pointer ^ (take | discard);
      write_pointer <= write_pointer ^ occupy;
    end
  end

  // Track the open packet of each lane, whose queue enable is sampled at its start
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst) begin
        packet_open[lane] <= 1'b0;
        packet_keep[lane] <= 1'b0;
      end else if (arrive[lane] && !is_config[lane]) begin
        if (arr_sop[lane]) begin
          packet_open[lane] <= !arr_eop[lane];
          packet_keep[lane] <= lookup_enable[lane];
        end else if (arr_eop[lane]) begin
          packet_open[lane] <= 1'b0;
        end
      end
    end
  end

  // Accept a cell next cycle when at most one slot will be full
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      arr_ready[lane] <= !rst_next && core_ready && !(slot_valid_next[lane*2] && slot_valid_next[lane*2+1]);
    end
  end

  // Compare each arriving queue with the waiting cells and the arrivals of lower lanes
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int slot = 0; slot < 16; slot++) begin
        waiting_match[lane][slot] = slot_valid[slot] && (slot_queue[slot] == arr_queue[lane*8 +: 8]);
      end
      for (int source = 0; source < 8; source++) begin
        arrival_match[lane][source] = arr_queue[source*8 +: 8] == arr_queue[lane*8 +: 8];
      end
    end
  end

  // Keep, for every pair of slots in different lanes, whether the second holds an older cell of the same queue
  for (genvar slot = 0; slot < 16; slot++) begin : g_age
    for (genvar older = 0; older < 16; older++) begin : g_pair
      if ((older / 2) != (slot / 2)) begin : g_earlier
        always_ff @(posedge clk) begin
          if (slot_write[slot]) begin
            earlier[slot][older] <= waiting_match[slot/2][older];
          end else if (slot_write[older]) begin
            earlier[slot][older] <= 1'b0;
          end
        end
      end else begin : g_no_earlier
        assign earlier[slot][older] = 1'b0;
      end

      // Order the cells of one cycle by lane
      if ((older / 2) < (slot / 2)) begin : g_same_cycle
        always_ff @(posedge clk) begin
          if (slot_write[slot]) begin
            same_cycle[slot][older] <= slot_write[older] && arrival_match[slot/2][older/2];
          end else if (slot_write[older]) begin
            same_cycle[slot][older] <= 1'b0;
          end
        end
      end else begin : g_no_same_cycle
        assign same_cycle[slot][older] = 1'b0;
      end
    end
  end

  // Block a cell behind an older waiting cell of its queue, but let heads of one cycle issue together
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_is_head[slot] = read_pointer[slot/2] == slot[0];
    end
    slot_live = slot_valid & ~slot_drop;
    for (int slot = 0; slot < 16; slot++) begin
      slot_blocked[slot] = |(slot_live & (earlier[slot] | (same_cycle[slot] & ~slot_is_head)));
    end
  end

  // Present the head of each lane
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_valid[lane] = slot_live[lane*2 + int'(read_pointer[lane])];
      head_queue[lane*8 +: 8] = slot_queue[lane*2 + int'(read_pointer[lane])];
      head_blocked[lane] = slot_blocked[lane*2 + int'(read_pointer[lane])];
      head_sop[lane] = slot_sop[lane*2 + int'(read_pointer[lane])];
      head_eop[lane] = slot_eop[lane*2 + int'(read_pointer[lane])];
      head_desc[lane*64 +: 64] = slot_desc[lane*2 + int'(read_pointer[lane])];
    end
  end

endmodule
