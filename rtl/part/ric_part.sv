// Partition of the RF ingress canceller, serving four lines with one SRAM each
//
// A word from the spine is decoded in the cycle after its input register. Reference tones go
// into the reference store, and data tones read their coefficients, predict the ingress from
// the four nearest references and leave cleaned on the chain output, eleven edges after the
// input register. The coefficient update runs behind the result and writes back before the
// line's next tone can read. Every word, of whatever kind, leaves with the same latency, and
// the chain input is merged into the spine output.
module ric_part
  import ric_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sp_in_valid,
  input  logic [WORD_W-1:0] sp_in_data,
  input  logic [SIDE_W-1:0] sp_in_side,
  output logic              sp_out_valid,
  output logic [WORD_W-1:0] sp_out_data,

  input  logic              ch_in_valid,
  input  logic [WORD_W-1:0] ch_in_data,
  output logic              ch_out_valid,
  output logic [WORD_W-1:0] ch_out_data,

  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]        scan_out
);

  typedef struct packed {
    logic [WORD_W-1:0] word;
    logic [9:0]        ordinal;
    logic              clean;
    logic              adapts;
    logic [3:0]        step;
    logic [15:0]       recip_m;
    logic [4:0]        recip_e;
  } tone_t;

  logic              rst_n_q;
  logic              in_valid_q;
  logic [WORD_W-1:0] in_data_q;
  logic [SIDE_W-1:0] in_side_q;
  logic              in_data_clk;
  logic              in_side_clk;

  logic [1:0]        in_line;
  logic              in_ref;
  logic              in_pass;
  logic [9:0]        in_ordinal;
  logic [3:0]        in_bits;
  logic              in_compute;
  logic              in_adapts;
  logic              in_above;
  logic              in_write;
  tone_t             in_tone;

  logic [10:1]       valid_pipe;
  logic [11:1]       compute_pipe;
  logic [16:1]       write_pipe;

  tone_t             hold1_q;
  tone_t             hold5_q;
  tone_t             hold9_q;
  logic              hold1_clk;
  logic              hold5_clk;
  logic              hold9_clk;
  logic [9:0]        hold13_ordinal_q;
  logic [1:0]        hold13_line_q;
  logic [1:0]        hold1_line;
  logic              hold1_zero_q;

  logic [1:0]        coef_line_q;
  logic              coef_zero_q;
  logic [3:0][63:0]  bank_word;
  logic [9:0]        read_ordinal;

  logic signed [11:0] ref_i;
  logic signed [11:0] ref_q;
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;
  logic signed [17:0] prediction_i;
  logic signed [17:0] prediction_q;
  logic signed [11:0] clean_i;
  logic signed [11:0] clean_q;
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic [63:0]        write_word;

  logic              result_valid_q;
  logic [WORD_W-1:0] result_data_q;
  logic              delay_valid_q;
  logic [WORD_W-1:0] delay_data_q;
  logic              chain_valid_q;
  logic [WORD_W-1:0] chain_data_q;
  logic              chain_data_clk;
  logic              result_clk;
  logic              delay_clk;
  logic              sp_out_clear_q;
  logic              sp_out_clk;

  // Input registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    if (!rst_n_q) begin
      in_valid_q <= 1'b0;
      chain_valid_q <= 1'b0;
    end else begin
      in_valid_q <= sp_in_valid;
      chain_valid_q <= ch_in_valid;
    end
  end

  // Input words load only with their valid and hold in between, since every reader qualifies
  // them by in_valid_q or chain_valid_q. These three gates take their enables straight from
  // the input ports, the only gates that have no register to take them from.
  ric_clock_gate u_in_data_gate (
    .clk         (clk),
    .enable      (sp_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  ric_clock_gate u_in_side_gate (
    .clk         (clk),
    .enable      (sp_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_side_clk)
  );

  ric_clock_gate u_chain_data_gate (
    .clk         (clk),
    .enable      (ch_in_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_data_q <= sp_in_data;
  end

  always_ff @(posedge in_side_clk) begin
    in_side_q <= sp_in_side;
  end

  always_ff @(posedge chain_data_clk) begin
    chain_data_q <= ch_in_data;
  end

  // Decode
  assign in_line = in_data_q[W_LINE_HI:W_LINE_LO + 2];
  assign in_ref = in_data_q[W_REF];
  assign in_pass = in_side_q[S_PASS];
  assign in_ordinal = in_side_q[S_ORD_HI:S_ORD_LO];
  assign in_bits = in_data_q[W_BITS_HI:W_BITS_LO];
  assign in_compute = in_valid_q & ~in_ref & ~in_pass;
  assign in_adapts = in_compute & in_side_q[S_ADAPT] & (in_bits != 4'd0);
  assign in_write = in_compute & (in_above | in_adapts);

  assign in_tone = '{
    word:    in_data_q,
    ordinal: in_ordinal,
    clean:   in_compute & in_side_q[S_CANCEL],
    adapts:  in_adapts,
    step:    in_side_q[S_STEP_HI:S_STEP_LO],
    recip_m: in_side_q[S_RECIPM_HI:S_RECIPM_LO],
    recip_e: in_side_q[S_RECIPE_HI:S_RECIPE_LO]
  };

  ric_part_mark u_mark (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .word_valid   (in_valid_q),
    .word_line    (in_line),
    .word_restart (in_side_q[S_RESTART]),
    .word_compute (in_compute),
    .word_ordinal (in_ordinal),
    .above        (in_above)
  );

  // Stage flags
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_pipe <= '0;
      compute_pipe <= '0;
      write_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], in_valid_q};
      compute_pipe <= {compute_pipe[10:1], in_compute};
      write_pipe <= {write_pipe[15:1], in_write};
    end
  end

  // Tone context. Words of one partition are at least four cycles apart, so a register loaded
  // on edge k still holds its word for readers on edges k + 1 to k + 4.
  ric_clock_gate u_hold1_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (hold1_clk)
  );

  ric_clock_gate u_hold5_gate (
    .clk         (clk),
    .enable      (valid_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (hold5_clk)
  );

  ric_clock_gate u_hold9_gate (
    .clk         (clk),
    .enable      (valid_pipe[8]),
    .test_enable (scan_en),
    .gated_clk   (hold9_clk)
  );

  always_ff @(posedge hold1_clk) begin
    hold1_q <= in_tone;
    hold1_zero_q <= in_above;
  end

  always_ff @(posedge hold5_clk) begin
    hold5_q <= hold1_q;
  end

  always_ff @(posedge hold9_clk) begin
    hold9_q <= hold5_q;
  end

  always_ff @(posedge clk) begin
    if (write_pipe[12]) begin
      hold13_ordinal_q <= hold9_q.ordinal;
      hold13_line_q <= hold9_q.word[W_LINE_HI:W_LINE_LO + 2];
    end
  end

  assign hold1_line = hold1_q.word[W_LINE_HI:W_LINE_LO + 2];

  // Line and mark of the tone in the MAC
  always_ff @(posedge clk) begin
    if (compute_pipe[2]) begin
      coef_line_q <= hold1_line;
      coef_zero_q <= hold1_zero_q;
    end
  end

  // Reference store and select
  ric_part_store u_store (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .word_valid     (in_valid_q),
    .word_line      (in_line),
    .word_sym_start (in_side_q[S_SYM_START]),
    .word_store     (in_ref & ~in_pass),
    .word_slot      (in_ordinal),
    .word_tone      (in_data_q[W_TONE_HI:W_TONE_LO]),
    .word_i         (in_data_q[W_I_HI:W_I_LO]),
    .word_q         (in_data_q[W_Q_HI:W_Q_LO]),
    .select_en      (compute_pipe[2]),
    .select_line    (hold1_line),
    .select_tone    (hold1_q.word[W_TONE_HI:W_TONE_LO]),
    .operand_en     (|compute_pipe[6:3]),
    .operand_line   (coef_line_q),
    .ref_i          (ref_i),
    .ref_q          (ref_q)
  );

  // SRAM banks. Odd and even reads of different tones are at least three cycles apart, so
  // one ordinal serves both.
  assign read_ordinal = compute_pipe[1] ? hold1_q.ordinal : in_ordinal;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ric_part_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .read_even     (in_compute && in_line == bank),
      .read_odd      (compute_pipe[1] && hold1_line == bank),
      .read_ordinal  (read_ordinal),
      .write_even    (write_pipe[14] && hold13_line_q == bank),
      .odd_load      (write_pipe[16] && hold13_line_q == bank),
      .write_ordinal (hold13_ordinal_q),
      .write_word    (write_word),
      .coef_word     (bank_word[bank])
    );
  end

  // Prediction
  ric_part_predict u_predict (
    .clk          (clk),
    .bank_word    (bank_word),
    .coef_line    (coef_line_q),
    .coef_zero    (coef_zero_q),
    .phase        (compute_pipe[6:3]),
    .ref_i        (ref_i),
    .ref_q        (ref_q),
    .acc_first    (compute_pipe[5]),
    .coef_re      (coef_re),
    .coef_im      (coef_im),
    .prediction_i (prediction_i),
    .prediction_q (prediction_q)
  );

  ric_part_clean u_clean (
    .clk          (clk),
    .prediction_i (prediction_i),
    .prediction_q (prediction_q),
    .sample_i     (hold9_q.word[W_I_HI:W_I_LO]),
    .sample_q     (hold9_q.word[W_Q_HI:W_Q_LO]),
    .bits         (hold9_q.word[W_BITS_HI:W_BITS_LO]),
    .clean_i      (clean_i),
    .clean_q      (clean_q),
    .error_i      (error_i),
    .error_q      (error_q)
  );

  // Update
  ric_part_update u_update (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .gain_en    (compute_pipe[10]),
    .error_i    (error_i),
    .error_q    (error_q),
    .recip_m    (hold9_q.recip_m),
    .recip_e    (hold9_q.recip_e),
    .step       (hold9_q.step),
    .shift_en   (compute_pipe[11]),
    .adapts     (hold9_q.adapts),
    .coef_re    (coef_re),
    .coef_im    (coef_im),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .write_word (write_word)
  );

  // Own result, delay match and merge
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      result_valid_q <= 1'b0;
      delay_valid_q <= 1'b0;
      sp_out_valid <= 1'b0;
    end else begin
      result_valid_q <= valid_pipe[10];
      delay_valid_q <= result_valid_q;
      sp_out_valid <= delay_valid_q | chain_valid_q;
    end
  end

  // The output words must read zero between words, because the merges OR them. Each gate
  // opens for the edge that loads a word and for the edge after it, which loads zero, and
  // in reset, since these registers clear only when their clock runs. sp_out_clear_q stands
  // for sp_out_valid and the reset together, to keep the merge gate's enable to three registers.
  always_ff @(posedge clk) begin
    sp_out_clear_q <= ~rst_n_q | delay_valid_q | chain_valid_q;
  end

  ric_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[10] | result_valid_q | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  ric_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (result_valid_q | delay_valid_q | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  ric_clock_gate u_sp_out_gate (
    .clk         (clk),
    .enable      (delay_valid_q | chain_valid_q | sp_out_clear_q),
    .test_enable (scan_en),
    .gated_clk   (sp_out_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n_q || !valid_pipe[10]) begin
      result_data_q <= '0;
    end else if (hold9_q.clean) begin
      result_data_q <= {clean_i, clean_q, hold9_q.word[W_TONE_HI:0]};
    end else begin
      result_data_q <= hold9_q.word;
    end
  end

  always_ff @(posedge delay_clk) begin
    if (!rst_n_q) begin
      delay_data_q <= '0;
    end else begin
      delay_data_q <= result_data_q;
    end
  end

  always_ff @(posedge sp_out_clk) begin
    if (!rst_n_q) begin
      sp_out_data <= '0;
    end else if (chain_valid_q) begin
      sp_out_data <= delay_data_q | chain_data_q;
    end else begin
      sp_out_data <= delay_data_q;
    end
  end

  assign ch_out_valid = result_valid_q;
  assign ch_out_data = result_data_q;
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Zero between words
  // Checked from the second edge after a reset has been seen, because a register that starts
  // unknown at power-up clears on the first gated edge in reset.
  logic [1:0] reset_seen_q = '0;

  always_ff @(posedge clk) begin
    reset_seen_q <= {reset_seen_q[0], reset_seen_q[0] | (rst_n_q === 1'b0)};
  end

  result_zero_check: assert property (@(posedge clk)
      reset_seen_q[1] && !result_valid_q |-> result_data_q == '0)
    else $error("result_data_q is not zero while result_valid_q is low");

  delay_zero_check: assert property (@(posedge clk)
      reset_seen_q[1] && !delay_valid_q |-> delay_data_q == '0)
    else $error("delay_data_q is not zero while delay_valid_q is low");

  sp_out_zero_check: assert property (@(posedge clk)
      reset_seen_q[1] && !sp_out_valid |-> sp_out_data == '0)
    else $error("sp_out_data is not zero while sp_out_valid is low");
`endif

endmodule
