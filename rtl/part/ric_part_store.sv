// Reference store and nearest-reference select of the partition
//
// Each of the four lines holds up to NREF references (tone index, I and Q), written slot by
// slot as a symbol's reference tones arrive and emptied by a symbol start. For a data tone we
// count the slot pairs j, j+4 whose tone indices sum to less than twice the tone's index,
// which gives the first of the four nearest slots. The four slots are then read one per
// cycle into the prediction MAC's reference operand, as zero beyond the stored count.
module ric_part_store
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [1:0]  word_line,
  input  logic        word_sym_start,
  input  logic        word_store,
  input  logic [9:0]  word_slot,
  input  logic [13:0] word_tone,
  input  logic [11:0] word_i,
  input  logic [11:0] word_q,

  input  logic        select_en,
  input  logic [1:0]  select_line,
  input  logic [13:0] select_tone,

  input  logic        operand_en,
  input  logic [1:0]  operand_line,
  output logic [11:0] ref_i,
  output logic [11:0] ref_q
);

  localparam int COUNT_W = $clog2(NREF + 1);

  logic [COUNT_W-1:0] count_q [4];
  logic [13:0]        tone_q [4][NREF];
  logic [23:0]        sample_q [4][NREF];
  logic               slot_clk [4][NREF];
  logic               store_hit;

  logic [COUNT_W-1:0] first_slot;
  logic [COUNT_W-1:0] select_count;

  logic [COUNT_W-1:0] operand_slot_q;
  logic [COUNT_W-1:0] operand_count_q;
  logic [23:0]        operand_sample;

  // Store
  assign store_hit = word_valid & word_store & (word_slot < 10'(NREF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < 4; line++) begin
        count_q[line] <= '0;
      end
    end else if (store_hit) begin
      count_q[word_line] <= COUNT_W'(word_slot) + 1'b1;
    end else if (word_valid && word_sym_start) begin
      count_q[word_line] <= '0;
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_line
    for (genvar slot = 0; slot < NREF; slot++) begin : g_slot
      ric_clock_gate u_gate (
        .clk         (clk),
        .enable      (store_hit && word_line == line && word_slot == slot),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[line][slot])
      );

      logic [13:0] tone;
      logic [23:0] sample;

      always_ff @(posedge slot_clk[line][slot]) begin
        tone <= word_tone;
        sample <= {word_i, word_q};
      end

      assign tone_q[line][slot] = tone;
      assign sample_q[line][slot] = sample;
    end
  end

  // Nearest four
  assign select_count = count_q[select_line];

  always_comb begin
    first_slot = '0;
    for (int j = 0; j + 4 < NREF; j++) begin
      if (COUNT_W'(j + 4) < select_count
          && {select_tone, 1'b0} > {1'b0, tone_q[select_line][j]} + {1'b0, tone_q[select_line][j + 4]}) begin
        first_slot = first_slot + 1'b1;
      end
    end
  end

  // Operand sequence
  always_ff @(posedge clk) begin
    if (select_en) begin
      operand_slot_q <= first_slot;
      operand_count_q <= select_count;
    end else if (operand_en) begin
      operand_slot_q <= operand_slot_q + 1'b1;
    end
  end

  always_comb begin
    operand_sample = '0;
    for (int slot = 0; slot < NREF; slot++) begin
      if (operand_slot_q == COUNT_W'(slot)) begin
        operand_sample = sample_q[operand_line][slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operand_en && operand_slot_q < operand_count_q) begin
      {ref_i, ref_q} <= operand_sample;
    end else begin
      {ref_i, ref_q} <= '0;
    end
  end

endmodule
