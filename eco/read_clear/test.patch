ERRORS clear-on-read in the testbench's own register account, the model, its tests, the vector generator (new cases in run packets) and the vector notes, against the tree. Kept as a unified diff (diff -u); make eco-source applies it with patch -p1 to the copy in build/eco/read_clear/src, whose bench reads the vectors that the patched generator writes there.
--- a/tb/ric_tb.sv
+++ b/tb/ric_tb.sv
@@ -250,7 +250,6 @@
     case (address)
       CTRL: ctrl_reg[line] = data & 16'h00f3;
       RESTART: restart_request[line] = 1'b1;
-      ERRORS: error_count[line] = 0;
       default: ;
     endcase
   endtask
@@ -279,6 +278,9 @@
       read_register(line, int'(word[27:24]), edge_number, slot);
       if (word[23])
         write_register(line, int'(word[27:24]), word[47:32]);
+      // ERRORS clears on any access, a read as well as a write
+      if (word[27:24] == ERRORS)
+        error_count[line] = 0;
       flight_kind[slot] = RESPONSE;
       return;
     end
@@ -540,7 +542,7 @@
   task automatic load_vectors();
     string folder;
     int timed_base;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/read_clear/src/tests/cases/", test_name, "/"};
     foreach (meta[index])
       meta[index] = {1'b1, 32'h0};
     $readmemh({folder, "meta.hex"}, meta);
--- a/model/ric_model.py
+++ b/model/ric_model.py
@@ -308,8 +308,6 @@
             self.ctrl = value & CTRL_MASK
         elif addr == RESTART:
             self.restart = 1
-        elif addr == ERRORS:
-            self.errors = 0
 
 
 class RicTop:
@@ -377,6 +375,9 @@
             known = self.edge - line.last_stored_edge > RECIP_OPEN_CYCLES
         if bit_field(word, 23, 23):
             line.write(addr, bit_field(word, 47, 32))
+        # A read of ERRORS clears it as a write does
+        if addr == ERRORS:
+            line.errors = 0
         return (word & ~(0xFFFF << 32)) | (value << 32), known
 
     def breaks_rules(self, number):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -330,6 +330,92 @@
 bench.put(tone_word(9, 9, 300, 5, 3))
 check("first tone word after reset counts", bench.read(5, DATACOUNT), 1)
 
+# ERRORS clears on any access of its line, a read as well as a write. The response holds the
+# count as of the packet's entry, and the word after it counts from zero. Line 5 shares line 1's
+# partition, so its word right after an accepted one of line 1 is dropped by rule 1, and line 1's
+# words within 15 edges of its accepted one are dropped by rule 2.
+
+
+def read_value(edge):
+    return bench.output_of(edge)[1] >> 32
+
+
+bench = Bench()
+bench.put(tone_word(5, 5, 100, 1, 2))
+bench.put(tone_word(5, 5, 100, 5, 2))
+for tone in (101, 102):
+    bench.put(tone_word(5, 5, tone, 1, 2))
+reads = [bench.put(packet_word(1, ERRORS, 0))]
+bench.put(tone_word(5, 5, 103, 1, 2))
+reads += [bench.put(packet_word(1, ERRORS, 0)) for _ in range(2)]
+bench.put(tone_word(5, 5, 104, 1, 2))
+written = bench.put(packet_word(1, ERRORS, 1, 0x5555))
+after_write = bench.put(packet_word(1, ERRORS, 0))
+bench.put(tone_word(5, 5, 105, 1, 2))
+for addr in (CTRL, RESTART, REFCOUNT, RECIPM, RECIPE, DATACOUNT, 9):
+    bench.put(packet_word(1, addr, 0))
+for addr in (CTRL, REFCOUNT, DATACOUNT, 9):
+    bench.put(packet_word(1, addr, 1, 0x0013))
+bench.put(packet_word(0, ERRORS, 0))
+after_others = bench.put(packet_word(1, ERRORS, 0))
+other_line = [bench.put(packet_word(5, ERRORS, 0)) for _ in range(2)]
+check("read, error in the next word, two reads", [read_value(edge) for edge in reads], [2, 1, 0])
+check("write response and clear", (read_value(written), read_value(after_write)), (1, 0))
+check("other registers and lines leave ERRORS", read_value(after_others), 1)
+check("line 5 keeps its count", [read_value(edge) for edge in other_line], [1, 0])
+
+# CTRL, RESTART and the reference power across ERRORS reads in mid-symbol. The first reference
+# takes a restart, and the second comes with a new request pending. Line 2's reciprocal must
+# cover both references.
+
+bench.idle(15)
+bench.put(tone_word(9, 9, 4000, 2, 0, ref=1))
+bench.idle(15)
+bench.put(packet_word(2, CTRL, 1, 0x0051))
+bench.put(packet_word(2, RESTART, 1, 1))
+bench.put(tone_word(300, -200, 420, 2, 0, ref=1))
+bench.put(tone_word(300, -200, 420, 6, 0, ref=1))
+first_read = bench.put(packet_word(2, ERRORS, 0))
+bench.put(packet_word(2, RESTART, 1, 1))
+second_read = bench.put(packet_word(2, ERRORS, 0))
+held = [bench.put(packet_word(2, addr, 0)) for addr in (CTRL, RESTART)]
+bench.idle(10)
+bench.put(tone_word(100, 400, 445, 2, 0, ref=1))
+taken = bench.put(packet_word(2, RESTART, 0))
+bench.idle(20)
+power = 300 * 300 + 200 * 200 + 100 * 100 + 400 * 400
+check("ERRORS reads in mid-symbol", [read_value(edge) for edge in (first_read, second_read)], [0, 0])
+check("CTRL and RESTART across the reads", [read_value(edge) for edge in held + [taken]], [0x0051, 1, 0])
+check("power over both references", (bench.read(2, RECIPM), bench.read(2, RECIPE)), reciprocal(power))
+check("line 6's dropped reference", bench.read(6, ERRORS), 1)
+
+# Saturation at 0xFFFF, then a read that clears it. Line 3 sends a tone word on every edge, and
+# 15 of every 16 are dropped by rule 2. The run stops right after an accepted word, so the word
+# after the read is dropped.
+
+bench = Bench()
+tone = 0
+while True:
+    edge = bench.put(tone_word(1, 1, tone % 4000 + 40, 3, 2))
+    tone += 1
+    if bench.model.lines[3].errors == 0xFFFF and tone > 70000 and bench.model.last_accepted_line[3] == edge:
+        break
+saturated = bench.put(packet_word(3, ERRORS, 0))
+bench.put(tone_word(1, 1, 39, 3, 2))
+after = bench.put(packet_word(3, ERRORS, 0))
+check("ERRORS holds at 0xFFFF, a read clears it", [read_value(edge) for edge in (saturated, after)], [0xFFFF, 1])
+
+# A reset clears the count, and a read on the first edge that can accept a word returns 0
+
+bench.put(tone_word(1, 1, 38, 3, 2))
+for _ in range(4):
+    k = bench.clock(0)
+bench.put(packet_word(3, ERRORS, 0))
+ignored = bench.put(packet_word(3, ERRORS, 0))
+first = bench.put(packet_word(3, ERRORS, 0))
+check("ERRORS read on edge k + 2 is ignored", (ignored - k, bench.output_of(ignored)), (2, (0, 0, True)))
+check("ERRORS read on edge k + 3", (first - k, bench.output_of(first)), (3, (1, packet_word(3, ERRORS, 0), True)))
+
 passed = results.count(True)
 failed = len(results) - passed
 print(f"{passed} passed, {failed} failed")
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -263,7 +263,8 @@
 
 
 def packets(rng):
-    """Packets in every free cycle, back to back and next to tones of their own line."""
+    """Packets in every free cycle, back to back and next to tones of their own line, then ERRORS
+    accesses around errors, at saturation and after resets (release 1.2.1)."""
     trace = Trace("packets")
     scene = Scene(rng, gain=8000.0)
     k = trace.hold_reset(0, 4)
@@ -308,10 +309,177 @@
     for edge in range(first, end + 48):
         if trace.free(edge):
             trace.put(edge, random_packet(rng, trace, edge))
+
+    # ERRORS clears on read (release 1.2.1). The cases come after the stream above, so its words
+    # are those of release 1.2.
+    reads = read_clear(rng, trace, end + 48 + ROW)
     trace.finish()
+    check_read_clear(trace, reads)
     return trace
 
 
+def errors_around(rng, trace, edge, line):
+    """ERRORS accesses of one line around its errors, from an accepted tone word on edge. Words of
+    the line within 15 edges of it break rule 2, and one of the partner line (same partition)
+    right after it breaks rule 1. Returns the edge after the case."""
+    partner = line ^ 4
+    tone = 3000 + 20 * line
+
+    def drop(offset, drop_line=line):
+        trace.put(edge + offset, tone_word(rng.randrange(-900, 900), rng.randrange(-900, 900), tone + offset,
+                                           drop_line, rng.randrange(16)))
+
+    def access(offset, addr, write=0, access_line=line, wdata=0):
+        trace.put(edge + offset, packet_word(access_line, addr, write, wdata))
+
+    # Reads after a dropped word, an error right after a read, two reads in a row
+    trace.put(edge, tone_word(300, -300, tone, line, 4))
+    drop(1, partner)
+    drop(2)
+    access(3, ERRORS)
+    drop(4)
+    access(5, ERRORS)
+    access(6, ERRORS)
+    drop(7)
+
+    # The line's other registers, read and written, and ERRORS of other lines
+    access(8, CTRL)
+    access(9, CTRL, 1, wdata=ctrl_value(1, 1, rng.randrange(4)))
+    access(10, RESTART)
+    access(11, REFCOUNT)
+    access(12, REFCOUNT, 1, wdata=0xFFFF)
+    access(13, DATACOUNT)
+    access(14, DATACOUNT, 1, wdata=0xFFFF)
+    access(15, rng.randrange(7, 16), rng.randrange(2), wdata=0xFFFF)
+    access(16, ERRORS, access_line=(line + 1) % 16)
+    access(17, ERRORS, access_line=partner)
+    access(18, ERRORS)
+
+    # A write returns the count and clears it like a read
+    trace.put(edge + 19, tone_word(300, -300, tone + 19, line, 4))
+    drop(20)
+    access(21, ERRORS, 1, wdata=rng.randrange(1 << 16))
+    access(22, ERRORS)
+    drop(23)
+    if trace.recip_read_allowed(edge + 24, line):
+        access(24, RECIPM)
+        access(25, RECIPE)
+    return edge + 32
+
+
+def read_clear(rng, trace, edge):
+    """ERRORS accesses on every line, across a symbol, at saturation and after resets. Returns the
+    edges of the reads that check_read_clear holds to their values."""
+    lines = range(16)
+    reads = {}
+
+    # Accesses around errors on every line
+    for line in lines:
+        edge = errors_around(rng, trace, edge, line)
+
+    # CTRL, RESTART and the reference power across ERRORS reads in mid-symbol. Lines 0 to 7 learn
+    # over nine references, the ninth a surplus error that leaves the symbol computed, with
+    # ERRORS read among the references and the data tones. Lines 0, 2, 4 and 6 take a restart
+    # written just before such a read. The second symbol reads what the first wrote.
+    scene = Scene(rng, gain=8000.0)
+    sequence = symbol_sequence(REF_TONES + (3300,), data_tones(24, first=40, spacing=7))
+    half = {line: sequence for line in range(8)}
+    for line in range(8):
+        trace.put(edge + line, packet_word(line, CTRL, 1, ctrl_value(1, 1, line % 3)))
+    edge += ROW
+    for symbol in range(2):
+        scene.next_symbol()
+        start = edge
+        edge = place_rows(trace, start, half, scene_words(scene, rng, lambda line, tone: rng.randrange(2, 9)))
+        for row in (4, 9, 14, 20):
+            for line in range(8):
+                trace.put(start + ROW * row + 8 + line, packet_word(line, ERRORS, 0))
+        if symbol == 0:
+            for line in range(0, 8, 2):
+                trace.put(start + ROW * 13 + 8 + line, packet_word(line, RESTART, 1, 1))
+                trace.put(start + ROW * 13 + 9 + line, packet_word(line, ERRORS, 0))
+            for line in range(8):
+                trace.put(start + ROW * 15 + 8 + line, packet_word(line, CTRL, 0))
+                trace.put(start + ROW * 16 + 8 + line, packet_word(line, RESTART, 0))
+        edge = read_registers(trace, edge + ROW, range(8), [ERRORS, RECIPM, RECIPE, CTRL]) + ROW
+
+    # Saturation. Line 9 sends a tone word on every edge, and rule 2 drops 15 of every 16. Every
+    # 128th edge carries a packet instead: ERRORS of another line, or another register of line 9.
+    # The count holds at 0xFFFF for its last few hundred errors, then a read returns 0xFFFF and
+    # clears it, and the next word's error counts from zero.
+    packets = [(line, ERRORS, 0) for line in lines if line != 9]
+    packets += [(9, CTRL, 0), (9, CTRL, 1), (9, RESTART, 0), (9, REFCOUNT, 0), (9, REFCOUNT, 1),
+                (9, DATACOUNT, 0), (9, DATACOUNT, 1), (9, RECIPM, 0), (9, 12, 0), (9, 12, 1)]
+    saturation = 71000
+    for offset in range(saturation):
+        if offset % 128 == 127:
+            line, addr, write = packets[offset // 128 % len(packets)]
+            wdata = ctrl_value(1, 1, 1) if addr == CTRL else rng.randrange(1 << 16)
+            trace.put(edge + offset, packet_word(line, addr, write, wdata))
+        else:
+            trace.put(edge + offset, tone_word(rng.randrange(-900, 900), rng.randrange(-900, 900),
+                                               40 + offset % 16000, 9, rng.randrange(16)))
+    edge += saturation
+    reads["saturated"] = edge
+    trace.put(edge, packet_word(9, ERRORS, 0))
+    trace.put(edge + 1, tone_word(100, 100, 16100, 9, 2))
+    reads["after saturation"] = edge + 2
+    trace.put(edge + 2, packet_word(9, ERRORS, 0))
+    edge += 3
+
+    # A minimum reset in mid-traffic. Line 9 goes on sending, and in each row another line sends
+    # two words back to back, so every line counts errors. Reads of line 9 on edges k + 1 and
+    # k + 2 are ignored, and the one on edge k + 3, the first that can accept a word, returns 0.
+    # Every other line is read after it.
+    fall = edge + ROW * 24 + 6
+    for offset in range(fall + 4 - edge):
+        row, slot = divmod(offset, ROW)
+        line = row % 16
+        if slot in (6, 7) and line != 9:
+            trace.put(edge + offset, tone_word(200, 200, 2000 + offset, line, 3))
+        else:
+            trace.put(edge + offset, tone_word(50, 50, 100 + offset, 9, 2))
+    k = trace.hold_reset(fall, 4)
+    for offset in (1, 2, 3):
+        trace.put(k + offset, packet_word(9, ERRORS, 0))
+    reads["first after reset"] = k + 3
+    edge = read_registers(trace, k + 4, [line for line in lines if line != 9], [ERRORS])
+
+    # Errors on every line and a second minimum reset, then line 5 read on edge k + 3
+    for line in lines:
+        trace.put(edge + 2 * line, tone_word(10, 10, 200, line, 0, 1))
+        trace.put(edge + 2 * line + 1, tone_word(10, 10, 300, line, 0, 1))
+    k = trace.hold_reset(edge + 2 * ROW, 4)
+    reads["second reset"] = k + 3
+    trace.put(k + 3, packet_word(5, ERRORS, 0))
+    read_registers(trace, k + 4, lines, [ERRORS])
+    return reads
+
+
+def check_read_clear(trace, reads):
+    """The read-clear cases hold what they are meant to: line 9 at 0xFFFF for at least 200 dropped
+    words before the read that clears it, and zero on the first edge after each reset."""
+    model = RicTop()
+    outputs = []
+    held = 0
+    for edge, (rst_n, valid, data) in enumerate(zip(trace.rst_n, trace.valid, trace.data)):
+        saturated = model.lines[9].errors == 0xFFFF
+        outputs.append(model.step(rst_n, valid, data))
+        dropped = valid and not data & 1 and edge not in model.pending
+        if edge < reads["saturated"] and saturated and dropped and data >> 6 & 15 == 9:
+            held += 1
+
+    def value(edge):
+        valid, data, known = outputs[edge + LATENCY]
+        assert valid and known and data >> 24 & 15 == ERRORS and data & 1, edge
+        return data >> 32
+
+    assert value(reads["saturated"]) == 0xFFFF
+    assert value(reads["after saturation"]) == 1
+    assert value(reads["first after reset"]) == 0 and value(reads["second reset"]) == 0
+    assert held >= 200, held
+
+
 def reset_run(rng):
     """Reset at its minimum length and longer, in mid-symbol, with traffic up to and after it."""
     trace = Trace("reset")
@@ -1276,6 +1444,10 @@
                     self.items["data count 0" if count == 0 else
                                "data count 1 to 1023" if count < 1024 else
                                "data count 1024 to 2046" if count < 2047 else "data count 2047"] += 1
+                if addr == ERRORS and response[0]:
+                    count = response[1] >> 32
+                    self.items["errors 0" if count == 0 else "errors 0xFFFF" if count == 0xFFFF else
+                               "errors 1 to 0xFFFE"] += 1
         self.items["open outputs"] += sum(1 for _, _, known in expect[1:] if not known)
 
     def required(self):
@@ -1283,6 +1455,7 @@
                 + [f"held {m}" for m in range(9)] + ["cancel 0", "cancel 1", "adapt 0", "adapt 1"]
                 + [f"{access} {addr}" for access in ("read", "write") for addr in range(8)]
                 + ["data count 0", "data count 1 to 1023", "data count 1024 to 2046", "data count 2047"]
+                + ["errors 0", "errors 1 to 0xFFFE", "errors 0xFFFF"]
                 + ["tie in distance", "gain clamp", "cleaned sample saturated", "coefficient at its limit",
                    "read above the mark", "ordinal 1023", "dropped ref", "dropped data",
                    "surplus ref", "surplus data", "restart taken", "passed in pass state"])
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -52,12 +52,26 @@
                             whose complex amplitude changes every symbol, bit loads 2 to 12
                             on the slicer's grid and noise of 1 LSB rms. Steps are 1, with
                             0 on lines 12 and 13 and 2 on lines 14 and 15.
-packets      202   3,512    Packets in every free cycle and back to back, a write to line 0
+packets      202   76,710   Packets in every free cycle and back to back, a write to line 0
                             in the cycle before each of its tones, packets right after
                             tones of their own line, random uninterpreted bits in packets,
                             every register and an unused address read and written, and
                             ERRORS read in the cycle after a dropped word (DR-2). The last
                             symbol fills all 16 slots and packets follow from the next cycle.
+                            Then the cases of ERRORS clear-on-read (release 1.2.1), after
+                            that stream, which is unchanged. Every line has a read in the
+                            cycle after a dropped word, an error in the word after a read,
+                            two reads in a row, a write, and reads and writes of its other
+                            registers and reads of other lines' ERRORS, which must leave its
+                            count. Lines 0 to 7 read ERRORS among the references and data
+                            tones of two symbols, with CTRL written before, a surplus ninth
+                            reference, and a restart pending across a read on lines 0, 2, 4
+                            and 6. The second symbol reads back the coefficients that the
+                            first wrote. Line 9 sends a word on every edge, 15 of 16 dropped,
+                            until its count has held at 0xFFFF for several hundred errors,
+                            and a read then returns 0xFFFF and clears it. Two minimum resets
+                            follow, with errors counted on every line before them, and each
+                            is followed by an ERRORS read on edge k + 3.
 reset        303   8,558    Minimum reset (4 edges) at start and in the data tones of
                             symbol 1, and a 9-edge reset released after four or five
                             references of every line in symbol 4. Words are offered during
