// Four-state run of ric_top from an unknown start through a minimum reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 10.0;
  localparam int RESET_MIN = 4;
  localparam int IGNORED_AFTER_RELEASE = 2;
  localparam int DRAIN = 24;
  localparam int MAX_EDGES = 1 << 17;
  localparam int PARTS = 4;
  localparam int ITEMS = 2 + 4 * PARTS;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic in_valid = 1'bx;
  logic [47:0] in_data = 'x;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = 'x;
  wire out_valid;
  wire [47:0] out_data;
  wire [17:0] scan_out;

  ric_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Watched signals, as sampled on each rising edge
  logic [ITEMS-1:0] watched;
  string names [ITEMS];

  assign watched[0] = out_valid;
  assign watched[1] = ^out_data;
  assign watched[2] = dut.u_part0.rst_n;
  assign watched[3] = dut.u_part1.rst_n;
  assign watched[4] = dut.u_part2.rst_n;
  assign watched[5] = dut.u_part3.rst_n;
  assign watched[6] = dut.u_part0.sp_in_valid;
  assign watched[7] = dut.u_part1.sp_in_valid;
  assign watched[8] = dut.u_part2.sp_in_valid;
  assign watched[9] = dut.u_part3.sp_in_valid;
  assign watched[10] = dut.u_part0.sp_out_valid;
  assign watched[11] = dut.u_part1.sp_out_valid;
  assign watched[12] = dut.u_part2.sp_out_valid;
  assign watched[13] = dut.u_part3.sp_out_valid;
  assign watched[14] = dut.u_part0.ch_out_valid;
  assign watched[15] = dut.u_part1.ch_out_valid;
  assign watched[16] = dut.u_part2.ch_out_valid;
  assign watched[17] = dut.u_part3.ch_out_valid;

  initial begin
    names[0] = "out_valid";
    names[1] = "out_data";
    for (int part = 0; part < PARTS; part++) begin
      names[2 + part] = $sformatf("u_part%0d.rst_n", part);
      names[6 + part] = $sformatf("u_part%0d.sp_in_valid", part);
      names[10 + part] = $sformatf("u_part%0d.sp_out_valid", part);
      names[14 + part] = $sformatf("u_part%0d.ch_out_valid", part);
    end
  end

  // Stimulus, one line per rising edge: bit 50 scan_en, bit 49 rst_n, bit 48 in_valid,
  // bits 47:0 in_data
  logic [51:0] stim [MAX_EDGES];
  logic judged [MAX_EDGES];
  int lines;
  int edge_number;
  int check_from [ITEMS];
  int unknown_count [ITEMS];
  int first_unknown [ITEMS];
  int checked [ITEMS];
  int words;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (out_valid === 1'b1)
      words++;
    for (int item = 0; item < ITEMS; item++) begin
      if (check_from[item] >= 0 && edge_number >= check_from[item] && judged[edge_number]) begin
        checked[item]++;
        if ($isunknown(watched[item])) begin
          if (unknown_count[item] == 0)
            first_unknown[item] = edge_number;
          unknown_count[item]++;
        end
      end
    end
  end

  initial begin
    string path;
    int file;
    int release_edge;
    int last_low;
    int passed;
    int failed;
    int unjudged;
    logic shifted;
    logic reset_after_shift;

    if (!$value$plusargs("stim=%s", path))
      path = "tests/cases/reset/stim.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    lines = 0;
    while (lines < MAX_EDGES && $fscanf(file, "%h\n", stim[lines]) == 1)
      lines++;
    $fclose(file);
    if (lines == 0 || stim[0][49] !== 1'b0) begin
      $error("%s: no lines, or rst_n not low on its first line", path);
      $finish;
    end
    for (int line = 0; line < lines; line++) begin
      if (stim[line][51] !== 1'b0 || (stim[line][50] === 1'b1 && stim[line][49] !== 1'b1)) begin
        $error("%s line %0d: bit 51 set, or rst_n low in shift mode", path, line);
        $finish;
      end
    end
    last_low = 0;
    while (last_low + 1 < lines && stim[last_low + 1][49] === 1'b0)
      last_low++;
    if (last_low + 1 != RESET_MIN) begin
      $error("%s opens with a reset of %0d edges, not the minimum of %0d", path, last_low + 1, RESET_MIN);
      $finish;
    end

    // Stim line e is sampled on edge e. Because rst_n falls before edge 0, out_valid must be low
    // from edge 1 on. Every other signal is judged from the first edge after rst_n has risen.
    for (int item = 0; item < ITEMS; item++) begin
      check_from[item] = last_low + 1;
      unknown_count[item] = 0;
      first_unknown[item] = -1;
      checked[item] = 0;
    end
    check_from[0] = 1;

    // Shift mode leaves every register undefined, so nothing is judged from the first edge in
    // shift until rst_n has risen again after it
    shifted = 1'b0;
    reset_after_shift = 1'b0;
    unjudged = 0;
    for (int line = 0; line < lines + DRAIN; line++) begin
      if (line < lines && stim[line][50]) begin
        shifted = 1'b1;
        reset_after_shift = 1'b0;
      end else if (shifted && line < lines && !stim[line][49]) begin
        reset_after_shift = 1'b1;
      end else if (reset_after_shift) begin
        shifted = 1'b0;
        reset_after_shift = 1'b0;
      end
      judged[line] = !shifted;
      if (shifted)
        unjudged++;
    end
    edge_number = 0;
    words = 0;

    // Inputs change a quarter period before edge 0 and then at each falling edge. in_valid is
    // unknown wherever the block ignores it (in reset and two edges after release), and in_data
    // wherever no word is offered.
    release_edge = -1;
    #(PERIOD / 4);
    for (int line = 0; line < lines + DRAIN; line++) begin
      logic [51:0] word;
      word = line < lines ? stim[line] : 52'h2_0000_0000_0000;
      if (line > 0)
        @(negedge clk);
      rst_n = word[49];
      scan_en = word[50];
      if (!word[49])
        release_edge = -1;
      else if (release_edge < 0)
        release_edge = line - 1;
      if (!word[49] || (release_edge >= 0 && line <= release_edge + IGNORED_AFTER_RELEASE)) begin
        in_valid = 1'bx;
        in_data = 'x;
      end else begin
        in_valid = word[48];
        in_data = word[48] ? word[47:0] : 'x;
      end
    end
    @(negedge clk);

    passed = 0;
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (unknown_count[item] == 0 && checked[item] > 0) begin
        $display("PASS %s: known on all %0d edges from edge %0d", names[item], checked[item], check_from[item]);
        passed++;
      end else begin
        $display("FAIL %s: unknown on %0d of %0d edges from edge %0d, first on edge %0d", names[item],
                 unknown_count[item], checked[item], check_from[item], first_unknown[item]);
        failed++;
      end
    end
    if (words > 0) begin
      $display("PASS traffic: %0d output words", words);
      passed++;
    end else begin
      $display("FAIL traffic: no output word, so the run shows nothing");
      failed++;
    end
    $display("%0d stimulus lines from %s, starting from unknown registers and SRAM contents", lines, path);
    $display("%0d edges in shift mode or in the reset after it, not judged", unjudged);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
