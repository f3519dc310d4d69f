// Reciprocal of a line's reference power, pipelined.
// Each stored reference enters with its line's new power sum. We normalize the sum to a 16-bit
// mantissa with its leading one at bit 15, then divide 2^31 by it in restoring steps, three
// quotient bits a stage. Mantissa and exponent reach the line's registers seven edges after the
// entry register. A symbol start of a line drops that line's results still in flight, since they
// belong to the old symbol.
module ric_reciprocal (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic entry_valid,
  input  logic [3:0] entry_line,
  input  logic [26:0] entry_power,
  input  logic kill,
  input  logic [3:0] kill_line,
  output logic write_valid,
  output logic [3:0] write_line,
  output logic [15:0] write_mantissa,
  output logic [4:0] write_exponent
);

  localparam int STEPS = 3;
  localparam int STAGES = 5;

  // One restoring step of 2^31 / divisor, whose bit 15 is always set. The quotient bit comes
  // back on top of the new remainder.
  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [14:0] divisor);
    logic [16:0] doubled;
    logic [16:0] difference;
    doubled = {remainder, 1'b0};
    difference = doubled - {2'b01, divisor};
    if (difference[16])
      return {1'b0, doubled[15:0]};
    return {1'b1, difference[15:0]};
  endfunction

  function automatic logic survives(input logic valid, input logic [3:0] line, input logic drop,
                                    input logic [3:0] drop_line);
    return valid && !(drop && (line == drop_line));
  endfunction

  // Entry
  logic entry_q_valid;
  logic [3:0] entry_q_line;
  logic [26:0] entry_q_power;
  logic entry_clk;

  ric_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_q_valid <= 1'b0;
    else
      entry_q_valid <= entry_valid;
  end

  always_ff @(posedge entry_clk) begin
    entry_q_line <= entry_line;
    entry_q_power <= entry_power;
  end

  // Normalize
  logic [26:0] aligned;
  logic [4:0] lead_zeros;
  logic power_zero;
  logic [4:0] power_exponent;
  logic [15:0] first_remainder;

  always_comb begin
    aligned = entry_q_power;
    lead_zeros = '0;
    if (aligned[26:11] == '0) begin
      aligned = aligned << 16;
      lead_zeros = lead_zeros + 5'd16;
    end
    if (aligned[26:19] == '0) begin
      aligned = aligned << 8;
      lead_zeros = lead_zeros + 5'd8;
    end
    if (aligned[26:23] == '0) begin
      aligned = aligned << 4;
      lead_zeros = lead_zeros + 5'd4;
    end
    if (aligned[26:25] == '0) begin
      aligned = aligned << 2;
      lead_zeros = lead_zeros + 5'd2;
    end
    if (!aligned[26]) begin
      aligned = aligned << 1;
      lead_zeros = lead_zeros + 5'd1;
    end
  end

  assign power_zero = !aligned[26];
  assign power_exponent = 5'd26 - lead_zeros;

  // Quotient bit 15 is always set, and 2^16 less the divisor is its remainder
  assign first_remainder = 16'(17'h10000 - {1'b0, aligned[26:11]});

  // Normalized entry
  logic norm_valid;
  logic [3:0] norm_line;
  logic norm_zero;
  logic [4:0] norm_exponent;
  logic [14:0] norm_divisor;
  logic [15:0] norm_remainder;
  logic norm_next;
  logic norm_clk;

  assign norm_next = survives(entry_q_valid, entry_q_line, kill, kill_line);

  always_ff @(posedge clk) begin
    if (!rst_n)
      norm_valid <= 1'b0;
    else
      norm_valid <= norm_next;
  end

  ric_clock_gate u_norm_gate (
    .clk(clk),
    .enable(norm_next),
    .test_enable(scan_en),
    .gated_clk(norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_line <= entry_q_line;
    norm_zero <= power_zero;
    norm_exponent <= power_exponent;
    norm_divisor <= aligned[25:11];
    norm_remainder <= first_remainder;
  end

  // Divider stages, stage s holding quotient bits 14 down to 15 - STEPS * s
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic prev_valid;
    logic [3:0] prev_line;
    logic prev_zero;
    logic [4:0] prev_exponent;
    logic [14:0] prev_divisor;
    logic [15:0] prev_remainder;
    logic next;
    logic stage_clk;
    logic [16:0] result [STEPS+1];
    logic [STEPS-1:0] bits;
    logic valid;
    logic [3:0] line;
    logic zero;
    logic [4:0] exponent;
    logic [14:0] divisor;
    logic [15:0] remainder;
    logic [STEPS*s-1:0] quotient;

    if (s == 1) begin : g_first
      assign prev_valid = norm_valid;
      assign prev_line = norm_line;
      assign prev_zero = norm_zero;
      assign prev_exponent = norm_exponent;
      assign prev_divisor = norm_divisor;
      assign prev_remainder = norm_remainder;

      always_ff @(posedge stage_clk)
        quotient <= bits;
    end else begin : g_later
      assign prev_valid = g_stage[s-1].valid;
      assign prev_line = g_stage[s-1].line;
      assign prev_zero = g_stage[s-1].zero;
      assign prev_exponent = g_stage[s-1].exponent;
      assign prev_divisor = g_stage[s-1].divisor;
      assign prev_remainder = g_stage[s-1].remainder;

      always_ff @(posedge stage_clk)
        quotient <= {g_stage[s-1].quotient, bits};
    end

    assign next = survives(prev_valid, prev_line, kill, kill_line);

    always_comb begin
      result[0] = {1'b0, prev_remainder};
      for (int step = 1; step <= STEPS; step++) begin
        result[step] = divide_step(result[step-1][15:0], prev_divisor);
        bits[STEPS-step] = result[step][16];
      end
    end

    ric_clock_gate u_gate (
      .clk(clk),
      .enable(next),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= next;
    end

    always_ff @(posedge stage_clk) begin
      line <= prev_line;
      zero <= prev_zero;
      exponent <= prev_exponent;
      divisor <= prev_divisor;
      remainder <= result[STEPS][15:0];
    end
  end

  // Result register, so that the line registers load straight from flops
  logic [16:0] last_result [STEPS+1];
  logic [STEPS-1:0] last_bits;
  logic result_next;
  logic result_valid;
  logic result_clk;

  always_comb begin
    last_result[0] = {1'b0, g_stage[STAGES-1].remainder};
    for (int step = 1; step <= STEPS; step++) begin
      last_result[step] = divide_step(last_result[step-1][15:0], g_stage[STAGES-1].divisor);
      last_bits[STEPS-step] = last_result[step][16];
    end
  end

  assign result_next = survives(g_stage[STAGES-1].valid, g_stage[STAGES-1].line, kill, kill_line);

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= result_next;
  end

  ric_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_next),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    write_line <= g_stage[STAGES-1].line;
    write_mantissa <= g_stage[STAGES-1].zero ? '0 : {1'b1, g_stage[STAGES-1].quotient, last_bits};
    write_exponent <= g_stage[STAGES-1].zero ? '0 : g_stage[STAGES-1].exponent;
  end

  assign write_valid = survives(result_valid, write_line, kill, kill_line);

endmodule
