// Configuration registers
module cw_config (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   config_valid,
  input  logic [63:0]  config_select,
  input  logic [87:0]  config_value,
  input  logic [63:0]  lookup_queue,
  output logic [7:0]   lookup_enable,
  output logic [10:0]  low_mark,
  output logic [10:0]  high_mark
);

  localparam logic [7:0] SELECT_ENABLE = 8'h01;
  localparam logic [7:0] SELECT_LOW = 8'h02;
  localparam logic [7:0] SELECT_HIGH = 8'h03;

  logic [7:0]   enable_write;
  logic [7:0]   low_write;
  logic [7:0]   high_write;
  logic [7:0]   enable_superseded;
  logic [7:0]   pending_enable;
  logic [7:0]   pending_low;
  logic [7:0]   pending_high;
  logic [10:0]  pending_value [8];
  logic [255:0] queue_enable;
  logic [255:0] enable_hit;
  logic [255:0] enable_value;
  logic [10:0]  low_mark_next;
  logic [10:0]  high_mark_next;
  logic [7:0]   forward_hit;
  logic [7:0]   forward_value;

  // Decode the settings of this cycle's configuration cells
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      enable_write[lane] = config_valid[lane] && (config_select[lane*8 +: 8] == SELECT_ENABLE);
      low_write[lane] = config_valid[lane] && (config_select[lane*8 +: 8] == SELECT_LOW);
      high_write[lane] = config_valid[lane] && (config_select[lane*8 +: 8] == SELECT_HIGH);
    end
  end

  // Drop an enable setting that a higher lane overrides in the same cycle, so at most one held setting names a queue
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      enable_superseded[lane] = 1'b0;
      for (int higher = lane + 1; higher < 8; higher++) begin
        if (enable_write[higher] && (config_value[higher*11 +: 8] == config_value[lane*11 +: 8])) begin
          enable_superseded[lane] = 1'b1;
        end
      end
    end
  end

  // Hold the settings for one cycle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst) begin
        pending_enable[lane] <= 1'b0;
        pending_low[lane] <= 1'b0;
        pending_high[lane] <= 1'b0;
      end else begin
        pending_enable[lane] <= enable_write[lane] && !enable_superseded[lane];
        pending_low[lane] <= low_write[lane];
        pending_high[lane] <= high_write[lane];
      end
      pending_value[lane] <= config_value[lane*11 +: 11];
    end
  end

  // Apply the held enables, of which no two name the same queue
  always_comb begin
    enable_hit = '0;
    enable_value = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int queue = 0; queue < 256; queue++) begin
        if (pending_enable[lane] && (pending_value[lane][7:0] == 8'(queue))) begin
          enable_hit[queue] = 1'b1;
          enable_value[queue] = pending_value[lane][8];
        end
      end
    end
  end

  // Apply the held marks in lane order, so that a higher lane wins
  always_comb begin
    low_mark_next = low_mark;
    high_mark_next = high_mark;
    for (int lane = 0; lane < 8; lane++) begin
      if (pending_low[lane]) begin
        low_mark_next = pending_value[lane];
      end
      if (pending_high[lane]) begin
        high_mark_next = pending_value[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_enable <= '1;
      low_mark <= 11'd64;
      high_mark <= 11'd192;
    end else begin
      queue_enable <= (queue_enable & ~enable_hit) | (enable_value & enable_hit);
      low_mark <= low_mark_next;
      high_mark <= high_mark_next;
    end
  end

  // Look up each arriving queue, taking a setting still held from the last cycle first
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int source = 0; source < 8; source++) begin
        forward_hit[source] = pending_enable[source] && (pending_value[source][7:0] == lookup_queue[lane*8 +: 8]);
        forward_value[source] = pending_value[source][8];
      end
      if (forward_hit != 8'd0) begin
        lookup_enable[lane] = |(forward_hit & forward_value);
      end else begin
        lookup_enable[lane] = queue_enable[lookup_queue[lane*8 +: 8]];
      end
    end
  end

endmodule
