// Per-line registers, configuration packets and the sideband lookup.
// Each classified word reads its line's registers here, in the cycle before the distribution
// register. Packets read and write in this same stage, and so do tone words when they count an
// error, take a restart or add to the reference power. Every access to these registers thus
// happens in word order. A write applies to the very next word, and a read returns the value
// from before its own write. A read of ERRORS clears it as a write does, so it clocks the line
// too.
module ric_line_regs
  import ric_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic class_tone,
  input  logic class_accept,
  input  logic class_packet,
  input  logic class_start,
  input  logic class_stored,
  input  logic class_error,
  input  logic class_pass,
  input  logic [9:0] class_count,
  input  logic [3:0] class_line,
  input  logic [3:0] packet_addr,
  input  logic packet_write,
  input  logic [5:0] packet_ctrl,
  input  logic [23:0] class_power,
  input  logic recip_write,
  input  logic [3:0] recip_line,
  input  logic [15:0] recip_mantissa,
  input  logic [4:0] recip_exponent,
  output logic [SIDE_W-1:0] side,
  output logic [15:0] read_data,
  output logic power_valid,
  output logic [3:0] power_line,
  output logic [26:0] power_sum,
  output logic kill,
  output logic [3:0] kill_line
);

  localparam logic [3:0] ADDR_CTRL = 4'h0;
  localparam logic [3:0] ADDR_RESTART = 4'h1;
  localparam logic [3:0] ADDR_ERRORS = 4'h2;
  localparam logic [3:0] ADDR_REFCOUNT = 4'h3;
  localparam logic [3:0] ADDR_RECIPM = 4'h4;
  localparam logic [3:0] ADDR_RECIPE = 4'h5;
  localparam logic [3:0] ADDR_DATACOUNT = 4'h6;

  // CTRL is held as {step, adapt, cancel}
  localparam logic [5:0] CTRL_RESET = {4'd1, 1'b1, 1'b1};

  logic write;
  logic errors_access;
  logic line_access;

  assign write = class_packet & packet_write;
  assign errors_access = class_packet & (packet_addr == ADDR_ERRORS);
  assign line_access = class_tone | write | errors_access;

  // Per-line registers
  logic [5:0] ctrl_all [LINES];
  logic restart_all [LINES];
  logic [15:0] errors_all [LINES];
  logic [26:0] power_all [LINES];
  logic [15:0] mantissa_all [LINES];
  logic [4:0] exponent_all [LINES];
  logic recip_zero_all [LINES];

  logic [5:0] ctrl_next;
  logic restart_next;
  logic [15:0] errors_next;
  logic [26:0] power_next;

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic line_enable;
    logic line_clk;
    logic recip_enable;
    logic recip_clk;
    logic [5:0] ctrl;
    logic restart;
    logic [15:0] errors;
    logic [26:0] power;
    logic [15:0] mantissa;
    logic [4:0] exponent;
    logic recip_zero;

    assign line_enable = (line_access && (class_line == l)) || !rst_n;
    assign recip_enable = recip_write && (recip_line == l);

    ric_clock_gate u_gate (
      .clk(clk),
      .enable(line_enable),
      .test_enable(scan_en),
      .gated_clk(line_clk)
    );

    ric_clock_gate u_recip_gate (
      .clk(clk),
      .enable(recip_enable),
      .test_enable(scan_en),
      .gated_clk(recip_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        ctrl <= CTRL_RESET;
        restart <= 1'b0;
        errors <= '0;
      end else begin
        ctrl <= ctrl_next;
        restart <= restart_next;
        errors <= errors_next;
      end
    end

    always_ff @(posedge line_clk) begin
      power <= power_next;
    end

    always_ff @(posedge recip_clk) begin
      mantissa <= recip_mantissa;
      exponent <= recip_exponent;
    end

    // The reciprocal reads as zero after reset and after a symbol start that stores nothing. A
    // symbol that opens with a stored reference keeps the old value until the new result lands,
    // inside the window in which a read may return either.
    always_ff @(posedge clk) begin
      if (!rst_n)
        recip_zero <= 1'b1;
      else if (class_tone && class_start && !class_stored && (class_line == l))
        recip_zero <= 1'b1;
      else if (recip_enable)
        recip_zero <= 1'b0;
    end

    assign ctrl_all[l] = ctrl;
    assign restart_all[l] = restart;
    assign errors_all[l] = errors;
    assign power_all[l] = power;
    assign mantissa_all[l] = mantissa;
    assign exponent_all[l] = exponent;
    assign recip_zero_all[l] = recip_zero;
  end

  // Lookup
  logic [5:0] ctrl;
  logic restart;
  logic [15:0] errors;
  logic [26:0] power;
  logic [15:0] mantissa;
  logic [4:0] exponent;
  logic recip_zero;

  assign ctrl = ctrl_all[class_line];
  assign restart = restart_all[class_line];
  assign errors = errors_all[class_line];
  assign power = power_all[class_line];
  assign mantissa = mantissa_all[class_line];
  assign exponent = exponent_all[class_line];
  assign recip_zero = recip_zero_all[class_line];

  // Register updates
  logic [26:0] power_base;

  assign ctrl_next = (write && (packet_addr == ADDR_CTRL)) ? packet_ctrl : ctrl;
  assign restart_next = (write && (packet_addr == ADDR_RESTART)) || (restart && !class_accept);

  always_comb begin
    if (errors_access)
      errors_next = '0;
    else if (class_error && (errors != 16'hffff))
      errors_next = errors + 16'd1;
    else
      errors_next = errors;
  end

  assign power_base = class_start ? '0 : power;
  assign power_next = class_stored ? power_base + 27'(class_power) : power_base;

  assign power_valid = class_stored;
  assign power_line = class_line;
  assign power_sum = power_next;

  // A new symbol drops its line's reciprocals still in flight
  assign kill = class_tone & class_start;
  assign kill_line = class_line;

  // Sideband
  logic recip_clear;

  assign recip_clear = recip_zero | class_start;

  always_comb begin
    side = '0;
    side[S_ORD_HI:S_ORD_LO] = class_count;
    side[S_SYM_START] = class_start;
    side[S_PASS] = class_pass;
    side[S_RESTART] = restart;
    side[S_CANCEL] = ctrl[0];
    side[S_ADAPT] = ctrl[1];
    side[S_STEP_HI:S_STEP_LO] = ctrl[5:2];
    side[S_RECIPM_HI:S_RECIPM_LO] = recip_clear ? '0 : mantissa;
    side[S_RECIPE_HI:S_RECIPE_LO] = recip_clear ? '0 : exponent;
  end

  // Register read for the response
  always_comb begin
    case (packet_addr)
      ADDR_CTRL: read_data = {8'b0, ctrl[5:2], 2'b0, ctrl[1:0]};
      ADDR_RESTART: read_data = {15'b0, restart};
      ADDR_ERRORS: read_data = errors;
      ADDR_REFCOUNT: read_data = {12'b0, class_count[3:0]};
      ADDR_RECIPM: read_data = recip_zero ? '0 : mantissa;
      ADDR_RECIPE: read_data = recip_zero ? '0 : {11'b0, exponent};
      ADDR_DATACOUNT: read_data = {5'b0, class_pass, class_count};
      default: read_data = '0;
    endcase
  end

endmodule
