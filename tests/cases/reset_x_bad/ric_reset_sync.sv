// Reset synchronizer that never asserts, so nothing is cleared after power-up
module ric_reset_sync (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic sync_rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= 1'b1;
    sync_rst_n <= first_stage;
  end

endmodule
