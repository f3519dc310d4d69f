// Stream rules, symbol starts and per-line counts.
// Every word from the spine register is classified here in one cycle. A tone word is checked
// against the last 15 accepted tone words, compared with its line's previous tone word to find
// a symbol start, and then advances the line's counts and pass state. The outcome is registered
// with the word, so the lookup stage behind us sees it together with every earlier word's effect.
module ric_classify
  import ric_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic word_valid,
  input  logic [WORD_W-1:0] word,
  output logic class_tone,
  output logic class_accept,
  output logic class_packet,
  output logic class_start,
  output logic class_stored,
  output logic class_error,
  output logic class_pass,
  output logic [9:0] class_count,
  output logic [WORD_W-1:0] class_word,
  output logic [23:0] class_power
);

  localparam int NEAR_EDGES = 3;
  localparam int LINE_EDGES = 15;
  localparam int STREAM_REFS = 8;
  localparam int SLOTS = (NREF < STREAM_REFS) ? NREF : STREAM_REFS;
  localparam logic [3:0] ADDR_DATACOUNT = 4'h6;

  // Word fields
  logic tone;
  logic packet;
  logic is_ref;
  logic [3:0] line;
  logic [13:0] index;

  assign tone = word_valid & ~word[W_CFG];
  assign packet = word_valid & word[W_CFG];
  assign is_ref = word[W_REF];
  assign line = word[W_LINE_HI:W_LINE_LO];
  assign index = word[W_TONE_HI:W_TONE_LO];

  // Stream rules against accepted tone words
  logic [LINE_EDGES-1:0] history_valid;
  logic [3:0] history_line [LINE_EDGES];
  logic [LINE_EDGES-1:0] line_match;
  logic near_hit;
  logic line_hit;
  logic drop;
  logic accept;

  always_comb begin
    for (int age = 0; age < LINE_EDGES; age++)
      line_match[age] = history_valid[age] && (history_line[age] == line);
    near_hit = 1'b0;
    for (int age = 0; age < NEAR_EDGES; age++)
      near_hit = near_hit | (history_valid[age] && (history_line[age][1:0] == line[1:0]));
    line_hit = |line_match;
  end

  assign drop = tone & (near_hit | line_hit);
  assign accept = tone & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      history_valid <= '0;
    else
      history_valid <= {history_valid[LINE_EDGES-2:0], accept};
  end

  always_ff @(posedge clk) begin
    history_line[0] <= line;
    for (int age = 1; age < LINE_EDGES; age++)
      history_line[age] <= history_line[age-1];
  end

  // Per-line symbol state, one clock gate per line
  logic seen_all [LINES];
  logic last_ref_all [LINES];
  logic [13:0] last_index_all [LINES];
  logic [3:0] ref_count_all [LINES];
  logic [10:0] data_count_all [LINES];
  logic passing_all [LINES];

  logic [3:0] ref_next;
  logic [10:0] data_next;
  logic pass_state;

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic line_enable;
    logic line_clk;
    logic seen;
    logic last_ref;
    logic [13:0] last_index;
    logic [3:0] ref_count;
    logic [10:0] data_count;
    logic passing;

    assign line_enable = (tone && (line == l)) || !rst_n;

    ric_clock_gate u_gate (
      .clk(clk),
      .enable(line_enable),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        seen <= 1'b0;
        ref_count <= '0;
      end else begin
        seen <= 1'b1;
        ref_count <= ref_next;
      end
    end

    always_ff @(posedge line_clk) begin
      last_ref <= is_ref;
      last_index <= index;
      data_count <= data_next;
      passing <= pass_state;
    end

    assign seen_all[l] = seen;
    assign last_ref_all[l] = last_ref;
    assign last_index_all[l] = last_index;
    assign ref_count_all[l] = ref_count;
    assign data_count_all[l] = data_count;
    assign passing_all[l] = passing;
  end

  // Symbol start, dropped words included
  logic current_ref;
  logic [3:0] current_ref_count;
  logic [10:0] current_data_count;
  logic start;

  assign current_ref = last_ref_all[line];
  assign current_ref_count = ref_count_all[line];
  assign current_data_count = data_count_all[line];

  assign start = !seen_all[line]
               || (is_ref && !current_ref)
               || ((is_ref == current_ref) && (index <= last_index_all[line]));

  // Counts and pass state, with the increments formed beside the start compare
  logic [3:0] ref_step;
  logic [10:0] data_step;
  logic ref_counts;
  logic data_counts;
  logic [3:0] ref_base;
  logic [10:0] data_base;
  logic surplus;
  logic slot_free;

  assign ref_step = (current_ref_count == 4'hf) ? current_ref_count : current_ref_count + 4'd1;
  assign data_step = (current_data_count == 11'h7ff) ? current_data_count : current_data_count + 11'd1;
  assign ref_counts = accept & is_ref;
  assign data_counts = accept & ~is_ref;

  always_comb begin
    if (start) begin
      ref_base = '0;
      data_base = '0;
      ref_next = {3'b0, ref_counts};
      data_next = {10'b0, data_counts};
      // The first symbol after reset passes, since its first references may have gone by
      pass_state = drop | !seen_all[line];
      surplus = 1'b0;
      slot_free = 1'b1;
    end else begin
      ref_base = current_ref_count;
      data_base = current_data_count;
      ref_next = ref_counts ? ref_step : current_ref_count;
      data_next = data_counts ? data_step : current_data_count;
      pass_state = passing_all[line] | drop;
      surplus = is_ref ? current_ref_count[3] : current_data_count[10];
      slot_free = current_ref_count < 4'(SLOTS);
    end
  end

  // Reference power term
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [23:0] square_i;
  logic signed [23:0] square_q;

  assign sample_i = word[W_I_HI:W_I_LO];
  assign sample_q = word[W_Q_HI:W_Q_LO];
  assign square_i = sample_i * sample_i;
  assign square_q = sample_q * sample_q;

  // Outcome register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_tone <= 1'b0;
      class_accept <= 1'b0;
      class_packet <= 1'b0;
      class_start <= 1'b0;
      class_stored <= 1'b0;
      class_error <= 1'b0;
    end else begin
      class_tone <= tone;
      class_accept <= accept;
      class_packet <= packet;
      class_start <= tone & start;
      class_stored <= accept & is_ref & ~pass_state & slot_free;
      class_error <= drop | (accept & surplus);
    end
  end

  logic word_clk;

  ric_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  // A packet carries its line's reference count for a REFCOUNT read, or its data count for a
  // DATACOUNT read. The count field has 10 bits, so the data count's eleventh bit rides in the
  // pass bit, which a packet leaves unused. The data count has no reset, so a line that has seen
  // no tone word since reset reads 0 through its seen bit.
  logic [3:0] packet_addr;
  logic [10:0] read_data_count;

  assign packet_addr = word[27:24];
  assign read_data_count = seen_all[line] ? current_data_count : '0;

  always_ff @(posedge word_clk) begin
    class_word <= word;
    class_power <= $unsigned(square_i) + $unsigned(square_q);
    if (packet)
      class_pass <= read_data_count[10];
    else
      class_pass <= pass_state | (is_ref ? !slot_free : data_base[10]);
    if (packet && packet_addr == ADDR_DATACOUNT)
      class_count <= read_data_count[9:0];
    else if (packet)
      class_count <= {6'b0, current_ref_count};
    else if (is_ref)
      class_count <= {6'b0, ref_base};
    else
      class_count <= data_base[9:0];
  end

endmodule
