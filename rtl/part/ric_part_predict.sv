// Prediction MAC
//
// One complex multiplier serves a data tone's four references in consecutive cycles. The even
// SRAM word gives w0 and w1 and the odd word, captured one cycle later, gives w2 and w3. All
// four read as zero when the tone is at or above its line's high-water mark. The complex
// product is registered and then summed into accumulators that start from the rounding
// constant of the final 13-bit shift.
module ric_part_predict (
  input  logic                clk,

  input  logic [3:0][63:0]    bank_word,
  input  logic [1:0]          coef_line,
  input  logic                coef_zero,
  input  logic [3:0]          phase,
  input  logic signed [11:0]  ref_i,
  input  logic signed [11:0]  ref_q,
  input  logic                acc_first,

  output logic signed [15:0]  coef_re,
  output logic signed [15:0]  coef_im,
  output logic signed [17:0]  prediction_i,
  output logic signed [17:0]  prediction_q
);

  localparam logic signed [30:0] ROUND = 31'sd4096;

  logic [63:0]        word;
  logic [31:0]        second_q;
  logic signed [28:0] product_i_q;
  logic signed [28:0] product_q_q;
  logic signed [30:0] acc_i;
  logic signed [30:0] acc_q;
  logic signed [30:0] acc_i_base;
  logic signed [30:0] acc_q_base;

  // Coefficient operand
  assign word = coef_zero ? '0 : bank_word[coef_line];

  // The odd word replaces the even one in the capture register on the edge that takes w0, so
  // w1 is kept here for one cycle.
  always_ff @(posedge clk) begin
    second_q <= word[31:0];
    if (phase[0] || phase[2]) begin
      {coef_re, coef_im} <= word[63:32];
    end else if (phase[1]) begin
      {coef_re, coef_im} <= second_q;
    end else if (phase[3]) begin
      {coef_re, coef_im} <= word[31:0];
    end else begin
      {coef_re, coef_im} <= '0;
    end
  end

  // Complex product
  always_ff @(posedge clk) begin
    product_i_q <= coef_re * ref_i - coef_im * ref_q;
    product_q_q <= coef_re * ref_q + coef_im * ref_i;
  end

  // Accumulation
  assign acc_i_base = acc_first ? ROUND : acc_i;
  assign acc_q_base = acc_first ? ROUND : acc_q;

  always_ff @(posedge clk) begin
    acc_i <= acc_i_base + 31'(product_i_q);
    acc_q <= acc_q_base + 31'(product_q_q);
  end

  assign prediction_i = acc_i[30:13];
  assign prediction_q = acc_q[30:13];

endmodule
