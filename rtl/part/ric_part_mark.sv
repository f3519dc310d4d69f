// High-water marks of the partition's four lines
module ric_part_mark (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       word_valid,
  input  logic [1:0] word_line,
  input  logic       word_restart,
  input  logic       word_compute,
  input  logic [9:0] word_ordinal,

  output logic       above
);

  logic [10:0] mark_q [4];
  logic [10:0] mark;
  logic [10:0] ordinal;

  // A restart clears the mark before the word is treated
  assign mark = word_restart ? 11'd0 : mark_q[word_line];
  assign ordinal = {1'b0, word_ordinal};
  assign above = ordinal >= mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < 4; line++) begin
        mark_q[line] <= '0;
      end
    end else if (word_valid) begin
      if (word_compute && ordinal == mark) begin
        mark_q[word_line] <= mark + 1'b1;
      end else begin
        mark_q[word_line] <= mark;
      end
    end
  end

endmodule
