"""Checks of the reference model against examples worked by hand."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ric_model import (CTRL, DATACOUNT, ERRORS, REFCOUNT, RECIPM, RECIPE, RESTART, Partition, RicTop, Sideband,
                       UnknownCoefficient, decide, packet_word, reciprocal, select_refs, slice_point, tone_word,
                       word_iq)

results = []


def check(name, got, expected):
    results.append(got == expected)
    if got != expected:
        print(f"FAIL {name}: got {got}, expected {expected}")


class Bench:
    """Drives RicTop edge by edge and collects outputs by the edge of their input word."""

    def __init__(self, reset_edges=4):
        self.model = RicTop(record=True)
        self.outputs = []
        for _ in range(reset_edges):
            self.clock(0)
        self.idle(2)

    def clock(self, rst_n=1, word=None, scan_en=0):
        edge = self.model.edge
        self.outputs.append(self.model.step(rst_n, word is not None, word or 0, scan_en))
        return edge

    def idle(self, count):
        for _ in range(count):
            self.clock()

    def put(self, word):
        return self.clock(1, word)

    def output_of(self, edge):
        while len(self.outputs) <= edge + 20:
            self.clock()
        return self.outputs[edge + 20]

    def read(self, line, addr):
        edge = self.put(packet_word(line, addr, 0))
        return self.output_of(edge)[1] >> 32


# Slicer example, then odd bit loads, which use the same square grid on I and Q

def levels(bits, axis):
    return sorted({slice_point((e, e), bits)[axis] for e in range(-2048, 2048)})


check("b=4 sample 700", slice_point((700, 700), 4), (512, 512))
check("b=4 levels", levels(4, 0), [-1536, -512, 512, 1536])
check("b=4 Q levels", levels(4, 1), [-1536, -512, 512, 1536])
check("b=5 I levels", levels(5, 0), list(range(-1792, 2048, 512)))
check("b=5 Q levels", levels(5, 1), list(range(-1792, 2048, 512)))
check("b=5 sample (700, -700)", slice_point((700, -700), 5), (768, -768))
check("b=15 I levels", levels(15, 0)[::255], [-2040, 2040])
check("b=15 Q levels", levels(15, 1), list(range(-2040, 2041, 16)))
check("b=15 Q spacing", slice_point((0, 17), 15)[1] - slice_point((0, 0), 15)[1], 16)
check("b=1 Q", slice_point((-5, 5), 1), (-1024, 1024))
check("b=0 decides zero", slice_point((-900, 700), 0), (0, 0))
check("k=0", decide(-900, 0), 0)

# Reference select with five references at 100 to 500

held = [(100 * n, n, 0) for n in range(1, 6)]
check("tie goes to lower index", select_refs(held, 300), (0, [(1, 0), (2, 0), (3, 0), (4, 0)]))
check("one above the tie", select_refs(held, 301)[0], 1)
check("two references", select_refs(held[:2], 900), (0, [(1, 0), (2, 0), (0, 0), (0, 0)]))
wide = [(100 * n, n, 0) for n in range(1, 9)]
check("eight references, tone 560", select_refs(wide, 560)[0], 3)
check("eight references, tone 550 tie", select_refs(wide, 550)[0], 3)

# Reciprocal: P = 3072 gives z = 11, Pn = 49152, R = floor(2^31 / 49152)

check("P = 3072", reciprocal(3072), (43690, 11))
check("P = 2^15 clamps R", reciprocal(1 << 15), (65535, 15))
check("P = 10^6", reciprocal(10 ** 6), (34359, 19))
check("P = 0", reciprocal(0), (0, 0))

# Update and prediction at the partition's sideband, line 0 with one reference of 1024 + 0j.
# P = 2^20 gives R = 65535, X = 20. At k = 1, sh = 8 and the update is eps * 8 in coefficient units.

part = Partition()
ref = tone_word(1024, 0, 500, 0, 0, ref=1)
part.process(ref, Sideband(ordinal=0, sym_start=1, restart=1))
data = tone_word(600, -300, 510, 0, 2)
side = Sideband(ordinal=0, cancel=1, adapt=1, step=1, recip_m=65535, recip_e=20)
out = part.process(data, side)
check("first symbol passes the sample", word_iq(out), (600, -300))
check("decision at b = 2", part.last.decision, (1024, -1024))
check("updated w0", part.last.updated[0], (-1696, 2896))
check("mark after ordinal 0", part.mark[0], 1)

part.process(ref, Sideband(ordinal=0, sym_start=1))
out = part.process(data, side)
check("second symbol prediction", part.last.prediction, (-212, 362))
check("second symbol output", word_iq(out), (812, -662))

side.cancel = 0
part.process(ref, Sideband(ordinal=0, sym_start=1))
out = part.process(data, side)
check("cancel off passes the sample", word_iq(out), (600, -300))

part.process(ref, Sideband(ordinal=0, sym_start=1, restart=1))
part.process(data, Sideband(ordinal=5, cancel=1))
check("restart clears the mark, ordinal above it leaves it", part.mark[0], 0)

# A read below the mark of a word never written since reset is a model error

part = Partition()
part.mark[0] = 3
try:
    part.process(data, Sideband(ordinal=1, sym_start=1))
    check("unwritten word raises", False, True)
except UnknownCoefficient:
    check("unwritten word raises", True, True)

# First symbol after reset (RP-2). Line 0's first two references went by in reset, and the rest
# of that symbol passes unchanged, counts its references and stores none. The next symbol
# adapts from zero.

bench = Bench()
ref_tones = [420, 440, 830, 870, 900, 1650, 2350, 3250]
first_words = [tone_word(200, -100, tone, 0, 0, ref=1) for tone in ref_tones[2:]]
first_words += [tone_word(300 + 20 * n, -250, 40 + n, 0, 4) for n in range(3)]
first_edges = []
for word in first_words:
    first_edges.append(bench.put(word))
    bench.idle(15)
check("first symbol passes unchanged", [bench.output_of(edge)[:2] for edge in first_edges],
      [(1, word) for word in first_words])
check("first symbol computes nothing", [edge in bench.model.log for edge in first_edges], [False] * 9)
check("first symbol REFCOUNT", bench.read(0, REFCOUNT), 6)
check("first symbol stores no reference", (bench.read(0, RECIPM), bench.read(0, RECIPE)), (0, 0))
check("first symbol leaves the mark", bench.model.partitions[0].mark.get(0, 0), 0)
check("first symbol no errors", bench.read(0, ERRORS), 0)
bench.idle(15)
bench.put(tone_word(200, -100, ref_tones[0], 0, 0, ref=1))
bench.idle(15)
result = bench.model.log[bench.put(tone_word(300, -250, 40, 0, 4))]
check("second symbol computes ordinal 0", (result.ordinal, result.mark, result.coeffs), (0, 0, [(0, 0)] * 4))
check("second symbol adapts", result.updated is not None and result.updated[0] != (0, 0), True)
check("second symbol moves the mark", bench.model.partitions[0].mark[0], 1)

# A dropped first word still starts the first symbol, which passes

bench = Bench()
bench.put(tone_word(1, 1, 420, 0, 0, ref=1))
bench.idle(2)
dropped = bench.put(tone_word(1, 1, 420, 4, 0, ref=1))
bench.idle(15)
bench.put(tone_word(1, 1, 440, 4, 0, ref=1))
check("dropped first word", bench.output_of(dropped)[:2], (0, 0))
check("pass state after a dropped first word", bench.model.lines[4].passing, True)
check("REFCOUNT after a dropped first word", bench.read(4, REFCOUNT), 1)

# Symbol starts (DR-1): references 420 to 3250 and then data at 40 form one symbol. One warm-up
# reference first, so that the symbol is not the first after reset.

bench = Bench()
bench.put(tone_word(200, -100, 4000, 0, 0, ref=1))
bench.idle(15)
for tone in ref_tones:
    bench.put(tone_word(200, -100, tone, 0, 0, ref=1))
    bench.idle(15)
first_data = bench.put(tone_word(300, 300, 40, 0, 6))
check("REFCOUNT after data at 40", bench.read(0, REFCOUNT), 8)
check("data at 40 is ordinal 0", bench.model.log[first_data].ordinal, 0)
check("data at 40 has all references", len(bench.model.log[first_data].held), 8)
bench.idle(15)
second_data = bench.put(tone_word(300, 300, 41, 0, 6))
check("data at 41 has all references", len(bench.model.log[second_data].held), 8)
check("data at 41 is ordinal 1", bench.model.log[second_data].ordinal, 1)
bench.idle(15)
bench.put(tone_word(200, -100, 420, 0, 0, ref=1))
check("reference after data starts a symbol", bench.read(0, REFCOUNT), 1)

# Reference-only symbols (DR-4): tone 420 after 3250 starts a symbol, no surplus errors

for tone in ref_tones[1:] + ref_tones:
    bench.idle(15)
    bench.put(tone_word(200, -100, tone, 0, 0, ref=1))
check("REFCOUNT after reference-only symbols", bench.read(0, REFCOUNT), 8)
check("no surplus errors", bench.read(0, ERRORS), 0)
bench.idle(20)
power = 8 * (200 * 200 + 100 * 100)
check("RECIPM over eight references", bench.read(0, RECIPM), reciprocal(power)[0])
check("RECIPE over eight references", bench.read(0, RECIPE), reciprocal(power)[1])

# A symbol start, here by a dropped reference, ends the window in which RECIPM may show either
# value around a stored reference

bench.idle(15)
bench.put(tone_word(200, -100, 420, 0, 0, ref=1))
bench.put(tone_word(200, -100, 420, 0, 0, ref=1))
read_edge = bench.put(packet_word(0, RECIPM, 0))
check("RECIPM in the cycle after a symbol start", bench.output_of(read_edge), (1, packet_word(0, RECIPM, 0), True))

# Stream rules and the error counter (DR-2)

bench = Bench()
first = bench.put(tone_word(5, 5, 100, 0, 2))
dropped = bench.put(tone_word(5, 5, 100, 4, 2))
errors_read = bench.put(packet_word(4, ERRORS, 0))
check("accepted word leaves after 20 cycles", bench.output_of(first)[:2], (1, tone_word(5, 5, 100, 0, 2)))
check("dropped word gives no output", bench.output_of(dropped), (0, 0, True))
check("ERRORS right after the drop", bench.output_of(errors_read)[1] >> 32, 1)
bench.idle(10)
bench.put(tone_word(5, 5, 101, 4, 2))
bench.idle(5)
bench.put(packet_word(0, RESTART, 1, 1))
check("RESTART held across a rule 2 drop", bench.read(0, RESTART), 1)
bench.put(tone_word(5, 5, 102, 0, 2))
check("RESTART cleared by an accepted word", bench.read(0, RESTART), 0)

# Packets: the response carries the value before its own write

bench = Bench()
edge = bench.put(packet_word(3, CTRL, 1, 0xFFFF))
check("write response holds the reset value", bench.output_of(edge)[1] >> 32, 0x0013)
check("CTRL unused bits read as zero", bench.read(3, CTRL), 0x00F3)
check("other lines keep their reset value", bench.read(4, CTRL), 0x0013)

# Reset: rst_n rises after edge k, a word on edge k + 2 is ignored, one on edge k + 3 is accepted

bench = Bench()
for _ in range(4):
    k = bench.clock(0, tone_word(1, 1, 100, 1, 2))
ignored = bench.put(tone_word(1, 1, 100, 2, 2))
ignored = bench.put(tone_word(1, 1, 100, 3, 2))
accepted = bench.put(tone_word(1, 1, 100, 5, 2))
check("edge k + 2 ignored", (ignored - k, bench.output_of(ignored)), (2, (0, 0, True)))
check("edge k + 3 accepted", (accepted - k, bench.output_of(accepted)[0]), (3, 1))

# Reset in mid-traffic: rst_n low from edge j + 1 on. The sample on edge j + 1 is still the word
# due, the words inside are lost, and the registers hold their reset values afterwards.

bench = Bench()
written = bench.put(packet_word(2, CTRL, 1, 0x0000))
for _ in range(19):
    j = bench.put(packet_word(2, ERRORS, 0))
for _ in range(4):
    k = bench.clock(0)
bench.idle(2)
check("CTRL after a reset in mid-traffic", (k - j, bench.read(2, CTRL)), (4, 0x0013))
check("word due on edge j + 1", bench.outputs[j + 1], (1, packet_word(2, CTRL, 1, 0x0000) | 0x0013 << 32, True))
check("words inside are lost", [bench.outputs[edge][:2] for edge in range(j + 2, j + 21)], [(0, 0)] * 19)

# DATACOUNT: accepted data tones of the line's current symbol, as of the packet's entry

bench = Bench()
check("DATACOUNT before any tone word", [bench.read(line, DATACOUNT) for line in (0, 7, 15)], [0, 0, 0])
before = bench.put(packet_word(2, DATACOUNT, 0))
bench.put(tone_word(9, 9, 4000, 2, 0, ref=1))
after = bench.put(packet_word(2, DATACOUNT, 0))
other = bench.put(packet_word(3, DATACOUNT, 0))
check("DATACOUNT around a reference", [bench.output_of(edge)[1] >> 32 for edge in (before, after, other)], [0, 0, 0])
bench.idle(12)
before = bench.put(packet_word(2, DATACOUNT, 0))
bench.put(tone_word(9, 9, 100, 2, 3))
after = bench.put(packet_word(2, DATACOUNT, 0))
other = bench.put(packet_word(6, DATACOUNT, 0))
check("DATACOUNT around a data tone", [bench.output_of(edge)[1] >> 32 for edge in (before, after, other)], [0, 1, 0])
bench.idle(11)
bench.put(tone_word(9, 9, 110, 2, 3))
dropped = bench.put(tone_word(9, 9, 120, 2, 3))
after_drop = bench.put(packet_word(2, DATACOUNT, 0))
check("DATACOUNT after a dropped data tone", bench.output_of(after_drop)[1] >> 32, 2)
check("the dropped tone gives no output", bench.output_of(dropped), (0, 0, True))

# A write is ignored, and its response carries the count
written = bench.put(packet_word(2, DATACOUNT, 1, 0x1234))
check("DATACOUNT write response", bench.output_of(written)[1] >> 32, 2)
check("DATACOUNT write ignored", bench.read(2, DATACOUNT), 2)

# Symbol starts: an accepted data tone counts itself, an accepted reference or a dropped word
# leaves zero
bench.idle(15)
bench.put(tone_word(9, 9, 110, 2, 3))
check("start by an accepted data tone", bench.read(2, DATACOUNT), 1)
bench.idle(15)
bench.put(tone_word(9, 9, 200, 2, 3))
bench.put(tone_word(9, 9, 200, 2, 3))
check("start by a dropped data tone", bench.read(2, DATACOUNT), 0)
bench.idle(15)
for tone in (210, 220, 230):
    bench.put(tone_word(9, 9, tone, 2, 3))
    bench.idle(15)
check("tones since the drop", bench.read(2, DATACOUNT), 3)
bench.idle(15)
bench.put(tone_word(9, 9, 240, 2, 3))
bench.put(tone_word(9, 9, 420, 2, 0, ref=1))
check("start by a dropped reference", bench.read(2, DATACOUNT), 0)
bench.idle(15)
bench.put(tone_word(9, 9, 250, 2, 3))
bench.idle(15)
bench.put(tone_word(9, 9, 420, 2, 0, ref=1))
check("start by an accepted reference", bench.read(2, DATACOUNT), 0)

# Full symbol and saturation on line 5: 1024 reads 0x400, the count holds at 2047
bench.idle(15)
counts = {}
for tone in range(40, 40 + 2049):
    bench.put(tone_word(1, 1, tone, 5, 2))
    if tone - 39 in (1023, 1024, 2046, 2047, 2048, 2049):
        counts[tone - 39] = bench.put(packet_word(5, DATACOUNT, 0))
        bench.idle(14)
    else:
        bench.idle(15)
check("DATACOUNT at 1023 to 2049 data tones", [bench.output_of(edge)[1] >> 32 for edge in counts.values()],
      [1023, 1024, 2046, 2047, 2047, 2047])
check("surplus data tones are errors", bench.read(5, ERRORS), 2049 - 1024)

# Reset clears every count, since a line that has seen no tone word reads 0
for _ in range(4):
    bench.clock(0)
bench.idle(2)
first = bench.put(packet_word(5, DATACOUNT, 0))
check("DATACOUNT in the first cycle after reset", bench.output_of(first), (1, packet_word(5, DATACOUNT, 0), True))
check("DATACOUNT of line 2 after reset", bench.read(2, DATACOUNT), 0)
bench.put(tone_word(9, 9, 300, 5, 3))
check("first tone word after reset counts", bench.read(5, DATACOUNT), 1)

# ERRORS clears on any access of its line, a read as well as a write. The response holds the
# count as of the packet's entry, and the word after it counts from zero. Line 5 shares line 1's
# partition, so its word right after an accepted one of line 1 is dropped by rule 1, and line 1's
# words within 15 edges of its accepted one are dropped by rule 2.


def read_value(edge):
    return bench.output_of(edge)[1] >> 32


bench = Bench()
bench.put(tone_word(5, 5, 100, 1, 2))
bench.put(tone_word(5, 5, 100, 5, 2))
for tone in (101, 102):
    bench.put(tone_word(5, 5, tone, 1, 2))
reads = [bench.put(packet_word(1, ERRORS, 0))]
bench.put(tone_word(5, 5, 103, 1, 2))
reads += [bench.put(packet_word(1, ERRORS, 0)) for _ in range(2)]
bench.put(tone_word(5, 5, 104, 1, 2))
written = bench.put(packet_word(1, ERRORS, 1, 0x5555))
after_write = bench.put(packet_word(1, ERRORS, 0))
bench.put(tone_word(5, 5, 105, 1, 2))
for addr in (CTRL, RESTART, REFCOUNT, RECIPM, RECIPE, DATACOUNT, 9):
    bench.put(packet_word(1, addr, 0))
for addr in (CTRL, REFCOUNT, DATACOUNT, 9):
    bench.put(packet_word(1, addr, 1, 0x0013))
bench.put(packet_word(0, ERRORS, 0))
after_others = bench.put(packet_word(1, ERRORS, 0))
other_line = [bench.put(packet_word(5, ERRORS, 0)) for _ in range(2)]
check("read, error in the next word, two reads", [read_value(edge) for edge in reads], [2, 1, 0])
check("write response and clear", (read_value(written), read_value(after_write)), (1, 0))
check("other registers and lines leave ERRORS", read_value(after_others), 1)
check("line 5 keeps its count", [read_value(edge) for edge in other_line], [1, 0])

# CTRL, RESTART and the reference power across ERRORS reads in mid-symbol. The first reference
# takes a restart, and the second comes with a new request pending. Line 2's reciprocal must
# cover both references.

bench.idle(15)
bench.put(tone_word(9, 9, 4000, 2, 0, ref=1))
bench.idle(15)
bench.put(packet_word(2, CTRL, 1, 0x0051))
bench.put(packet_word(2, RESTART, 1, 1))
bench.put(tone_word(300, -200, 420, 2, 0, ref=1))
bench.put(tone_word(300, -200, 420, 6, 0, ref=1))
first_read = bench.put(packet_word(2, ERRORS, 0))
bench.put(packet_word(2, RESTART, 1, 1))
second_read = bench.put(packet_word(2, ERRORS, 0))
held = [bench.put(packet_word(2, addr, 0)) for addr in (CTRL, RESTART)]
bench.idle(10)
bench.put(tone_word(100, 400, 445, 2, 0, ref=1))
taken = bench.put(packet_word(2, RESTART, 0))
bench.idle(20)
power = 300 * 300 + 200 * 200 + 100 * 100 + 400 * 400
check("ERRORS reads in mid-symbol", [read_value(edge) for edge in (first_read, second_read)], [0, 0])
check("CTRL and RESTART across the reads", [read_value(edge) for edge in held + [taken]], [0x0051, 1, 0])
check("power over both references", (bench.read(2, RECIPM), bench.read(2, RECIPE)), reciprocal(power))
check("line 6's dropped reference", bench.read(6, ERRORS), 1)

# Saturation at 0xFFFF, then a read that clears it. Line 3 sends a tone word on every edge, and
# 15 of every 16 are dropped by rule 2. The run stops right after an accepted word, so the word
# after the read is dropped.

bench = Bench()
tone = 0
while True:
    edge = bench.put(tone_word(1, 1, tone % 4000 + 40, 3, 2))
    tone += 1
    if bench.model.lines[3].errors == 0xFFFF and tone > 70000 and bench.model.last_accepted_line[3] == edge:
        break
saturated = bench.put(packet_word(3, ERRORS, 0))
bench.put(tone_word(1, 1, 39, 3, 2))
after = bench.put(packet_word(3, ERRORS, 0))
check("ERRORS holds at 0xFFFF, a read clears it", [read_value(edge) for edge in (saturated, after)], [0xFFFF, 1])

# A reset clears the count, and a read on the first edge that can accept a word returns 0

bench.put(tone_word(1, 1, 38, 3, 2))
for _ in range(4):
    k = bench.clock(0)
bench.put(packet_word(3, ERRORS, 0))
ignored = bench.put(packet_word(3, ERRORS, 0))
first = bench.put(packet_word(3, ERRORS, 0))
check("ERRORS read on edge k + 2 is ignored", (ignored - k, bench.output_of(ignored)), (2, (0, 0, True)))
check("ERRORS read on edge k + 3", (first - k, bench.output_of(first)), (3, (1, packet_word(3, ERRORS, 0), True)))

# Shift mode: nothing is known from its first edge until a reset acts again, whatever goes in
# during and after shift, and the reset alone defines the state. CTRL written before shift reads
# its reset value after the reset, and the first word after it is accepted on edge k + 3.

bench = Bench()
bench.put(packet_word(2, CTRL, 1, 0x0000))
bench.put(tone_word(9, 9, 4000, 2, 0, ref=1))
due = bench.put(packet_word(2, CTRL, 0))
bench.idle(20)
first_shift = bench.clock(1, tone_word(9, 9, 100, 3, 2), scan_en=1)
for _ in range(29):
    bench.clock(1, packet_word(2, CTRL, 1, 0x0000), scan_en=1)
for _ in range(30):
    bench.clock(1, packet_word(2, CTRL, 0))
fall = bench.model.edge
for _ in range(4):
    k = bench.clock(0)
bench.idle(2)
first = bench.put(packet_word(2, CTRL, 0))
check("CTRL after shift and reset", bench.output_of(first), (1, packet_word(2, CTRL, 0) | 0x0013 << 32, True))
check("last word out before shift", (first_shift - due, bench.outputs[due + 20]),
      (21, (1, packet_word(2, CTRL, 0), True)))
check("shift to reset unknown", [bench.outputs[edge][2] for edge in range(first_shift, fall + 1)],
      [False] * (fall + 1 - first_shift))
check("idle after the reset", bench.outputs[fall + 1:first + 20], [(0, 0, True)] * (first + 19 - fall))
check("first word after shift and reset", first - k, 3)
try:
    bench.clock(0, scan_en=1)
    check("rst_n low in shift raises", False, True)
except ValueError:
    check("rst_n low in shift raises", True, True)

passed = results.count(True)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
