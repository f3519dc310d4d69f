// SRAM bank of one line
//
// Every SRAM input comes straight from a register and the read data goes straight into a
// capture register, because the macro's access time leaves well under a nanosecond of the
// cycle. Reads take the port whenever they need it. The even word of a write-back is written
// as soon as it is complete, which never meets a read, and the odd word waits in a one-word
// buffer for the first cycle without a read. A read of the odd word that finds the buffer
// still pending at its own address takes the buffered word instead of the SRAM's.
module ric_part_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        read_even,
  input  logic        read_odd,
  input  logic [9:0]  read_ordinal,

  input  logic        write_even,
  input  logic        odd_load,
  input  logic [9:0]  write_ordinal,
  input  logic [63:0] write_word,

  output logic [63:0] coef_word
);

  logic        read;
  logic        access;
  logic        forward;
  logic [10:0] next_addr;
  logic [63:0] next_wdata;

  logic        odd_valid_q;
  logic [9:0]  odd_ordinal_q;
  logic [63:0] odd_word_q;
  logic        odd_clk;

  logic        mem_en_q;
  logic        write_en_q;
  logic        read_en_q;
  logic        forward_q;
  logic [10:0] addr_q;
  logic [63:0] wdata_q;
  logic        port_clk;

  logic [63:0] rdata;
  logic        capture_en_q;
  logic        capture_forward_q;
  logic        captured_forward_q;
  logic [63:0] capture_q;
  logic        capture_clk;

  // Port arbitration
  assign read = read_even | read_odd;
  assign access = read | write_even | odd_valid_q;
  assign forward = read_odd & odd_valid_q & (odd_ordinal_q == read_ordinal);

  always_comb begin
    next_addr = {read_ordinal, read_odd};
    next_wdata = odd_word_q;
    if (!read) begin
      if (write_even) begin
        next_addr = {write_ordinal, 1'b0};
        next_wdata = write_word;
      end else begin
        next_addr = {odd_ordinal_q, 1'b1};
      end
    end
  end

  // SRAM input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_en_q <= 1'b0;
      write_en_q <= 1'b0;
      read_en_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      mem_en_q <= access;
      write_en_q <= access & ~read;
      read_en_q <= read;
      forward_q <= forward;
    end
  end

  ric_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    addr_q <= next_addr;
    wdata_q <= next_wdata;
  end

  ric_sram u_sram (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .mem_en   (mem_en_q),
    .write_en (write_en_q),
    .read_en  (read_en_q),
    .addr     (addr_q),
    .wdata    (wdata_q),
    .rdata    (rdata)
  );

  // Odd word buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_valid_q <= 1'b0;
    end else if (odd_load) begin
      odd_valid_q <= 1'b1;
    end else if (!read) begin
      odd_valid_q <= 1'b0;
    end
  end

  ric_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_ordinal_q <= write_ordinal;
    odd_word_q <= write_word;
  end

  // Read capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_en_q <= 1'b0;
      capture_forward_q <= 1'b0;
    end else begin
      capture_en_q <= read_en_q;
      capture_forward_q <= forward_q;
    end
  end

  ric_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_en_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_q <= rdata;
    captured_forward_q <= capture_forward_q;
  end

  assign coef_word = captured_forward_q ? odd_word_q : capture_q;

endmodule
