// Distribution registers, with one bus north and one south and a valid for each partition
module ric_distribute
  import ric_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic word_accept,
  input  logic [WORD_W-1:0] word,
  input  logic [SIDE_W-1:0] side,
  output logic [PARTS-1:0] part_valid,
  output logic [WORD_W-1:0] north_data,
  output logic [SIDE_W-1:0] north_side,
  output logic [WORD_W-1:0] south_data,
  output logic [SIDE_W-1:0] south_side
);

  // Partition k serves the lines with line mod 4 = k, and odd partitions lie north
  logic [1:0] part;
  logic north_enable;
  logic south_enable;
  logic north_clk;
  logic south_clk;

  assign part = word[W_LINE_LO+1:W_LINE_LO];
  assign north_enable = word_accept & part[0];
  assign south_enable = word_accept & ~part[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= '0;
    else
      for (int k = 0; k < PARTS; k++)
        part_valid[k] <= word_accept && (part == 2'(k));
  end

  ric_clock_gate u_north_gate (
    .clk(clk),
    .enable(north_enable),
    .test_enable(scan_en),
    .gated_clk(north_clk)
  );

  ric_clock_gate u_south_gate (
    .clk(clk),
    .enable(south_enable),
    .test_enable(scan_en),
    .gated_clk(south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_data <= word;
    north_side <= side;
  end

  always_ff @(posedge south_clk) begin
    south_data <= word;
    south_side <= side;
  end

endmodule
