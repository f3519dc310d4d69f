DATACOUNT in the testbench, the model, the vector generator (run datacount, reads in random) and the design file's run list, against the tree. Written by hand, kept as a unified diff (diff -u); make eco-source applies it with patch -p1 to the copy in build/eco/datacount/src, whose bench reads the vectors that the patched generator writes there.
--- a/tb/ric_tb.sv
+++ b/tb/ric_tb.sv
@@ -26,6 +26,7 @@
   localparam int REFCOUNT = 3;
   localparam int RECIPM = 4;
   localparam int RECIPE = 5;
+  localparam int DATACOUNT = 6;
 
   logic clk;
   logic rst_n;
@@ -226,6 +227,7 @@
       RESTART: flight_read[slot][0] = {15'b0, restart_request[line]};
       ERRORS: flight_read[slot][0] = error_count[line][15:0];
       REFCOUNT: flight_read[slot][0] = ref_count[line][15:0];
+      DATACOUNT: flight_read[slot][0] = data_count[line][15:0];
       RECIPM, RECIPE: begin
         // Within 16 cycles of a stored reference either side of the update may be read, until
         // the line's next symbol starts.
@@ -538,7 +540,7 @@
   task automatic load_vectors();
     string folder;
     int timed_base;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/datacount/src/tests/cases/", test_name, "/"};
     foreach (meta[index])
       meta[index] = {1'b1, 32'h0};
     $readmemh({folder, "meta.hex"}, meta);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -17,7 +17,9 @@
 =================  ==========================================================
 
 The runs are ``workload``, ``packets``, ``reset``, ``restart``, ``shapes``,
-``rules``, ``refs``, ``long``, ``random``, ``directed`` and ``reset_async``.
+``rules``, ``refs``, ``long``, ``random``, ``directed``, ``reset_async`` and
+``datacount``. Sign-off allows a bench twelve runs, so a new case has to join
+one of these.
 ``meta.hex`` gives the number of edges, so every run ends on its own, and a
 watchdog fails a run that is still going 100 cycles after its last edge. A
 missing or short vector file fails the run.
@@ -49,7 +51,8 @@
   and for each line's first symbol after reset, so that whole symbol comes
   back unchanged and leaves the high-water mark at zero.
 * A configuration response equals its packet in bits 31:0, and its bits 47:32
-  hold the register as of the packet's entry. For ``RECIPM`` and ``RECIPE``
+  hold the register as of the packet's entry. DATACOUNT is taken from the
+  bench's own data count of the line, which every symbol start clears. For ``RECIPM`` and ``RECIPE``
   read within 16 cycles of a stored reference, the value before or after the
   update is taken, unless a symbol of the line has started since.
 * ``out_data`` is zero while ``out_valid`` is low.
--- a/model/ric_model.py
+++ b/model/ric_model.py
@@ -11,7 +11,7 @@
 LINES = 16
 RECIP_OPEN_CYCLES = 16
 
-CTRL, RESTART, ERRORS, REFCOUNT, RECIPM, RECIPE = range(6)
+CTRL, RESTART, ERRORS, REFCOUNT, RECIPM, RECIPE, DATACOUNT = range(7)
 CTRL_RESET = 0x0013
 CTRL_MASK = 0x00F3
 
@@ -299,6 +299,7 @@
             REFCOUNT: self.ref_count,
             RECIPM: self.recip_m,
             RECIPE: self.recip_e,
+            DATACOUNT: self.data_count,
         }
         return values.get(addr, 0)
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from ric_model import (CTRL, ERRORS, LATENCY, PACKET_OTHER_MASK, RECIPE, RECIPM, REFCOUNT, RESTART,
+from ric_model import (CTRL, DATACOUNT, ERRORS, LATENCY, PACKET_OTHER_MASK, RECIPE, RECIPM, REFCOUNT, RESTART,
                        RicTop, grid_bits, nlms_update, packet_word, predict, reciprocal, saturate, slice_point,
                        tone_word, with_iq, word_iq)
 
@@ -23,7 +23,8 @@
 REF_TONES = (420, 445, 825, 850, 890, 915, 1650, 3250)
 NOTCHES = ((417, 464), (811, 928), (1623, 1693), (3246, 3328))
 SEEDS = {"workload": 101, "packets": 202, "reset": 303, "restart": 404, "shapes": 505,
-         "rules": 606, "refs": 707, "long": 808, "random": 909, "directed": 1010, "reset_async": 1111}
+         "rules": 606, "refs": 707, "long": 808, "random": 909, "directed": 1010, "reset_async": 1111,
+         "datacount": 1212}
 DESIGN = json.loads((Path(__file__).resolve().parents[1] / "design.json").read_text())
 PERIOD_PS = round(1000 * DESIGN["clocks"][0]["period_ns"])
 
