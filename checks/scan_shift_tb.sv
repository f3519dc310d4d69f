// Scan shift bench for the netlists of ric_part, or of ric_top with SCAN_TOP defined
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 128;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Every functional input is held still, and the asynchronous reset high, as the tester does in shift
`ifdef SCAN_TOP
  ric_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_data(48'd0),
    .out_valid(),
    .out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ric_part dut (
    .clk(clk),
    .rst_n(1'b1),
    .sp_in_valid(1'b0),
    .sp_in_data(48'd0),
    .sp_in_side(40'd0),
    .sp_out_valid(),
    .sp_out_data(),
    .ch_in_valid(1'b0),
    .ch_in_data(48'd0),
    .ch_out_valid(),
    .ch_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int first_known [CHAINS];
  int matched [CHAINS];
  int edges;

  initial begin
    int value;

    // Chain lengths from the trace of the netlist
    edges = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $error("no length or polarity given for chain %0d", chain);
        $finish;
      end
      invert[chain] = value != 0;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
      edges = length[chain] > edges ? length[chain] : edges;
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);
      first_known[chain] = -1;
      matched[chain] = 0;
    end
    edges += PATTERN;

    // Bit c enters on edge c + 1, and after edge c the output shows bit c - length
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_index;
        if (edge_index >= length[chain] && edge_index < length[chain] + PATTERN &&
            scan_out[chain] === (pattern[chain][edge_index - length[chain]] ^ invert[chain]))
          matched[chain]++;
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d: first known bit after edge %0d, %0d of %0d bits matched",
               chain, first_known[chain], matched[chain], PATTERN);
    $display("SCAN DONE");
    $finish;
  end

endmodule
