// Cell payload delay line
module cw_payload_pipe #(
  parameter int LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_take,
  input  logic [7:0]   head_sop,
  input  logic [7:0]   head_eop,
  input  logic [511:0] head_desc,
  output logic [7:0]   payload_sop,
  output logic [7:0]   payload_eop,
  output logic [511:0] payload_desc
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [65:0]        stage_data [LATENCY+1];
    logic [LATENCY-1:0] stage_load;
    logic               issued;

    // Capture the head whenever there is one, and mark it only when it issues, to keep head_take off the gate
    assign stage_data[0] = {head_sop[lane], head_eop[lane], head_desc[lane*64 +: 64]};
    assign stage_load[0] = head_valid[lane];
    assign issued = head_take[lane] && head_valid[lane];

    for (genvar index = 0; index < LATENCY; index++) begin : g_stage
      logic        stage_clk;
      logic [65:0] contents;

      cw_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage_load[index]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        contents <= stage_data[index];
      end

      assign stage_data[index+1] = contents;

      // Load the next stage only behind an issued payload
      if (index < LATENCY - 1) begin : g_mark
        logic marked;

        always_ff @(posedge clk) begin
          if (rst) begin
            marked <= 1'b0;
          end else begin
            marked <= (index == 0) ? issued : stage_load[index];
          end
        end

        assign stage_load[index+1] = marked;
      end
    end

    // Deliver the payload in the cycle of the cell's arrival at the router
    assign payload_sop[lane] = stage_data[LATENCY][65];
    assign payload_eop[lane] = stage_data[LATENCY][64];
    assign payload_desc[lane*64 +: 64] = stage_data[LATENCY][63:0];
  end

endmodule
