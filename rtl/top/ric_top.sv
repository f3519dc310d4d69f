// RF ingress canceller, 16 lines around four partitions.
// Words enter the port register at the spine's south end and ride a spine register up to the
// center, where we classify them, look up their line's registers and broadcast tone words to
// the partitions. Packets are answered at the center and their responses wait in a delay line.
// The south partitions' outputs and the responses meet in an OR in front of the output port
// register. Every word takes the same number of register stages, so the decoder samples each
// one 20 edges after entry and no two sources are ever valid together.
module ric_top
  import ric_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [WORD_W-1:0] in_data,
  output logic out_valid,
  output logic [WORD_W-1:0] out_data,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  // Responses load at edge n+3 and meet the partitions' outputs at n+18
  localparam int RESPONSE_STAGES = 16;

  // Reset synchronizer and pipeline
  logic sync_rst_n;
  logic center_rst_n;
  logic [PARTS-1:0] part_rst_n;

  ric_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n)
  );

  // Each partition's reset leaves two edges after the synchronizer, three edges before the first
  // accepted word can reach the partition's input register
  always_ff @(posedge clk) begin
    center_rst_n <= sync_rst_n;
    part_rst_n <= {PARTS{center_rst_n}};
  end

  // Input port register
  logic port_valid;
  logic [WORD_W-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!sync_rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  // Spine register to the center
  logic spine_valid;
  logic [WORD_W-1:0] spine_data;
  logic spine_clk;

  ric_clock_gate u_spine_gate (
    .clk(clk),
    .enable(port_valid),
    .test_enable(scan_en),
    .gated_clk(spine_clk)
  );

  // No reset here, to keep logic off the spine wire. The valid clears one edge after the port's.
  always_ff @(posedge clk) begin
    spine_valid <= port_valid;
  end

  always_ff @(posedge spine_clk) begin
    spine_data <= port_data;
  end

  // Classification
  logic class_tone;
  logic class_accept;
  logic class_packet;
  logic class_start;
  logic class_stored;
  logic class_error;
  logic class_pass;
  logic [9:0] class_count;
  logic [WORD_W-1:0] class_word;
  logic [23:0] class_power;

  ric_classify u_classify (
    .clk(clk),
    .rst_n(center_rst_n),
    .scan_en(scan_en),
    .word_valid(spine_valid),
    .word(spine_data),
    .class_tone(class_tone),
    .class_accept(class_accept),
    .class_packet(class_packet),
    .class_start(class_start),
    .class_stored(class_stored),
    .class_error(class_error),
    .class_pass(class_pass),
    .class_count(class_count),
    .class_word(class_word),
    .class_power(class_power)
  );

  // Per-line registers and lookup
  logic [SIDE_W-1:0] side;
  logic [15:0] read_data;
  logic power_valid;
  logic [3:0] power_line;
  logic [26:0] power_sum;
  logic kill;
  logic [3:0] kill_line;
  logic recip_write;
  logic [3:0] recip_line;
  logic [15:0] recip_mantissa;
  logic [4:0] recip_exponent;

  ric_line_regs u_line_regs (
    .clk(clk),
    .rst_n(center_rst_n),
    .scan_en(scan_en),
    .class_tone(class_tone),
    .class_accept(class_accept),
    .class_packet(class_packet),
    .class_start(class_start),
    .class_stored(class_stored),
    .class_error(class_error),
    .class_pass(class_pass),
    .class_count(class_count),
    .class_line(class_word[W_LINE_HI:W_LINE_LO]),
    .packet_addr(class_word[27:24]),
    .packet_write(class_word[23]),
    .packet_ctrl({class_word[39:36], class_word[33:32]}),
    .class_power(class_power),
    .recip_write(recip_write),
    .recip_line(recip_line),
    .recip_mantissa(recip_mantissa),
    .recip_exponent(recip_exponent),
    .side(side),
    .read_data(read_data),
    .power_valid(power_valid),
    .power_line(power_line),
    .power_sum(power_sum),
    .kill(kill),
    .kill_line(kill_line)
  );

  ric_reciprocal u_reciprocal (
    .clk(clk),
    .rst_n(center_rst_n),
    .scan_en(scan_en),
    .entry_valid(power_valid),
    .entry_line(power_line),
    .entry_power(power_sum),
    .kill(kill),
    .kill_line(kill_line),
    .write_valid(recip_write),
    .write_line(recip_line),
    .write_mantissa(recip_mantissa),
    .write_exponent(recip_exponent)
  );

  // Distribution
  logic [PARTS-1:0] part_valid;
  logic [WORD_W-1:0] north_data;
  logic [SIDE_W-1:0] north_side;
  logic [WORD_W-1:0] south_data;
  logic [SIDE_W-1:0] south_side;

  ric_distribute u_distribute (
    .clk(clk),
    .rst_n(center_rst_n),
    .scan_en(scan_en),
    .word_accept(class_accept),
    .word(class_word),
    .side(side),
    .part_valid(part_valid),
    .north_data(north_data),
    .north_side(north_side),
    .south_data(south_data),
    .south_side(south_side)
  );

  // Responses
  logic response_valid;
  logic [WORD_W-1:0] response_data;

  ric_response_delay #(
    .STAGES(RESPONSE_STAGES)
  ) u_response_delay (
    .clk(clk),
    .rst_n(center_rst_n),
    .scan_en(scan_en),
    .packet_valid(class_packet),
    .response({read_data, class_word[31:1]}),
    .out_valid(response_valid),
    .out_data(response_data)
  );

  // Partitions, chained in columns
  logic part0_out_valid;
  logic [WORD_W-1:0] part0_out_data;
  logic part2_out_valid;
  logic [WORD_W-1:0] part2_out_data;
  logic [PARTS-1:0] ch_out_valid;
  logic [WORD_W-1:0] ch_out_data [PARTS];

  ric_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .sp_in_valid(part_valid[0]),
    .sp_in_data(south_data),
    .sp_in_side(south_side),
    .sp_out_valid(part0_out_valid),
    .sp_out_data(part0_out_data),
    .ch_in_valid(ch_out_valid[1]),
    .ch_in_data(ch_out_data[1]),
    .ch_out_valid(ch_out_valid[0]),
    .ch_out_data(ch_out_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  ric_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .sp_in_valid(part_valid[1]),
    .sp_in_data(north_data),
    .sp_in_side(north_side),
    /* verilator lint_off PINCONNECTEMPTY */
    .sp_out_valid(),
    .sp_out_data(),
    /* verilator lint_on PINCONNECTEMPTY */
    .ch_in_valid(ch_out_valid[0]),
    .ch_in_data(ch_out_data[0]),
    .ch_out_valid(ch_out_valid[1]),
    .ch_out_data(ch_out_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  ric_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .sp_in_valid(part_valid[2]),
    .sp_in_data(south_data),
    .sp_in_side(south_side),
    .sp_out_valid(part2_out_valid),
    .sp_out_data(part2_out_data),
    .ch_in_valid(ch_out_valid[3]),
    .ch_in_data(ch_out_data[3]),
    .ch_out_valid(ch_out_valid[2]),
    .ch_out_data(ch_out_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  ric_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .sp_in_valid(part_valid[3]),
    .sp_in_data(north_data),
    .sp_in_side(north_side),
    /* verilator lint_off PINCONNECTEMPTY */
    .sp_out_valid(),
    .sp_out_data(),
    /* verilator lint_on PINCONNECTEMPTY */
    .ch_in_valid(ch_out_valid[2]),
    .ch_in_data(ch_out_data[2]),
    .ch_out_valid(ch_out_valid[3]),
    .ch_out_data(ch_out_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[17:16] = '0;

  // Spine register from the south partitions
  logic return_valid;
  logic [WORD_W-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!sync_rst_n)
      return_valid <= 1'b0;
    else
      return_valid <= part0_out_valid | part2_out_valid;
  end

  always_ff @(posedge clk) begin
    return_data <= part0_out_data | part2_out_data;
  end

  // Output merge and port register
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= return_valid | response_valid;
      out_data <= return_data | response_data;
    end
  end

endmodule
