// Single-port 2048x64 SRAM macro with BIST off and every bit written
module ric_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (11'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

`ifndef SYNTHESIS
  // One access a cycle
  // The power figures count a read or a write for each enabled edge, so a
  // read never comes with a write and neither comes without the enable. The
  // check waits for a reset after power-up and after shift mode, since shift
  // loads the enable registers with whatever reaches them.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en !== 1'b0) begin
      reset_seen_q <= 1'b0;
    end else begin
      reset_seen_q <= reset_seen_q | (rst_n === 1'b0);
    end
  end

  access_check: assert property (@(posedge clk)
      reset_seen_q |-> !(read_en && write_en) && ((read_en || write_en) == mem_en))
    else $error("SRAM enables break the one-access rule (mem_en %b, read_en %b, write_en %b)",
                mem_en, read_en, write_en);
`endif

endmodule
