// Reset control for both clock domains
module cw_reset_control (
  input  logic clk_core,
  input  logic clk_dq,
  input  logic rst_core_n,
  input  logic rst_dq_n,
  input  logic test_mode,
  output logic core_rst,
  output logic core_rst_next,
  output logic dq_rst_next,
  output logic dq_clear,
  output logic core_active_dq
);

  logic       rst_core_sync;
  logic       core_port_rst;
  logic       core_rst_seen_dq;
  logic       ack_core;
  logic [1:0] stretch_count;
  logic       rst_dq_sync;
  logic       dq_rst;
  logic       core_rst_dq;

  // Synchronize the core port reset
  cw_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (rst_core_sync)
  );

  // Register the port reset before it crosses
  always_ff @(posedge clk_core) begin
    core_port_rst <= rst_core_sync;
  end

  // Tell the refill domain about the core port reset
  cw_sync #(.WIDTH(1)) u_core_reset_to_dq (
    .clk      (clk_dq),
    .data_in  (core_port_rst),
    .data_out (core_rst_seen_dq)
  );

  // Return the acknowledge to the core
  cw_sync #(.WIDTH(1)) u_acknowledge_to_core (
    .clk      (clk_core),
    .data_in  (core_rst_seen_dq),
    .data_out (ack_core)
  );

  // Hold the core in reset until the refill domain has let go, then two more cycles
  always_ff @(posedge clk_core) begin
    if (rst_core_sync || ack_core) begin
      stretch_count <= 2'd2;
    end else if (stretch_count != 2'd0) begin
      stretch_count <= stretch_count - 2'd1;
    end
  end

  assign core_rst_next = rst_core_sync || ack_core || (stretch_count != 2'd0);

  // Register the core reset for its fanout
  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_next;
  end

  // Synchronize the refill port reset
  cw_reset_sync u_dq_reset_sync (
    .clk       (clk_dq),
    .reset_n   (rst_dq_n),
    .test_mode (test_mode),
    .reset     (rst_dq_sync)
  );

  // Delay the refill reset by one cycle, so that a ready register built from the early copy is low first
  assign dq_rst_next = rst_dq_sync;

  always_ff @(posedge clk_dq) begin
    dq_rst <= dq_rst_next;
  end

  // Clear the refill pointers only while both domains are in reset
  assign dq_clear = dq_rst && core_rst_seen_dq;

  // Tell the refill domain when the core runs
  cw_sync #(.WIDTH(1)) u_core_state_to_dq (
    .clk      (clk_dq),
    .data_in  (core_rst),
    .data_out (core_rst_dq)
  );

  assign core_active_dq = !core_rst_dq;

endmodule
