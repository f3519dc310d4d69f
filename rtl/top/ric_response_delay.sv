// Delay line that returns each packet's response in step with the partitions' outputs
module ric_response_delay #(
  parameter int STAGES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic packet_valid,
  input  logic [46:0] response,
  output logic out_valid,
  output logic [47:0] out_data
);

  // Bit 0 of a response is the cfg flag, which the valid stands for
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] load;

  assign load = {valid[STAGES-2:0], packet_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= load;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic stage_clk;
    logic [46:0] data;

    ric_clock_gate u_gate (
      .clk(clk),
      .enable(load[s]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    if (s == 0) begin : g_head
      always_ff @(posedge stage_clk)
        data <= response;
    end else begin : g_body
      always_ff @(posedge stage_clk)
        data <= g_stage[s-1].data;
    end
  end

  // Zero while idle, so the output merge is a plain OR
  assign out_valid = valid[STAGES-1];
  assign out_data = {g_stage[STAGES-1].data & {47{valid[STAGES-1]}}, valid[STAGES-1]};

endmodule