@@ -736,12 +737,19 @@
             last_line[line] = edge
             last_part[line % 4] = edge
         edge += 1
+
+    # DATACOUNT packets in a fifth of the idle cycles. Drawing them after the stream leaves every
+    # other word as it was before the register existed.
+    for edge in range(len(trace.data)):
+        if not trace.valid[edge] and rng.random() < 0.2:
+            write = int(rng.random() < 0.2)
+            trace.put(edge, packet_word(rng.randrange(16), DATACOUNT, write, rng.randrange(1 << 16)))
     trace.finish()
     return trace
 
 
-def place_words(trace, start, plan, readbacks=None):
-    """Tone-major rows of ready words: the r-th entry of line l goes to edge start + 16 r + l.
+def place_words(trace, start, plan, readbacks=None, period=ROW):
+    """Tone-major rows of ready words: the r-th entry of line l goes to edge start + period r + l.
 
     None leaves a slot empty. The edges of data tones are added to readbacks when it is given."""
     rows = max(len(words) for words in plan.values())
@@ -749,11 +757,11 @@
         for row, word in enumerate(words):
             if word is None:
                 continue
-            edge = start + ROW * row + line
+            edge = start + period * row + line
             trace.put(edge, word)
             if readbacks is not None and not word >> 1 & 1:
                 readbacks.append(edge)
-    return start + ROW * rows
+    return start + period * rows
 
 
 def random_refs(rng, line, tones, scale):
@@ -1007,6 +1015,162 @@
     return trace
 
 
+def read_counts(trace, edge, lines):
+    """DATACOUNT reads of the given lines on the free edges from edge on; returns the edge after them."""
+    for line in lines:
+        while not trace.free(edge):
+            edge += 1
+        trace.put(edge, packet_word(line, DATACOUNT, 0))
+        edge += 1
+    return edge
+
+
+def count_events(trace, edge, line):
+    """Symbol starts and drops on one line with DATACOUNT reads right after each word. Tone words
+    come 16 edges apart, the dropped ones 4 edges after an accepted one (rule 2). partner, of the
+    same partition, is dropped by rule 1 and keeps its count, and other is read next to them."""
+    partner = line ^ 4
+    other = (line + 5) % 16
+    words = [
+        (0, tone_word(300, -200, 420, line, 0, 1)),     # accepted reference after data: 0
+        (16, tone_word(300, -200, 445, line, 0, 1)),
+        (32, tone_word(500, 500, 100, line, 2)),        # 1
+        (48, tone_word(500, 500, 110, line, 2)),        # 2
+        (50, tone_word(500, 500, 4001, partner, 2)),    # rule 1 drop of the partner
+        (52, tone_word(500, 500, 120, line, 2)),        # rule 2 drop, no start: 2
+        (64, tone_word(500, 500, 130, line, 2)),        # 3
+        (80, tone_word(500, 500, 130, line, 2)),        # accepted start: 1
+        (96, tone_word(500, 500, 140, line, 2)),        # 2
+        (100, tone_word(500, 500, 140, line, 2)),       # dropped start: 0
+        (116, tone_word(500, 500, 150, line, 2)),       # 1
+        (132, tone_word(500, 500, 160, line, 2)),       # 2
+        (148, tone_word(500, 500, 170, line, 2)),       # 3, the tones since the drop, not 5
+        (152, tone_word(300, -200, 420, line, 0, 1)),   # dropped reference, start: 0
+        (168, tone_word(300, -200, 445, line, 0, 1)),   # no start: 0
+        (184, tone_word(500, 500, 180, line, 2)),       # 1
+        (200, tone_word(300, -200, 420, line, 0, 1)),   # accepted start: 0
+    ]
+    for offset, word in words:
+        trace.put(edge + offset, word)
+        trace.put(edge + offset + 1, packet_word(word >> 6 & 15, DATACOUNT, 0))
+    for offset, read_line in ((2, other), (31, line), (34, other), (82, other), (140, line), (154, other)):
+        trace.put(edge + offset, packet_word(read_line, DATACOUNT, 0))
+    trace.put(edge + 141, packet_word(line, ERRORS, 0))
+    return edge + 216
+
+
+def datacount(rng):
+    """DATACOUNT reads after every reset, next to tone words, around symbol starts and drops, and
+    at counts up to 2047 (release 1.1)."""
+    trace = Trace("datacount")
+    lines = range(16)
+
+    # Minimum reset at the start. Words offered on edges k + 1 and k + 2 are ignored, and every
+    # line reads 0 from edge k + 3 on (ECO-2).
+    k = trace.hold_reset(0, 4)
+    trace.put(k + 1, tone_word(100, 100, 40, 0, 2))
+    trace.put(k + 2, packet_word(1, DATACOUNT, 1, 0x07FF))
+    edge = read_counts(trace, k + 3, lines)
+
+    # Sixteen minimum resets in mid-traffic, each after 3 to 11 data tones of every line. Rows of
+    # 20 edges leave edges 16 to 19 for reads of line 15 right after its tone, two other lines
+    # back to back, and line 0 right before its next tone. One line per segment carries no
+    # traffic, so it reads 0 all through the segment although it counted before the reset.
+    spaced = 20
+    tones = data_tones(12, first=40, spacing=7)
+    for number in range(16):
+        idle_line = (5 * number + 3) % 16
+        plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + random_data(rng, line, tones)
+                for line in lines if line != idle_line}
+        cut = 7 + number % 8
+        fall = edge + spaced * cut + number
+        k = fall + 3
+        for line, words in plan.items():
+            for row, word in enumerate(words):
+                if edge + spaced * row + line <= k + 2:
+                    trace.put(edge + spaced * row + line, word)
+        for row in range(cut):
+            base = edge + spaced * row
+            others = rng.sample([line for line in lines if line not in (0, 15)], 2)
+            if row % 3 == 1:
+                others[0] = idle_line
+            for slot, line in zip(range(16, 20), [15] + others + [0]):
+                trace.put(base + slot, packet_word(line, DATACOUNT, 0))
+        trace.hold_reset(fall, 4)
+        edge = read_counts(trace, k + 3, [(number + offset) % 16 for offset in lines])
+    plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + random_data(rng, line, tones) for line in lines}
+    edge = place_words(trace, edge, plan, period=spaced)
+    edge = read_counts(trace, edge, lines) + ROW
+
+    # Reads right before and after tone words. Lines 8 to 15 take the even edges of each row, and
+    # the odd edges read the line just before, the line just after, or an idle line. Each line
+    # has an ordinary symbol, a data-only symbol that starts with an accepted data tone whose
+    # index is not above the last, and a short ordinary symbol.
+    sparse = {}
+    for line in range(8, 16):
+        sparse[line] = (random_refs(rng, line, REF_TONES[:2], 600) + random_data(rng, line, data_tones(10, first=100))
+                        + random_data(rng, line, data_tones(5, first=60)) + random_refs(rng, line, REF_TONES[:2], 600)
+                        + random_data(rng, line, data_tones(6, first=100)))
+    rows = max(len(words) for words in sparse.values())
+    for line, words in sparse.items():
+        for row, word in enumerate(words):
+            trace.put(edge + ROW * row + 2 * (line - 8), word)
+    for row in range(rows):
+        for slot in range(1, ROW, 2):
+            if row % 4 == 3:
+                line = rng.randrange(8)
+            elif row % 2:
+                line = 8 + (slot + 1) % ROW // 2
+            else:
+                line = 8 + slot // 2
+            trace.put(edge + ROW * row + slot, packet_word(line, DATACOUNT, 0))
+    edge = read_counts(trace, edge + ROW * rows, lines) + ROW
+
+    # Symbol starts by accepted and dropped words, with a dropped duplicate tone in the middle of
+    # a symbol (see count_events)
+    for line in (3, 6, 9, 12):
+        edge = count_events(trace, edge, line)
+    edge = read_counts(trace, edge, lines) + ROW
+
+    # Full and saturated symbols (ECO-1). Line 1 has 1,024 data tones, line 14 has 1,025, line 6
+    # has 2,049 and line 9 has 2,062, whose last tones come after a minimum reset. Tones from
+    # count 1024 on pass unchanged with an error and still count. Reads come right after the tone
+    # that gives the count, and right before it for 1,024 and 2,047.
+    long_lines = {1: (8, 1024), 6: (8, 2049), 9: (4, 2062), 14: (8, 1025)}
+    targets = {1: (1, 1022, 1023, 1024), 6: (1023, 1024, 1025, 2045, 2046, 2047, 2048, 2049),
+               9: (2046, 2047, 2048, 2049), 14: (1024, 1025)}
+    before = (1024, 2047)
+    plan = {line: random_refs(rng, line, REF_TONES[:refs], 600) + random_data(rng, line, range(40, 40 + count))
+            for line, (refs, count) in long_lines.items()}
+    end = place_words(trace, edge, plan)
+    for line, (refs, _) in long_lines.items():
+        for count in targets[line]:
+            base = edge + ROW * (refs + count - 1)
+            trace.put(base + line + 1, packet_word(line, DATACOUNT, 0))
+            if count in before:
+                trace.put(base + line - 1, packet_word(line, DATACOUNT, 0))
+        for row in range(refs, refs + long_lines[line][1], 160):
+            if trace.free(edge + ROW * row + line + 1):
+                trace.put(edge + ROW * row + line + 1, packet_word(line, DATACOUNT, 0))
+    for row in range(0, 2049, 96):
+        read_counts(trace, edge + ROW * row, [rng.choice((0, 2, 3, 4, 5, 7, 8, 10, 11, 12, 13, 15))])
+
+    # Reads of the finished lines in idle cycles, then a minimum reset in row 2060, while line 9
+    # still sends. Line 6 offers tone words on edges k + 1 and k + 2, which are ignored, and line 9
+    # is read on both sides of its first tone word after the reset.
+    read_counts(trace, edge + ROW * 1038, [1, 14, 1, 14, 6])
+    read_registers(trace, edge + ROW * 2057, long_lines, [ERRORS])
+    read_counts(trace, edge + ROW * 2058, [1, 14, 6, 9, 1, 6, 14])
+    fall = edge + ROW * 2060 + 11
+    k = trace.hold_reset(fall, 4)
+    trace.put(k + 1, tone_word(100, 100, 3000, 6, 2))
+    trace.put(k + 2, tone_word(100, 100, 3001, 6, 2))
+    read_counts(trace, k + 3, [6, 9, 1, 14, 0, 2, 3, 4, 9] + [line for line in lines if line not in long_lines][4:])
+    read_counts(trace, end, lines)
+    trace.finish()
+    return trace
+
+
 RUNS = {
     "workload": workload,
     "packets": packets,
@@ -1019,6 +1183,7 @@
     "random": random_run,
     "directed": directed,
     "reset_async": reset_async_run,
+    "datacount": datacount,
 }
 
 
@@ -1100,17 +1265,24 @@
             if result.ordinal == 1023:
                 self.items["ordinal 1023"] += 1
         self.items.update(model.events)
-        for valid, data in zip(trace.valid, trace.data):
+        for edge, (valid, data) in enumerate(zip(trace.valid, trace.data)):
             if valid and data & 1:
                 access = "write" if data >> 23 & 1 else "read"
                 addr = data >> 24 & 15
-                self.items[f"{access} {min(addr, 6)}"] += 1
+                self.items[f"{access} {min(addr, 7)}"] += 1
+                response = expect[edge + LATENCY]
+                if addr == DATACOUNT and response[0]:
+                    count = response[1] >> 32
+                    self.items["data count 0" if count == 0 else
+                               "data count 1 to 1023" if count < 1024 else
+                               "data count 1024 to 2046" if count < 2047 else "data count 2047"] += 1
         self.items["open outputs"] += sum(1 for _, _, known in expect[1:] if not known)
 
     def required(self):
         return ([f"bit load {b}" for b in range(16)] + [f"step {k}" for k in range(16)]
                 + [f"held {m}" for m in range(9)] + ["cancel 0", "cancel 1", "adapt 0", "adapt 1"]
-                + [f"{access} {addr}" for access in ("read", "write") for addr in range(7)]
+                + [f"{access} {addr}" for access in ("read", "write") for addr in range(8)]
+                + ["data count 0", "data count 1 to 1023", "data count 1024 to 2046", "data count 2047"]
                 + ["tie in distance", "gain clamp", "cleaned sample saturated", "coefficient at its limit",
                    "read above the mark", "ordinal 1023", "dropped ref", "dropped data",
                    "surplus ref", "surplus data", "restart taken", "passed in pass state"])
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,7 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from ric_model import (CTRL, ERRORS, REFCOUNT, RECIPM, RECIPE, RESTART, Partition, RicTop, Sideband,
+from ric_model import (CTRL, DATACOUNT, ERRORS, REFCOUNT, RECIPM, RECIPE, RESTART, Partition, RicTop, Sideband,
                        UnknownCoefficient, decide, packet_word, reciprocal, select_refs, slice_point, tone_word,
                        word_iq)
 
@@ -255,6 +255,81 @@
 check("word due on edge j + 1", bench.outputs[j + 1], (1, packet_word(2, CTRL, 1, 0x0000) | 0x0013 << 32, True))
 check("words inside are lost", [bench.outputs[edge][:2] for edge in range(j + 2, j + 21)], [(0, 0)] * 19)
 
+# DATACOUNT: accepted data tones of the line's current symbol, as of the packet's entry
+
+bench = Bench()
+check("DATACOUNT before any tone word", [bench.read(line, DATACOUNT) for line in (0, 7, 15)], [0, 0, 0])
+before = bench.put(packet_word(2, DATACOUNT, 0))
+bench.put(tone_word(9, 9, 4000, 2, 0, ref=1))
+after = bench.put(packet_word(2, DATACOUNT, 0))
+other = bench.put(packet_word(3, DATACOUNT, 0))
+check("DATACOUNT around a reference", [bench.output_of(edge)[1] >> 32 for edge in (before, after, other)], [0, 0, 0])
+bench.idle(12)
+before = bench.put(packet_word(2, DATACOUNT, 0))
+bench.put(tone_word(9, 9, 100, 2, 3))
+after = bench.put(packet_word(2, DATACOUNT, 0))
+other = bench.put(packet_word(6, DATACOUNT, 0))
+check("DATACOUNT around a data tone", [bench.output_of(edge)[1] >> 32 for edge in (before, after, other)], [0, 1, 0])
+bench.idle(11)
+bench.put(tone_word(9, 9, 110, 2, 3))
+dropped = bench.put(tone_word(9, 9, 120, 2, 3))
+after_drop = bench.put(packet_word(2, DATACOUNT, 0))
+check("DATACOUNT after a dropped data tone", bench.output_of(after_drop)[1] >> 32, 2)
+check("the dropped tone gives no output", bench.output_of(dropped), (0, 0, True))
+
+# A write is ignored, and its response carries the count
+written = bench.put(packet_word(2, DATACOUNT, 1, 0x1234))
+check("DATACOUNT write response", bench.output_of(written)[1] >> 32, 2)
+check("DATACOUNT write ignored", bench.read(2, DATACOUNT), 2)
+
+# Symbol starts: an accepted data tone counts itself, an accepted reference or a dropped word
+# leaves zero
+bench.idle(15)
+bench.put(tone_word(9, 9, 110, 2, 3))
+check("start by an accepted data tone", bench.read(2, DATACOUNT), 1)
+bench.idle(15)
+bench.put(tone_word(9, 9, 200, 2, 3))
+bench.put(tone_word(9, 9, 200, 2, 3))
+check("start by a dropped data tone", bench.read(2, DATACOUNT), 0)
+bench.idle(15)
+for tone in (210, 220, 230):
+    bench.put(tone_word(9, 9, tone, 2, 3))
+    bench.idle(15)
+check("tones since the drop", bench.read(2, DATACOUNT), 3)
+bench.idle(15)
+bench.put(tone_word(9, 9, 240, 2, 3))
+bench.put(tone_word(9, 9, 420, 2, 0, ref=1))
+check("start by a dropped reference", bench.read(2, DATACOUNT), 0)
+bench.idle(15)
+bench.put(tone_word(9, 9, 250, 2, 3))
+bench.idle(15)
+bench.put(tone_word(9, 9, 420, 2, 0, ref=1))
+check("start by an accepted reference", bench.read(2, DATACOUNT), 0)
+
+# Full symbol and saturation on line 5: 1024 reads 0x400, the count holds at 2047
+bench.idle(15)
+counts = {}
+for tone in range(40, 40 + 2049):
+    bench.put(tone_word(1, 1, tone, 5, 2))
+    if tone - 39 in (1023, 1024, 2046, 2047, 2048, 2049):
+        counts[tone - 39] = bench.put(packet_word(5, DATACOUNT, 0))
+        bench.idle(14)
+    else:
+        bench.idle(15)
+check("DATACOUNT at 1023 to 2049 data tones", [bench.output_of(edge)[1] >> 32 for edge in counts.values()],
+      [1023, 1024, 2046, 2047, 2047, 2047])
+check("surplus data tones are errors", bench.read(5, ERRORS), 2049 - 1024)
+
+# Reset clears every count, since a line that has seen no tone word reads 0
+for _ in range(4):
+    bench.clock(0)
+bench.idle(2)
+first = bench.put(packet_word(5, DATACOUNT, 0))
+check("DATACOUNT in the first cycle after reset", bench.output_of(first), (1, packet_word(5, DATACOUNT, 0), True))
+check("DATACOUNT of line 2 after reset", bench.read(2, DATACOUNT), 0)
+bench.put(tone_word(9, 9, 300, 5, 3))
+check("first tone word after reset counts", bench.read(5, DATACOUNT), 1)
+
 passed = results.count(True)
 failed = len(results) - passed
 print(f"{passed} passed, {failed} failed")
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -40,7 +40,8 @@
 its symbols computed begins, after each reset, with a warm-up symbol of one
 word per line at tone 4095. The word is a reference, or a data tone on a
 line whose first symbol opens with data tones, because data tones after a
-reference-only symbol would join it. Every run except ``random`` has one.
+reference-only symbol would join it. Every run except ``random`` and
+``datacount`` has one.
 
 ===========  ====  =======  =================================================================
 Run          Seed  Cycles   Contents
@@ -90,6 +91,10 @@
                             (steps 0 to 15, both enables), bit loads 0 to 15, full-scale
                             samples, two resets, and random ``in_data`` while ``in_valid``
                             is low. Each line's first symbol after either reset passes.
+                            A fifth of the idle cycles carry a DATACOUNT read or an ignored
+                            write of a random line. They are drawn after the rest of the
+                            stream, so the tone words and other packets are those of
+                            release 1.0.
 directed     1010  37,600   Cases for faults that the other runs leave unseen, mostly short
                             and on all lines. A one-tone data-only symbol 16 or 17 cycles
                             after a tone that adapted at ordinal 0, so that it takes the
@@ -118,6 +123,24 @@
                             each reset the rest of the symbol passes, the next symbol writes
                             from an empty high-water mark and the one after it reads, and a
                             last pair of symbols follows the fourth reset.
+datacount    1212  38,630   DATACOUNT reads (release 1.1). A minimum reset, then every line
+                            read from edge k + 3 on, and sixteen minimum resets in
+                            mid-traffic after 3 to 11 data tones of every line, each
+                            followed by reads of all lines from edge k + 3 on, starting with
+                            a different line each time (ECO-2). One line per segment gets
+                            no tone word and reads 0 between the resets. Rows of 20 edges
+                            put reads right after line 15's tone, back to back, and right
+                            before line 0's. Lines 8 to 15 on even edges with reads on the
+                            odd edges, right before and after tones of the same and other
+                            lines, over ordinary, data-only and short symbols. On lines 3,
+                            6, 9 and 12, symbol starts by accepted and dropped references
+                            and data tones, a rule 2 drop and a rule 1 drop of the line of
+                            the same partition, each read in the next cycle, and a read
+                            between symbols after a dropped duplicate. Symbols of 1,024,
+                            1,025, 2,049 and 2,062 data tones on lines 1, 14, 6 and 9, read
+                            at 1,022 to 1,025 and 2,045 to 2,049 data tones, before and
+                            after the tone, and in the idle cycles after the symbol, with
+                            a minimum reset while line 9 still sends (ECO-1).
 ===========  ====  =======  =================================================================
 
 Transmitted points lie on the square grid that the slicer decides on, with
--- a/design.json
+++ b/design.json
@@ -39,7 +39,8 @@
       "+test=long",
       "+test=random",
       "+test=directed",
-      "+test=reset_async"
+      "+test=reset_async",
+      "+test=datacount"
     ]
   },
   "spec": "doc/interface.rst",
