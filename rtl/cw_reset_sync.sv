// Reset synchronizer
module cw_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Pass the port reset as data, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
    second_stage <= first_stage;
  end

  // Give the scan tester the raw port
  assign reset = test_mode ? !reset_n : second_stage;

endmodule
