// Clock gate edges against the design clock, bound to every ric_clock_gate
`timescale 1ns/1ps

package clock_gate_check_pkg;
  realtime root_high_time = -1.0;
  int roots = 0;
  int instances = 0;
  int reported = 0;
  int pulsed = 0;
  int idle_shown = 0;
  int bad_gates = 0;
  int bad_edges = 0;
endpackage

module clock_gate_root (
  input logic clk
);

  initial clock_gate_check_pkg::roots++;

  always @(clk) begin
    clock_gate_check_pkg::root_high_time = clk === 1'b1 ? $realtime : -1.0;
  end

endmodule

module clock_gate_check (
  input logic clk,
  input logic gated_clk
);

  localparam int SHOW_LIMIT = 20;

  realtime clk_high_time = -1.0;
  realtime first_bad_time = -1.0;
  realtime first_port_bad_time = -1.0;
  int rises = 0;
  int bad = 0;
  int port_bad = 0;

  initial clock_gate_check_pkg::instances++;

  always @(clk) begin
    clk_high_time = clk === 1'b1 ? $realtime : -1.0;
  end

  // The process above may run after the output's rise in the same time step, so
  // a clock at 1 with no time recorded yet has risen in this step.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      rises++;
    end
    if (clk !== 1'b1 || (clk_high_time >= 0.0 && clk_high_time != $realtime)) begin
      bad++;
      if (bad == 1) begin
        first_bad_time = $realtime;
      end
    end
  end

  // The port's clock is judged after every active event of the step, when the
  // design clock's own process has run, so an inverted or delayed port shows.
  always @(posedge clk) begin
    #0;
    if (clock_gate_check_pkg::root_high_time != $realtime) begin
      port_bad++;
      if (port_bad == 1) begin
        first_port_bad_time = $realtime;
      end
    end
  end

  // Summary
  final begin
    clock_gate_check_pkg::reported++;
    if (rises > 0) begin
      clock_gate_check_pkg::pulsed++;
    end else if (clock_gate_check_pkg::idle_shown < SHOW_LIMIT) begin
      clock_gate_check_pkg::idle_shown++;
      $display("IDLE %m: never pulsed");
    end
    if (bad + port_bad > 0) begin
      clock_gate_check_pkg::bad_gates++;
      clock_gate_check_pkg::bad_edges += bad + port_bad;
    end
    if (bad > 0 && clock_gate_check_pkg::bad_gates <= SHOW_LIMIT) begin
      $display("BAD  %m: %0d rising edges of gated_clk without a rising clk, the first at %.3f ns",
               bad, first_bad_time);
    end
    if (port_bad > 0 && clock_gate_check_pkg::bad_gates <= SHOW_LIMIT) begin
      $display("BAD  %m: %0d rising edges of clk without a rising design clock, the first at %.3f ns",
               port_bad, first_port_bad_time);
    end
    if ($test$plusargs("clock_gate_list")) begin
      $display("GATE %m: %0d rising edges", rises);
    end

    if (clock_gate_check_pkg::reported == clock_gate_check_pkg::instances) begin
      if (clock_gate_check_pkg::roots != 1) begin
        $display("the design clock is bound %0d times, not once", clock_gate_check_pkg::roots);
      end
      if (clock_gate_check_pkg::bad_gates > SHOW_LIMIT) begin
        $display("%0d further gates with bad edges not shown", clock_gate_check_pkg::bad_gates - SHOW_LIMIT);
      end
      $display("clock gates: %0d of %0d pulsed, %0d bad edges",
               clock_gate_check_pkg::pulsed, clock_gate_check_pkg::instances, clock_gate_check_pkg::bad_edges);
      if (clock_gate_check_pkg::bad_edges == 0 && clock_gate_check_pkg::pulsed == clock_gate_check_pkg::instances
          && clock_gate_check_pkg::roots == 1) begin
        $display("CLOCK GATES PASS");
      end else begin
        $display("CLOCK GATES FAIL");
        $error("clock gate check failed");
      end
    end
  end

endmodule

// The design's top and clock port come from the design file
`ifdef CLOCK_GATE_ROOT
bind `CLOCK_GATE_ROOT clock_gate_root u_clock_gate_root (
  .clk (`CLOCK_GATE_ROOT_CLOCK)
);
`endif

bind ric_clock_gate clock_gate_check u_clock_gate_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
