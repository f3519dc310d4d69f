// Coefficient update
//
// The sliced error is scaled once by the line's reciprocal reference power, then one complex
// multiplier runs over the four references again, eight cycles behind the prediction. The
// rounding constant of the step shift enters the product, so the next stage only shifts, adds
// the coefficient and saturates. The coefficients and references reach this point through
// delay rings, so the reference store is free for the next symbol as soon as the prediction
// has read it. Each ring slot is written once every N cycles through its own clock gate and
// read in the cycle before it is written again, which gives the output of an N-stage shift
// register with each slot's clock running one cycle in N.
module ric_part_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               gain_en,
  input  logic signed [11:0] error_i,
  input  logic signed [11:0] error_q,
  input  logic [15:0]        recip_m,
  input  logic [4:0]         recip_e,
  input  logic [3:0]         step,
  input  logic               shift_en,
  input  logic               adapts,

  input  logic signed [15:0] coef_re,
  input  logic signed [15:0] coef_im,
  input  logic signed [11:0] ref_i,
  input  logic signed [11:0] ref_q,

  output logic [63:0]        write_word
);

  localparam int COEF_SLOTS = 8;
  localparam int REF_SLOTS = 7;

  logic [COEF_SLOTS-1:0] coef_pointer_q;
  logic [REF_SLOTS-1:0]  ref_pointer_q;
  logic [31:0]        coef_slot [COEF_SLOTS];
  logic [23:0]        ref_slot [REF_SLOTS];
  logic [31:0]        coef_delayed;
  logic [23:0]        ref_delayed;
  logic signed [15:0] old_re;
  logic signed [15:0] old_im;
  logic signed [11:0] delayed_i;
  logic signed [11:0] delayed_q;

  logic [5:0]         exponent;
  logic [4:0]         shift;
  logic               gain_clk;
  logic signed [11:0] gain_i_q;
  logic signed [11:0] gain_q_q;
  logic [24:0]        round_q;
  logic signed [25:0] rounding;
  logic [4:0]         shift_q;
  logic               adapts_q;

  logic signed [25:0] biased_re_q;
  logic signed [25:0] biased_im_q;
  logic [31:0]        next_coef;
  logic [31:0]        new_q;
  logic [31:0]        new_prev_q;

  function automatic logic signed [11:0] scale(input logic signed [11:0] error,
                                               input logic [15:0] recip);
    logic signed [16:0] factor;
    logic signed [28:0] product;
    factor = {1'b0, recip};
    product = error * factor + 29'sd32768;
    return 12'(product >>> 16);
  endfunction

  function automatic logic signed [15:0] add_saturate(input logic signed [15:0] coef,
                                                      input logic signed [25:0] biased,
                                                      input logic [4:0] amount);
    logic signed [25:0] delta;
    logic signed [26:0] sum;
    delta = biased >>> amount;
    sum = 27'(coef) + 27'(delta);
    if (sum > 27'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -27'sd32768) begin
      return -16'sh8000;
    end
    return sum[15:0];
  endfunction

  // Ring write pointers, one-hot from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_pointer_q <= COEF_SLOTS'(1);
      ref_pointer_q <= REF_SLOTS'(1);
    end else begin
      coef_pointer_q <= {coef_pointer_q[COEF_SLOTS-2:0], coef_pointer_q[COEF_SLOTS-1]};
      ref_pointer_q <= {ref_pointer_q[REF_SLOTS-2:0], ref_pointer_q[REF_SLOTS-1]};
    end
  end

  // Ring slots
  for (genvar slot = 0; slot < COEF_SLOTS; slot++) begin : g_coef
    logic        slot_clk;
    logic [31:0] coef_slot_q;

    ric_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_pointer_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      coef_slot_q <= {coef_re, coef_im};
    end

    assign coef_slot[slot] = coef_slot_q;
  end

  for (genvar slot = 0; slot < REF_SLOTS; slot++) begin : g_ref
    logic        slot_clk;
    logic [23:0] ref_slot_q;

    ric_clock_gate u_gate (
      .clk         (clk),
      .enable      (ref_pointer_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ref_slot_q <= {ref_i, ref_q};
    end

    assign ref_slot[slot] = ref_slot_q;
  end

  // Read at the slot due to be written next
  always_comb begin
    coef_delayed = '0;
    for (int slot = 0; slot < COEF_SLOTS; slot++) begin
      coef_delayed = coef_delayed | (coef_slot[slot] & {32{coef_pointer_q[slot]}});
    end
  end

  always_comb begin
    ref_delayed = '0;
    for (int slot = 0; slot < REF_SLOTS; slot++) begin
      ref_delayed = ref_delayed | (ref_slot[slot] & {24{ref_pointer_q[slot]}});
    end
  end

  assign {old_re, old_im} = coef_delayed;
  assign {delayed_i, delayed_q} = ref_delayed;

  // Gain, rounding constant and shift, each held for the four products. Any shift from 25 up
  // clears every product, so the shift is clamped at 25.
  assign exponent = 6'(recip_e) + 6'(step);

  always_comb begin
    if (exponent <= 6'd13) begin
      shift = 5'd0;
    end else if (exponent > 6'd38) begin
      shift = 5'd25;
    end else begin
      shift = 5'(exponent - 6'd13);
    end
  end

  ric_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_en),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_i_q <= scale(error_i, recip_m);
    gain_q_q <= scale(error_q, recip_m);
    if (shift == 5'd0) begin
      round_q <= '0;
    end else begin
      round_q <= 25'd1 << (shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (shift_en) begin
      shift_q <= shift;
      adapts_q <= adapts;
    end
  end

  // Error times the conjugate reference, with the rounding constant
  assign rounding = {1'b0, round_q};

  always_ff @(posedge clk) begin
    biased_re_q <= gain_i_q * delayed_i + gain_q_q * delayed_q + rounding;
    biased_im_q <= gain_q_q * delayed_i - gain_i_q * delayed_q + rounding;
  end

  // New coefficients
  always_comb begin
    next_coef = {old_re, old_im};
    if (adapts_q) begin
      next_coef[31:16] = add_saturate(old_re, biased_re_q, shift_q);
      next_coef[15:0] = add_saturate(old_im, biased_im_q, shift_q);
    end
  end

  always_ff @(posedge clk) begin
    new_q <= next_coef;
    new_prev_q <= new_q;
  end

  assign write_word = {new_prev_q, new_q};

`ifndef SYNTHESIS
  // Ring checks
  // Each ring must give what a shift register of its depth gives, from the cycle in which
  // every slot has been written since reset or since shift mode ended: in shift, scan_en
  // opens every slot's clock gate, so the rings follow no model until they have been
  // refilled. Case equality lets unknown operands match.
  logic [31:0] coef_model_q [COEF_SLOTS];
  logic [23:0] ref_model_q [REF_SLOTS];
  logic [3:0]  model_fill_q = '0;

  always_ff @(posedge clk) begin
    coef_model_q[0] <= {coef_re, coef_im};
    ref_model_q[0] <= {ref_i, ref_q};
    for (int stage = 1; stage < COEF_SLOTS; stage++) begin
      coef_model_q[stage] <= coef_model_q[stage - 1];
    end
    for (int stage = 1; stage < REF_SLOTS; stage++) begin
      ref_model_q[stage] <= ref_model_q[stage - 1];
    end
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      model_fill_q <= '0;
    end else if (model_fill_q != 4'(COEF_SLOTS)) begin
      model_fill_q <= model_fill_q + 1'b1;
    end
  end

  coef_ring_check: assert property (@(posedge clk)
      model_fill_q >= 4'(COEF_SLOTS) |-> coef_delayed === coef_model_q[COEF_SLOTS-1])
    else $error("coefficient ring output differs from its shift register model");

  ref_ring_check: assert property (@(posedge clk)
      model_fill_q >= 4'(REF_SLOTS) |-> ref_delayed === ref_model_q[REF_SLOTS-1])
    else $error("reference ring output differs from its shift register model");
`endif

endmodule
