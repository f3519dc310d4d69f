DATACOUNT register (address 0x6) in ric_top's RTL, against the tree's RTL. Written by hand, kept as a unified diff (diff -u); make eco-source applies it with patch -p1 to the copy in build/eco/datacount/src.
--- a/rtl/top/ric_classify.sv
+++ b/rtl/top/ric_classify.sv
@@ -27,6 +27,7 @@
   localparam int LINE_EDGES = 15;
   localparam int STREAM_REFS = 8;
   localparam int SLOTS = (NREF < STREAM_REFS) ? NREF : STREAM_REFS;
+  localparam logic [3:0] ADDR_DATACOUNT = 4'h6;
 
   // Word fields
   logic tone;
@@ -220,12 +221,26 @@
     .gated_clk(word_clk)
   );
 
-  // A packet carries its line's reference count for a REFCOUNT read
+  // A packet carries its line's reference count for a REFCOUNT read, or its data count for a
+  // DATACOUNT read. The count field has 10 bits, so the data count's eleventh bit rides in the
+  // pass bit, which a packet leaves unused. The data count has no reset, so a line that has seen
+  // no tone word since reset reads 0 through its seen bit.
+  logic [3:0] packet_addr;
+  logic [10:0] read_data_count;
+
+  assign packet_addr = word[27:24];
+  assign read_data_count = seen_all[line] ? current_data_count : '0;
+
   always_ff @(posedge word_clk) begin
     class_word <= word;
     class_power <= $unsigned(square_i) + $unsigned(square_q);
-    class_pass <= pass_state | (is_ref ? !slot_free : data_base[10]);
     if (packet)
+      class_pass <= read_data_count[10];
+    else
+      class_pass <= pass_state | (is_ref ? !slot_free : data_base[10]);
+    if (packet && packet_addr == ADDR_DATACOUNT)
+      class_count <= read_data_count[9:0];
+    else if (packet)
       class_count <= {6'b0, current_ref_count};
     else if (is_ref)
       class_count <= {6'b0, ref_base};
--- a/rtl/top/ric_line_regs.sv
+++ b/rtl/top/ric_line_regs.sv
@@ -42,6 +42,7 @@
   localparam logic [3:0] ADDR_REFCOUNT = 4'h3;
   localparam logic [3:0] ADDR_RECIPM = 4'h4;
   localparam logic [3:0] ADDR_RECIPE = 4'h5;
+  localparam logic [3:0] ADDR_DATACOUNT = 4'h6;
 
   // CTRL is held as {step, adapt, cancel}
   localparam logic [5:0] CTRL_RESET = {4'd1, 1'b1, 1'b1};
@@ -206,6 +207,7 @@
       ADDR_REFCOUNT: read_data = {12'b0, class_count[3:0]};
       ADDR_RECIPM: read_data = recip_zero ? '0 : mantissa;
       ADDR_RECIPE: read_data = recip_zero ? '0 : {11'b0, exponent};
+      ADDR_DATACOUNT: read_data = {5'b0, class_pass, class_count};
       default: read_data = '0;
     endcase
   end
