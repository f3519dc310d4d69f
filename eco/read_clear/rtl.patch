--- a/rtl/top/ric_line_regs.sv
+++ b/rtl/top/ric_line_regs.sv
@@ -3,7 +3,8 @@
 // register. Packets read and write in this same stage, and so do tone words when they count an
 // error, take a restart or add to the reference power. Every access to these registers thus
 // happens in word order. A write applies to the very next word, and a read returns the value
-// from before its own write.
+// from before its own write. A read of ERRORS clears it as a write does, so it clocks the line
+// too.
 module ric_line_regs
   import ric_pkg::*;
 (
@@ -48,8 +49,12 @@
   localparam logic [5:0] CTRL_RESET = {4'd1, 1'b1, 1'b1};
 
   logic write;
+  logic errors_access;
+  logic line_access;
 
   assign write = class_packet & packet_write;
+  assign errors_access = class_packet & (packet_addr == ADDR_ERRORS);
+  assign line_access = class_tone | write | errors_access;
 
   // Per-line registers
   logic [5:0] ctrl_all [LINES];
@@ -78,7 +83,7 @@
     logic [4:0] exponent;
     logic recip_zero;
 
-    assign line_enable = ((class_tone || write) && (class_line == l)) || !rst_n;
+    assign line_enable = (line_access && (class_line == l)) || !rst_n;
     assign recip_enable = recip_write && (recip_line == l);
 
     ric_clock_gate u_gate (
@@ -161,7 +166,7 @@
   assign restart_next = (write && (packet_addr == ADDR_RESTART)) || (restart && !class_accept);
 
   always_comb begin
-    if (write && (packet_addr == ADDR_ERRORS))
+    if (errors_access)
       errors_next = '0;
     else if (class_error && (errors != 16'hffff))
       errors_next = errors + 16'd1;
