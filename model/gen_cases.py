"""Test cases for the ric_top testbench, with expected outputs from the reference model."""

import argparse
import cmath
import json
import math
import random
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ric_model import (CTRL, DATACOUNT, ERRORS, LATENCY, PACKET_OTHER_MASK, RECIPE, RECIPM, REFCOUNT, RESTART,
                       RicTop, grid_bits, nlms_update, packet_word, predict, reciprocal, saturate, slice_point,
                       tone_word, with_iq, word_iq)

SYMBOL_PERIOD = 21250
ROW = 16
TAIL = LATENCY + 4
WARM_UP_TONE = 4095
REF_TONES = (420, 445, 825, 850, 890, 915, 1650, 3250)
NOTCHES = ((417, 464), (811, 928), (1623, 1693), (3246, 3328))
SEEDS = {"workload": 101, "packets": 202, "reset": 303, "restart": 404, "shapes": 505,
         "rules": 606, "refs": 707, "long": 808, "random": 909, "directed": 1010, "reset_async": 1111,
         "datacount": 1212}
DESIGN = json.loads((Path(__file__).resolve().parents[1] / "design.json").read_text())
PERIOD_PS = round(1000 * DESIGN["clocks"][0]["period_ns"])


class Trace:
    """Per-edge inputs of one run, with the clean points and measured symbols."""

    def __init__(self, name):
        self.name = name
        self.rst_n = []
        self.scan_en = []
        self.valid = []
        self.data = []
        self.clean = {}
        self.marks = []
        self.ref_edges = {line: [] for line in range(16)}
        self.timed = {}

    def extend(self, edge):
        while len(self.data) <= edge:
            self.rst_n.append(1)
            self.scan_en.append(0)
            self.valid.append(0)
            self.data.append(0)

    def free(self, edge):
        return edge >= len(self.data) or not self.valid[edge]

    def put(self, edge, word, clean=None):
        self.extend(edge)
        assert not self.valid[edge], f"{self.name}: edge {edge} taken"
        self.valid[edge] = 1
        self.data[edge] = word
        if not word & 1 and word >> 1 & 1:
            self.ref_edges[word >> 6 & 15].append(edge)
        if clean is not None:
            self.clean[edge] = clean

    def drop_word(self, edge):
        self.valid[edge] = 0
        self.data[edge] = 0
        self.clean.pop(edge, None)

    def hold_reset(self, first, edges, fall_ps=None, rise_ps=None):
        """Hold rst_n low on edges first .. first + edges - 1; return k, the last of them.

        rst_n changes just after the edge before, unless fall_ps or rise_ps moves its fall or its
        rise to that many picoseconds before edge first or edge k + 1."""
        last = first + edges - 1
        self.extend(last + 1)
        for edge in range(first, first + edges):
            assert not self.scan_en[edge], f"{self.name}: rst_n low in shift on edge {edge}"
            self.rst_n[edge] = 0
        if fall_ps is not None:
            self.timed[first] = fall_ps
        if rise_ps is not None:
            self.timed[last + 1] = rise_ps
        return last

    def shift(self, first, edges):
        """Hold scan_en high on edges first .. first + edges - 1; return the last of them."""
        last = first + edges - 1
        self.extend(last)
        for edge in range(first, last + 1):
            assert self.rst_n[edge], f"{self.name}: rst_n low in shift on edge {edge}"
            self.scan_en[edge] = 1
        return last

    def shift_to_reset(self):
        """Edges from the first in shift mode to the first with rst_n low after it."""
        edges = set()
        inside = False
        for edge, (scan_en, rst_n) in enumerate(zip(self.scan_en, self.rst_n)):
            inside = inside or bool(scan_en)
            if inside:
                edges.add(edge)
            if not rst_n:
                inside = False
        assert not inside, f"{self.name}: no reset after shift mode"
        return edges

    def recip_read_allowed(self, edge, line):
        return not any(edge - 20 <= ref_edge < edge for ref_edge in self.ref_edges[line])

    def finish(self):
        self.extend(len(self.data) + TAIL - 1)


# Signals

def level(rng, levels_log2):
    if levels_log2 == 0:
        return 0
    index = rng.randrange(1 << levels_log2)
    return (2 * index + 1 - (1 << levels_log2)) << (11 - levels_log2)


def grid_point(rng, bits):
    """A point of the square grid that the slicer decides on. For odd b this is the full square,
    a few corner points more than the cross that the FEQ would send, which the slicer treats alike."""
    return complex(level(rng, grid_bits(bits)), level(rng, grid_bits(bits)))


class Scene:
    """Narrowband ingress on every line: a carrier between tones whose leakage falls off as the
    inverse of the distance, seen through a smooth FEQ scaling, with a new amplitude each symbol."""

    def __init__(self, rng, gain=25000.0, noise=1.0):
        self.rng = rng
        self.gain = gain
        self.noise = noise
        self.carrier = [860.4 + line + 0.05 * (line % 5) for line in range(16)]
        self.slope = [0.0031 + 0.0002 * line for line in range(16)]
        self.amplitude = [0j] * 16
        self.next_symbol()

    def next_symbol(self):
        for line in range(16):
            magnitude = self.gain * self.rng.uniform(0.6, 1.0)
            self.amplitude[line] = cmath.rect(magnitude, self.rng.uniform(0.0, 2 * math.pi))

    def leakage(self, line, tone):
        offset = tone - self.carrier[line]
        sinc = math.sin(math.pi * offset) / (math.pi * offset)
        return sinc * (0.7 + tone / 4000) * cmath.exp(1j * self.slope[line] * tone)

    def peak(self, line, tone):
        return self.gain * abs(self.leakage(line, tone))

    def received(self, line, tone, point=0j):
        value = point + self.amplitude[line] * self.leakage(line, tone)
        value += complex(self.rng.gauss(0.0, self.noise), self.rng.gauss(0.0, self.noise))
        return saturate(round(value.real), 12), saturate(round(value.imag), 12)

    def ref_word(self, line, tone):
        return tone_word(*self.received(line, tone), tone, line, 0, ref=1)

    def data_word(self, line, tone, bits):
        point = grid_point(self.rng, bits)
        clean = (int(point.real), int(point.imag))
        return tone_word(*self.received(line, tone, point), tone, line, bits), clean


def data_tones(count, first=40, spacing=3):
    tones = []
    tone = first
    while len(tones) < count:
        if not any(low <= tone <= high for low, high in NOTCHES):
            tones.append(tone)
        tone += spacing
    return tones


def place_rows(trace, start, sequences, make_word):
    """Tone-major rows: the r-th word of line l goes to edge start + 16 r + l.

    sequences maps a line to its list of (tone, ref); returns the edge after the last row."""
    rows = max((len(sequence) for sequence in sequences.values()), default=0)
    for line, sequence in sequences.items():
        for row, (tone, ref) in enumerate(sequence):
            word, clean = make_word(line, tone, ref)
            trace.put(start + ROW * row + line, word, clean)
    return start + ROW * rows


def warm_up(trace, start, lines, data_first=()):
    """One tone word a line on edge start + line, so that the line's first symbol after reset, which
    passes unchanged, is over before the case begins. The word is a reference unless the line's
    next symbol opens with a data tone, which would otherwise join it. Its index is above every
    tone of the runs, so the next word of the same kind starts a symbol."""
    for line in lines:
        ref = int(line not in data_first)
        trace.put(start + line, tone_word(64 * line - 512, 512 - 64 * line, WARM_UP_TONE, line, 4 * (1 - ref), ref))
    return start + ROW


def symbol_sequence(refs, data):
    return [(tone, 1) for tone in refs] + [(tone, 0) for tone in data]


def scene_words(scene, rng, bits_of=None):
    def make_word(line, tone, ref):
        if ref:
            return scene.ref_word(line, tone), None
        bits = bits_of(line, tone) if bits_of else rng.randrange(16)
        word, _ = scene.data_word(line, tone, bits)
        return word, None
    return make_word


def random_packet(rng, trace, edge, line=None, addr=None, write=None):
    line = rng.randrange(16) if line is None else line
    if addr is None:
        addr = rng.choice((CTRL, CTRL, RESTART, ERRORS, ERRORS, REFCOUNT, RECIPM, RECIPE, rng.randrange(16)))
    if write is None:
        write = rng.random() < 0.5
    if addr in (RECIPM, RECIPE) and not trace.recip_read_allowed(edge, line):
        addr = REFCOUNT
    wdata = rng.randrange(1 << 16)
    if addr == CTRL and write:
        wdata = (wdata & ~0xF3) | rng.choice((0x3, 0x3, 0x1, 0x2, 0x0)) | rng.randrange(16) << 4
    return packet_word(line, addr, int(write), wdata, rng.randrange(1 << 48) & PACKET_OTHER_MASK)


def read_registers(trace, edge, lines, addrs):
    for line in lines:
        for addr in addrs:
            if addr in (RECIPM, RECIPE):
                assert trace.recip_read_allowed(edge, line)
            trace.put(edge, packet_word(line, addr, 0))
            edge += 1
    return edge


def ctrl_value(cancel, adapt, step):
    return cancel | adapt << 1 | step << 4


# Runs

def workload(rng):
    """Three full 16-line symbols, one every 21,250 cycles, with narrowband ingress on every line."""
    trace = Trace("workload")
    scene = Scene(rng)
    k = trace.hold_reset(0, 5)

    steps = [1] * 12 + [0, 0, 2, 2]
    edge = k + 3
    for line in range(16):
        trace.put(edge, packet_word(line, CTRL, 1, ctrl_value(1, 1, steps[line])))
        edge += 1
    edge = read_registers(trace, edge, range(16), [CTRL])
    warm_up(trace, edge, range(16))

    tones = data_tones(1024)
    bit_loads = {}
    for line in range(16):
        for tone in tones:
            budget = 4 * scene.noise + 0.8 * scene.peak(line, tone)
            bits = 12
            while bits > 2 and (1 << (11 - grid_bits(bits))) < budget:
                bits -= 1
            bits = bits - tone // 320 - rng.choice((0, 0, 1))
            bit_loads[line, tone] = max(2, min(12, bits))

    def make_word(line, tone, ref):
        if ref:
            return scene.ref_word(line, tone), None
        return scene.data_word(line, tone, bit_loads[line, tone])

    sequence = symbol_sequence(REF_TONES, tones)
    first = 64
    for symbol in range(3):
        start = first + symbol * SYMBOL_PERIOD
        scene.next_symbol()
        end = place_rows(trace, start, {line: sequence for line in range(16)}, make_word)
        trace.marks.append((start, end - 1))
        read_registers(trace, end + 4, range(16), [ERRORS, REFCOUNT, RECIPM, RECIPE])
    trace.finish()
    return trace


def packets(rng):
    """Packets in every free cycle, back to back and next to tones of their own line, then ERRORS
    accesses around errors, at saturation and after resets (release 1.2.1)."""
    trace = Trace("packets")
    scene = Scene(rng, gain=8000.0)
    k = trace.hold_reset(0, 4)
    first = k + 3
    start = warm_up(trace, first + 2, range(8))

    # Lines 0 to 7 carry tones, slots 8 to 15 of every row are free
    tones = data_tones(60, first=40, spacing=5)
    half = {line: symbol_sequence(REF_TONES[:6], tones) for line in range(8)}
    for symbol in range(3):
        scene.next_symbol()
        end = place_rows(trace, start, half, scene_words(scene, rng))

        # Dropped words followed by a read of ERRORS (DR-2)
        drop_row = 10 + 20 * symbol
        base = start + ROW * drop_row
        tone, ref = half[1][drop_row]
        trace.put(base + 9, tone_word(100, -100, tone + 1, 1, 4, ref))
        trace.put(base + 10, packet_word(1, ERRORS, 0))
        base = start + ROW * 2
        tone, ref = half[2 + symbol][2]
        trace.put(base + 10 + symbol, tone_word(-50, 70, tone + 1, 2 + symbol, 0, ref))
        trace.put(base + 11 + symbol, packet_word(2 + symbol, ERRORS, 0))

        # A write to line 0 in the cycle before its next tone, a packet of line 7 after its tone
        rows = len(half[0])
        for row in range(rows):
            base = start + ROW * row
            if row + 1 < rows:
                addr = rng.choice((CTRL, CTRL, CTRL, RESTART, ERRORS))
                trace.put(base + 15, random_packet(rng, trace, base + 15, line=0, addr=addr, write=True))
            trace.put(base + 8, random_packet(rng, trace, base + 8, line=7))
        start = end + 8

    # All 16 lines, then back-to-back packets from the cycle after line 15's last tone
    scene.next_symbol()
    full = {line: symbol_sequence(REF_TONES[:4], tones[:10]) for line in range(16)}
    end = place_rows(trace, start, full, scene_words(scene, rng))
    for edge in range(end, end + 48):
        trace.put(edge, random_packet(rng, trace, edge, line=15 if edge == end else None))

    for edge in range(first, end + 48):
        if trace.free(edge):
            trace.put(edge, random_packet(rng, trace, edge))

    # ERRORS clears on read (release 1.2.1). The cases come after the stream above, so its words
    # are those of release 1.2.
    reads = read_clear(rng, trace, end + 48 + ROW)
    trace.finish()
    check_read_clear(trace, reads)
    return trace


def errors_around(rng, trace, edge, line):
    """ERRORS accesses of one line around its errors, from an accepted tone word on edge. Words of
    the line within 15 edges of it break rule 2, and one of the partner line (same partition)
    right after it breaks rule 1. Returns the edge after the case."""
    partner = line ^ 4
    tone = 3000 + 20 * line

    def drop(offset, drop_line=line):
        trace.put(edge + offset, tone_word(rng.randrange(-900, 900), rng.randrange(-900, 900), tone + offset,
                                           drop_line, rng.randrange(16)))

    def access(offset, addr, write=0, access_line=line, wdata=0):
        trace.put(edge + offset, packet_word(access_line, addr, write, wdata))

    # Reads after a dropped word, an error right after a read, two reads in a row
    trace.put(edge, tone_word(300, -300, tone, line, 4))
    drop(1, partner)
    drop(2)
    access(3, ERRORS)
    drop(4)
    access(5, ERRORS)
    access(6, ERRORS)
    drop(7)

    # The line's other registers, read and written, and ERRORS of other lines
    access(8, CTRL)
    access(9, CTRL, 1, wdata=ctrl_value(1, 1, rng.randrange(4)))
    access(10, RESTART)
    access(11, REFCOUNT)
    access(12, REFCOUNT, 1, wdata=0xFFFF)
    access(13, DATACOUNT)
    access(14, DATACOUNT, 1, wdata=0xFFFF)
    access(15, rng.randrange(7, 16), rng.randrange(2), wdata=0xFFFF)
    access(16, ERRORS, access_line=(line + 1) % 16)
    access(17, ERRORS, access_line=partner)
    access(18, ERRORS)

    # A write returns the count and clears it like a read
    trace.put(edge + 19, tone_word(300, -300, tone + 19, line, 4))
    drop(20)
    access(21, ERRORS, 1, wdata=rng.randrange(1 << 16))
    access(22, ERRORS)
    drop(23)
    if trace.recip_read_allowed(edge + 24, line):
        access(24, RECIPM)
        access(25, RECIPE)
    return edge + 32


def read_clear(rng, trace, edge):
    """ERRORS accesses on every line, across a symbol, at saturation and after resets. Returns the
    edges of the reads that check_read_clear holds to their values."""
    lines = range(16)
    reads = {}

    # Accesses around errors on every line
    for line in lines:
        edge = errors_around(rng, trace, edge, line)

    # CTRL, RESTART and the reference power across ERRORS reads in mid-symbol. Lines 0 to 7 learn
    # over nine references, the ninth a surplus error that leaves the symbol computed, with
    # ERRORS read among the references and the data tones. Lines 0, 2, 4 and 6 take a restart
    # written just before such a read. The second symbol reads what the first wrote.
    scene = Scene(rng, gain=8000.0)
    sequence = symbol_sequence(REF_TONES + (3300,), data_tones(24, first=40, spacing=7))
    half = {line: sequence for line in range(8)}
    for line in range(8):
        trace.put(edge + line, packet_word(line, CTRL, 1, ctrl_value(1, 1, line % 3)))
    edge += ROW
    for symbol in range(2):
        scene.next_symbol()
        start = edge
        edge = place_rows(trace, start, half, scene_words(scene, rng, lambda line, tone: rng.randrange(2, 9)))
        for row in (4, 9, 14, 20):
            for line in range(8):
                trace.put(start + ROW * row + 8 + line, packet_word(line, ERRORS, 0))
        if symbol == 0:
            for line in range(0, 8, 2):
                trace.put(start + ROW * 13 + 8 + line, packet_word(line, RESTART, 1, 1))
                trace.put(start + ROW * 13 + 9 + line, packet_word(line, ERRORS, 0))
            for line in range(8):
                trace.put(start + ROW * 15 + 8 + line, packet_word(line, CTRL, 0))
                trace.put(start + ROW * 16 + 8 + line, packet_word(line, RESTART, 0))
        edge = read_registers(trace, edge + ROW, range(8), [ERRORS, RECIPM, RECIPE, CTRL]) + ROW

    # Saturation. Line 9 sends a tone word on every edge, and rule 2 drops 15 of every 16. Every
    # 128th edge carries a packet instead: ERRORS of another line, or another register of line 9.
    # The count holds at 0xFFFF for its last few hundred errors, then a read returns 0xFFFF and
    # clears it, and the next word's error counts from zero.
    packets = [(line, ERRORS, 0) for line in lines if line != 9]
    packets += [(9, CTRL, 0), (9, CTRL, 1), (9, RESTART, 0), (9, REFCOUNT, 0), (9, REFCOUNT, 1),
                (9, DATACOUNT, 0), (9, DATACOUNT, 1), (9, RECIPM, 0), (9, 12, 0), (9, 12, 1)]
    saturation = 71000
    for offset in range(saturation):
        if offset % 128 == 127:
            line, addr, write = packets[offset // 128 % len(packets)]
            wdata = ctrl_value(1, 1, 1) if addr == CTRL else rng.randrange(1 << 16)
            trace.put(edge + offset, packet_word(line, addr, write, wdata))
        else:
            trace.put(edge + offset, tone_word(rng.randrange(-900, 900), rng.randrange(-900, 900),
                                               40 + offset % 16000, 9, rng.randrange(16)))
    edge += saturation
    reads["saturated"] = edge
    trace.put(edge, packet_word(9, ERRORS, 0))
    trace.put(edge + 1, tone_word(100, 100, 16100, 9, 2))
    reads["after saturation"] = edge + 2
    trace.put(edge + 2, packet_word(9, ERRORS, 0))
    edge += 3

    # A minimum reset in mid-traffic. Line 9 goes on sending, and in each row another line sends
    # two words back to back, so every line counts errors. Reads of line 9 on edges k + 1 and
    # k + 2 are ignored, and the one on edge k + 3, the first that can accept a word, returns 0.
    # Every other line is read after it.
    fall = edge + ROW * 24 + 6
    for offset in range(fall + 4 - edge):
        row, slot = divmod(offset, ROW)
        line = row % 16
        if slot in (6, 7) and line != 9:
            trace.put(edge + offset, tone_word(200, 200, 2000 + offset, line, 3))
        else:
            trace.put(edge + offset, tone_word(50, 50, 100 + offset, 9, 2))
    k = trace.hold_reset(fall, 4)
    for offset in (1, 2, 3):
        trace.put(k + offset, packet_word(9, ERRORS, 0))
    reads["first after reset"] = k + 3
    edge = read_registers(trace, k + 4, [line for line in lines if line != 9], [ERRORS])

    # Errors on every line and a second minimum reset, then line 5 read on edge k + 3
    for line in lines:
        trace.put(edge + 2 * line, tone_word(10, 10, 200, line, 0, 1))
        trace.put(edge + 2 * line + 1, tone_word(10, 10, 300, line, 0, 1))
    k = trace.hold_reset(edge + 2 * ROW, 4)
    reads["second reset"] = k + 3
    trace.put(k + 3, packet_word(5, ERRORS, 0))
    read_registers(trace, k + 4, lines, [ERRORS])
    return reads


def check_read_clear(trace, reads):
    """The read-clear cases hold what they are meant to: line 9 at 0xFFFF for at least 200 dropped
    words before the read that clears it, and zero on the first edge after each reset."""
    model = RicTop()
    outputs = []
    held = 0
    for edge, (rst_n, valid, data) in enumerate(zip(trace.rst_n, trace.valid, trace.data)):
        saturated = model.lines[9].errors == 0xFFFF
        outputs.append(model.step(rst_n, valid, data))
        dropped = valid and not data & 1 and edge not in model.pending
        if edge < reads["saturated"] and saturated and dropped and data >> 6 & 15 == 9:
            held += 1

    def value(edge):
        valid, data, known = outputs[edge + LATENCY]
        assert valid and known and data >> 24 & 15 == ERRORS and data & 1, edge
        return data >> 32

    assert value(reads["saturated"]) == 0xFFFF
    assert value(reads["after saturation"]) == 1
    assert value(reads["first after reset"]) == 0 and value(reads["second reset"]) == 0
    assert held >= 200, held


def reset_run(rng):
    """Reset at its minimum length and longer, in mid-symbol, with traffic up to and after it."""
    trace = Trace("reset")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    edge = k + 3
    for line in range(16):
        trace.put(edge + line, packet_word(line, CTRL, 1, ctrl_value(1, 1, rng.choice((0, 1, 2, 3)))))
    warm_up(trace, edge + 16, range(16))

    # Symbols of 80 data tones, with short ones of 30 as symbols 2 and 6
    tones = data_tones(80, first=40, spacing=4)
    make_word = scene_words(scene, rng, lambda line, tone: rng.randrange(2, 13))
    start = edge + 32
    symbol_starts = []
    for count in (80, 80, 30, 80, 80, 80, 30):
        scene.next_symbol()
        symbol_starts.append(start)
        sequences = {line: symbol_sequence(REF_TONES, tones[:count]) for line in range(16)}
        start = place_rows(trace, start, sequences, make_word) + 40

    # Minimum reset in the data tones of symbol 1: a packet write on edge k + 2 is ignored and a
    # read of the same register on edge k + 3 is accepted. The rest of symbol 1 passes, the short
    # symbol 2 writes from an empty mark and symbol 3 reads on both sides of it (DR-3).
    k = trace.hold_reset(symbol_starts[1] + ROW * 40 + 5, 4)
    for edge in (k + 2, k + 3):
        trace.drop_word(edge)
    line = (k + 3) % ROW
    trace.put(k + 2, packet_word(line, CTRL, 1, ctrl_value(0, 0, 9)))
    trace.put(k + 3, packet_word(line, CTRL, 0))
    read_registers(trace, symbol_starts[2] - 36, range(16), [ERRORS, REFCOUNT])

    # Longer reset in the references of symbol 4, released after four or five of each line's
    # references, with a reference on edge k + 3. The rest of symbol 4 passes and counts its
    # references, symbol 5 adapts from zero and symbol 6 reads what it wrote.
    k = trace.hold_reset(symbol_starts[4] + ROW * 3 + 9, 9)
    assert trace.valid[k + 3] and trace.data[k + 3] & 3 == 2
    read_registers(trace, symbol_starts[5] - 36, range(16), [ERRORS, REFCOUNT])

    # Shift mode in the data tones of symbol 7, which reads what symbol 6 wrote, so that cleaned
    # tones are inside. Random tone words, packets and idle words go in during shift, and a
    # minimum reset follows on the edge after it. The registers hold their reset values after
    # it, the warm-up symbol passes, and symbols 8 and 9 write from an empty mark and read.
    scene.next_symbol()
    sequences = {line: symbol_sequence(REF_TONES, tones) for line in range(16)}
    end = place_rows(trace, start, sequences, make_word)
    shift_first = start + ROW * 40 + 7
    for edge in range(shift_first, end):
        trace.drop_word(edge)
    sources = [LineSource(rng, line) for line in range(16)]
    last = trace.shift(shift_first, 48)
    for edge in range(shift_first, last + 1):
        draw = rng.random()
        if draw < 0.5:
            trace.put(edge, sources[rng.randrange(16)].next(scene))
        elif draw < 0.75:
            trace.put(edge, random_packet(rng, trace, edge))
        else:
            trace.data[edge] = rng.randrange(1 << 48)
    k = trace.hold_reset(last + 1, 4)
    line = (k + 3) % ROW
    trace.put(k + 1, tone_word(100, -100, 40, (line + 1) % ROW, 2))
    trace.put(k + 2, packet_word(line, CTRL, 1, ctrl_value(0, 0, 9)))
    trace.put(k + 3, packet_word(line, CTRL, 0))
    start = warm_up(trace, k + 4, range(16))
    short = {line: symbol_sequence(REF_TONES, tones[:30]) for line in range(16)}
    for _ in range(2):
        scene.next_symbol()
        last_start = start
        start = place_rows(trace, start, short, make_word) + 40
    read_registers(trace, start, range(16), [ERRORS, REFCOUNT, CTRL])
    trace.finish()

    # Shift finds cleaned tones inside, and symbol 9 is cleaned again after the reset
    model, _ = simulate(trace)
    inside = range(shift_first - LATENCY + 1, shift_first)
    assert all(edge in model.log and model.log[edge].side.cancel and model.log[edge].ordinal < model.log[edge].mark
               for edge in inside)
    assert any(result.ordinal < result.mark for edge, result in model.log.items() if edge >= last_start)
    return trace


def before_edge(fraction):
    """A point of the clock cycle, given as a fraction of the period after its first edge, in
    picoseconds before its closing edge."""
    return PERIOD_PS - round(fraction * PERIOD_PS)


def reset_async_run(rng):
    """Resets whose rst_n changes fall inside the clock cycle, in mid-traffic (RP-3)."""
    trace = Trace("reset_async")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    edge = k + 3
    lines = range(12)
    for line in lines:
        trace.put(edge + line, packet_word(line, CTRL, 1, ctrl_value(1, 1, rng.choice((0, 1, 2, 3)))))
    first = warm_up(trace, edge + ROW, lines)

    # Lines 0 to 11 take slots 0 to 11 of every row, and packets fill slots 12 to 15. Each reset
    # comes in the data tones of a symbol that reads what the symbol before it wrote.
    tones = data_tones(24, first=40, spacing=4)
    sequences = {line: symbol_sequence(REF_TONES, tones) for line in lines}
    make_word = scene_words(scene, rng, lambda line, tone: rng.randrange(2, 13))
    timings = ((before_edge(0.1), before_edge(0.35)), (before_edge(0.5), before_edge(0.8)),
               (before_edge(0.9), before_edge(0.15)), (20, before_edge(0.6)))
    start = first
    falls = []
    for number in range(len(timings) + 1):
        scene.next_symbol()
        start = place_rows(trace, start, sequences, make_word)
        read_start = start
        scene.next_symbol()
        start = place_rows(trace, start, sequences, make_word)
        # The output due on the edge after the fall is a cleaned tone or a response in turn
        if number < len(timings):
            due_slot = 13 if number % 2 else 3
            falls.append(read_start + ROW * 18 + due_slot + LATENCY)

    # Each reset lasts the minimum of 4 edges. A write on edge k + 2 is ignored, and a read of
    # the same register on edge k + 3 is accepted and returns the reset value.
    resets = []
    for number, ((fall_ps, rise_ps), fall) in enumerate(zip(timings, falls)):
        k = trace.hold_reset(fall, 4, fall_ps, rise_ps)
        line = 5 * number % 12
        for edge, word in ((k + 2, packet_word(line, CTRL, 1, ctrl_value(0, 0, 9))),
                           (k + 3, packet_word(line, CTRL, 0))):
            trace.drop_word(edge)
            trace.put(edge, word)
        resets.append((fall, k))

    for edge in range(first, start):
        if (edge - first) % ROW >= 12 and trace.free(edge):
            addr = rng.choice((CTRL, RESTART, ERRORS, REFCOUNT, RECIPM, RECIPE, 9))
            trace.put(edge, random_packet(rng, trace, edge, addr=addr, write=addr == ERRORS and rng.random() < 0.3))
    read_registers(trace, start, lines, [ERRORS, REFCOUNT])
    trace.finish()

    # Every fall leaves a cleaned tone and a response inside, and words are offered on the three
    # edges after each rise
    model, _ = simulate(trace)
    for fall, k in resets:
        inside = range(fall - LATENCY + 1, fall)
        assert any(edge in model.log and model.log[edge].side.cancel and model.log[edge].held
                   and model.log[edge].ordinal < model.log[edge].mark for edge in inside), fall
        assert any(trace.valid[edge] and trace.data[edge] & 1 for edge in inside), fall
        assert all(trace.valid[k + offset] for offset in (1, 2, 3)), k
    return trace


def restart_run(rng):
    """Restart in mid-symbol, then a short symbol and a full-length one (DR-3)."""
    trace = Trace("restart")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    start = k + 3
    trace.put(start, packet_word(7, RESTART, 1, 1))
    lines = range(12)
    start = warm_up(trace, start + 8, lines)
    make_word = scene_words(scene, rng, lambda line, tone: rng.randrange(1, 16))

    # Symbol 1, restarts of lines 0, 5 and 10 in its data tones
    scene.next_symbol()
    long_tones = data_tones(120, spacing=5)
    sequences = {line: symbol_sequence(REF_TONES, long_tones) for line in lines}
    for line, row in ((0, 50), (5, 60), (10, 70)):
        edge = start + ROW * row + 12
        trace.put(edge, packet_word(line, RESTART, 1, 1))
        trace.put(edge + 1, packet_word(line, RESTART, 0))

    # Restart request held across a dropped word of line 3
    base = start + ROW * 90
    trace.put(base + 12, packet_word(3, RESTART, 1, 1))
    trace.put(base + 13, tone_word(40, 40, sequences[3][90][0] + 1, 3, 6))
    trace.put(base + 14, packet_word(3, RESTART, 0))
    trace.put(base + 15, packet_word(3, ERRORS, 0))
    trace.put(base + ROW + 12, packet_word(3, RESTART, 0))
    end = place_rows(trace, start, sequences, make_word)

    # Restart of line 7 taken by the first reference of symbol 2
    trace.put(end - 4, packet_word(7, RESTART, 1, 1))

    # Symbol 2 is short, symbol 3 is full length
    scene.next_symbol()
    short = {line: symbol_sequence(REF_TONES, long_tones[:30]) for line in lines}
    end = place_rows(trace, end, short, make_word)
    scene.next_symbol()
    full = {line: symbol_sequence(REF_TONES, data_tones(1024)) for line in lines}
    trace.put(end + ROW * 200 + 13, packet_word(11, RESTART, 1, 1))
    end = place_rows(trace, end, full, make_word)
    read_registers(trace, end, lines, [RESTART, ERRORS])
    trace.finish()
    return trace


def shapes(rng):
    """Symbol boundaries of every shape: DR-1, reference-only (DR-4), data-only, equal indices."""
    trace = Trace("shapes")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    start = k + 3

    data = data_tones(24, spacing=7)
    ordinary = symbol_sequence(REF_TONES, data)
    refs_only = symbol_sequence(REF_TONES, [])
    data_only = symbol_sequence([], data)
    short_data = symbol_sequence([], data[:10])
    ref_after_data = symbol_sequence([], range(40, 400, 30)) + symbol_sequence(REF_TONES, [])
    equal_refs = symbol_sequence(REF_TONES[:3] + REF_TONES[2:], data)
    equal_data = symbol_sequence(REF_TONES, data[:12] + data[11:])
    data_above = symbol_sequence(REF_TONES[:6], range(1000, 1480, 20))
    one_ref = symbol_sequence([1650], data)
    descending = symbol_sequence([], (300, 200, 100)) + symbol_sequence([3250, 1650], (900, 800))

    plans = [
        [ordinary, ordinary, ordinary],
        [refs_only, refs_only, refs_only, ordinary, ordinary],
        [data_only, data_only, ordinary, ordinary],
        [short_data, ordinary, data_only, ordinary],
        [ref_after_data, data_only, ordinary],
        [equal_refs, ordinary, equal_refs],
        [equal_data, ordinary, equal_data],
        [data_above, ordinary, data_above],
        [one_ref, ordinary, one_ref],
        [descending, ordinary, descending, ordinary],
        [refs_only, data_only, ordinary],
        [ordinary, refs_only, ordinary],
        [data_only, refs_only, data_only, ordinary],
        [ordinary, data_above, equal_refs],
        [one_ref, data_only, refs_only, ordinary],
        [equal_data, descending, ordinary],
    ]
    sequences = {}
    for line, plan in enumerate(plans):
        sequences[line] = [word for symbol in plan for word in symbol]
    start = warm_up(trace, start, range(16), [line for line in range(16) if not sequences[line][0][1]])
    end = place_rows(trace, start, sequences, scene_words(scene, rng, lambda line, tone: rng.randrange(16)))
    read_registers(trace, end, range(16), [REFCOUNT, ERRORS])
    trace.finish()
    return trace


def rules(rng):
    """Rule 1 and rule 2 violations and the symbols after them (DR-5)."""
    trace = Trace("rules")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    start = k + 3
    make_word = scene_words(scene, rng, lambda line, tone: rng.randrange(1, 13))

    # Lines 0 to 11 with violating words in slots 12 to 15
    lines = range(12)
    start = warm_up(trace, start, lines)
    sequence = symbol_sequence(REF_TONES[:6], data_tones(40, spacing=5))
    violations = [
        (2, 12, 2, 1),     # reference, rule 2
        (3, 12, 13, 1),    # reference, rule 1 after line 9
        (3, 14, 13, 1),    # accepted 2 cycles after a dropped word, then line 1 breaks rule 1
        (8, 12, 15, 0),    # data, rule 1 after line 11
        (9, 15, 12, 0),    # accepted, then line 0 breaks rule 1
        (12, 13, 5, 0),    # data, rule 2
        (14, 12, 14, 0),   # data, rule 1 after line 10
    ]
    chosen = (violations[0::2], violations[1::2], violations)
    for symbol in range(3):
        scene.next_symbol()
        base = start
        for row, slot, line, ref in chosen[symbol]:
            tone = sequence[row][0] + 1 if line < 12 else 3000 + ROW * row + slot
            trace.put(base + ROW * row + slot, tone_word(rng.randrange(-600, 600), rng.randrange(-600, 600),
                                                         tone, line, rng.randrange(16), ref))
        trace.put(base + ROW * 12 + 14, packet_word(5, ERRORS, 0))
        trace.put(base + ROW * 20 + 12, packet_word(2, REFCOUNT, 0))
        trace.put(base + ROW * 20 + 13, packet_word(2, RECIPM, 0))
        start = place_rows(trace, start, {line: sequence for line in lines}, make_word) + 32

    # A dropped reference that starts a symbol clears the reciprocal of line 4. The reads right
    # after it fall within 16 cycles of the stored reference, but the symbol start has closed
    # that window (RP-6).
    scene.next_symbol()
    trace.put(start + ROW * 3 + 12, tone_word(300, 300, 400, 4, 0, 1))
    trace.put(start + ROW * 3 + 13, packet_word(4, RECIPM, 0))
    trace.put(start + ROW * 3 + 14, packet_word(4, RECIPE, 0))
    trace.put(start + ROW * 5 + 12, packet_word(4, RECIPM, 0))
    trace.put(start + ROW * 5 + 13, packet_word(4, RECIPE, 0))
    trace.put(start + ROW * 5 + 14, packet_word(4, REFCOUNT, 0))
    start = place_rows(trace, start, {line: sequence for line in lines}, make_word) + 32
    read_registers(trace, start - 30, range(16), [ERRORS])

    # The FEQ starts symbol 2 one cycle early, so each line's first reference comes 15 cycles
    # after its last data tone. Line 15 has one data tone fewer to leave that cycle free.
    lines = range(16)
    sequence = symbol_sequence(REF_TONES, data_tones(30, spacing=9))
    sequences = {line: sequence for line in lines}
    sequences[15] = sequence[:-1]
    for symbol in range(3):
        scene.next_symbol()
        end = place_rows(trace, start, sequences, make_word)
        start = end - 1 if symbol == 0 else end + 40
    read_registers(trace, start - 40, lines, [ERRORS])
    trace.finish()
    return trace


def refs_run(rng):
    """Symbols with 0 to 17 references, surplus errors and ties in distance."""
    trace = Trace("refs")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    start = k + 3
    even_refs = (420, 446, 826, 850, 890, 916, 1650, 3250)
    counts = (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 15, 16, 17, 8)

    def ref_set(count):
        if count > 8:
            return list(even_refs) + [3262 + 12 * j for j in range(count - 8)]
        if count == 1:
            return [1650]
        return [even_refs[round(j * 7 / (count - 1))] for j in range(count)]

    def data_set(refs):
        held = refs[:8]
        tones = set()
        for j in range(len(held) - 4):
            middle = (held[j] + held[j + 4]) // 2
            tones.update((middle - 1, middle, middle + 1))
        spread = iter(range(40, 3400, 100))
        while len(tones) < 32:
            tones.add(next(spread) + rng.randrange(40))
        return sorted(tones)[:32]

    make_word = scene_words(scene, rng, lambda line, tone: rng.randrange(16))
    ref_rows = max(counts)
    start = warm_up(trace, start, range(16), [line for line in range(16) if counts[line] == 0])
    for symbol in range(4):
        scene.next_symbol()
        for line in range(16):
            refs = ref_set(counts[(line + 5 * symbol) % 16])
            for row, tone in enumerate(refs):
                trace.put(start + ROW * row + line, make_word(line, tone, 1)[0])
            for row, tone in enumerate(data_set(refs)):
                trace.put(start + ROW * (ref_rows + row) + line, make_word(line, tone, 0)[0])

        # REFCOUNT reads in the free slots of the last reference row
        for slot in range(16):
            edge = start + ROW * (ref_rows - 1) + slot
            if trace.free(edge):
                trace.put(edge, packet_word((slot + 1) % 16, REFCOUNT, 0))
        end = start + ROW * (ref_rows + 32)
        start = read_registers(trace, end, range(16), [ERRORS, REFCOUNT, RECIPM, RECIPE]) + 8

    # Weak references (X + k below 13) on lines 0 to 3: cancelling a full-scale error would take
    # a coefficient far beyond its range, so the coefficients saturate within a few symbols.
    for line in range(4):
        trace.put(start + line, packet_word(line, CTRL, 1, ctrl_value(1, 1, line)))
    start += 8
    weak = {line: symbol_sequence(even_refs, (100, 1200, 1900, 2600)) for line in range(4)}

    def weak_word(line, tone, ref):
        if ref:
            return tone_word(7, 5, tone, line, 0, 1), None
        return tone_word(2000, -2000, tone, line, 2), None

    for symbol in range(8):
        start = place_rows(trace, start, weak, weak_word)
    trace.finish()
    return trace


def long_run(rng):
    """Symbols with more than 1024 data tones on four lines, then a short symbol."""
    trace = Trace("long")
    scene = Scene(rng)
    k = trace.hold_reset(0, 4)
    start = k + 3
    lengths = {0: 1040, 5: 1025, 10: 1024, 15: 1030}
    make_word = scene_words(scene, rng, lambda line, tone: rng.randrange(2, 16))
    start = warm_up(trace, start, lengths)

    scene.next_symbol()
    tones = list(range(40, 40 + 3 * 1040, 3))
    sequences = {line: symbol_sequence(REF_TONES, tones[:count]) for line, count in lengths.items()}
    end = place_rows(trace, start, sequences, make_word)
    read_registers(trace, end - ROW * 4 + 1, lengths, [ERRORS, REFCOUNT])

    scene.next_symbol()
    sequences = {line: symbol_sequence(REF_TONES, tones[:16]) for line in lengths}
    end = place_rows(trace, end + 16, sequences, make_word)
    read_registers(trace, end, lengths, [ERRORS, REFCOUNT, RECIPM, RECIPE])
    trace.finish()
    return trace


class LineSource:
    """Random symbols of one line: references and data tones, mostly ascending."""

    def __init__(self, rng, line):
        self.rng = rng
        self.line = line
        self.mode = rng.choice(("scene", "scene", "scene", "full scale", "full scale", "weak references"))
        self.queue = []

    def plan_symbol(self):
        rng = self.rng
        refs = sorted(rng.sample(range(300, 3400), rng.choice((0, 1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 9, 11))))
        count = rng.choice((0, 3, 10, 20, 40, 60))
        data = sorted(rng.sample(range(30, 4000), count))
        if count > 4 and rng.random() < 0.1:
            data[count // 2] = data[count // 2 - 1]
        if len(refs) > 3 and rng.random() < 0.1:
            refs[2] = refs[1]
        self.queue = symbol_sequence(refs, data)

    def next(self, scene):
        while not self.queue:
            self.plan_symbol()
            scene.next_symbol()
        tone, ref = self.queue.pop(0)
        rng = self.rng
        bits = 0 if ref else rng.randrange(16)
        if self.mode == "weak references" and ref:
            return tone_word(rng.randrange(-8, 9), rng.randrange(-8, 9), tone, self.line, bits, ref)
        if self.mode != "scene":
            return tone_word(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), tone, self.line, bits, ref)
        if ref:
            return scene.ref_word(self.line, tone)
        return scene.data_word(self.line, tone, bits)[0]


def random_run(rng):
    """Random traffic and packets, with the occasional rule violation and reset."""
    trace = Trace("random")
    scene = Scene(rng, gain=rng.uniform(3000.0, 30000.0))
    sources = [LineSource(rng, line) for line in range(16)]
    last_line = [-100] * 16
    last_part = [-100] * 4
    length = 15000
    resets = {3000: 4, 9000: 6}

    edge = trace.hold_reset(0, 5) + 1
    while edge < length:
        if edge in resets:
            k = trace.hold_reset(edge, resets[edge])
            for reset_edge in range(edge, k + 3):
                if rng.random() < 0.5:
                    trace.put(reset_edge, sources[reset_edge % 16].next(scene))
            edge = k + 3
            continue
        draw = rng.random()
        if draw < 0.12:
            trace.put(edge, random_packet(rng, trace, edge))
        elif draw < 0.25:
            trace.extend(edge)
            trace.data[edge] = rng.randrange(1 << 48)
        else:
            legal = [line for line in range(16)
                     if edge - last_line[line] >= 16 and edge - last_part[line % 4] >= 4]
            if rng.random() < 0.01 or not legal:
                line = rng.randrange(16)
            else:
                line = rng.choice(legal)
            trace.put(edge, sources[line].next(scene))
            last_line[line] = edge
            last_part[line % 4] = edge
        edge += 1

    # DATACOUNT packets in a fifth of the idle cycles. Drawing them after the stream leaves every
    # other word as it was before the register existed.
    for edge in range(len(trace.data)):
        if not trace.valid[edge] and rng.random() < 0.2:
            write = int(rng.random() < 0.2)
            trace.put(edge, packet_word(rng.randrange(16), DATACOUNT, write, rng.randrange(1 << 16)))
    trace.finish()
    return trace


def place_words(trace, start, plan, readbacks=None, period=ROW):
    """Tone-major rows of ready words: the r-th entry of line l goes to edge start + period r + l.

    None leaves a slot empty. The edges of data tones are added to readbacks when it is given."""
    rows = max(len(words) for words in plan.values())
    for line, words in plan.items():
        for row, word in enumerate(words):
            if word is None:
                continue
            edge = start + period * row + line
            trace.put(edge, word)
            if readbacks is not None and not word >> 1 & 1:
                readbacks.append(edge)
    return start + period * rows


def random_refs(rng, line, tones, scale):
    return [tone_word(rng.randint(-scale, scale), rng.randint(-scale, scale), tone, line, 0, 1) for tone in tones]


def random_data(rng, line, tones, scale=2047, bits=(1, 4)):
    return [tone_word(rng.randint(-scale, scale), rng.randint(-scale, scale), tone, line, rng.randint(*bits))
            for tone in tones]


def gain_flip_sample(rng, refs, axis, bit):
    """A sample of bit load 1 for a fresh ordinal whose update changes when the given bit of R
    flips in the gain of one axis, with no coefficient saturated either way, or None."""
    recip_m, recip_e = reciprocal(sum(i * i + q * q for i, q in refs))
    flipped = recip_m ^ 1 << bit
    for _ in range(20000):
        sample = [rng.choice((-1024, 1024)) + rng.randint(-8, 8) for _ in range(2)]
        sample[axis] = rng.randint(-2048, 2047)
        decision = slice_point(sample, 1)
        error = (sample[0] - decision[0], sample[1] - decision[1])
        gains = [((part * recip_m + 32768) >> 16, (part * flipped + 32768) >> 16) for part in error]
        if gains[axis][0] == gains[axis][1]:
            continue
        updated = nlms_update([(0, 0)] * 4, refs, error, recip_m, recip_e, 0)
        if all(abs(part) < 30000 for pair in updated for part in pair):
            return tuple(sample)
    return None


def truncation_sample(rng, refs, step, read_refs):
    """A sample of bit load 1 for a fresh ordinal whose update at a shift of 14 gives another
    prediction under read_refs when the update is truncated instead of rounded, or None."""
    recip_m, recip_e = reciprocal(sum(i * i + q * q for i, q in refs))
    assert recip_e + step - 13 == 14
    for _ in range(20000):
        sample = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        decision = slice_point(sample, 1)
        error = (sample[0] - decision[0], sample[1] - decision[1])
        rounded = nlms_update([(0, 0)] * 4, refs, error, recip_m, recip_e, step)
        u_i = (error[0] * recip_m + 32768) >> 16
        u_q = (error[1] * recip_m + 32768) >> 16
        truncated = [((u_i * r_i + u_q * r_q) >> 14, (u_q * r_i - u_i * r_q) >> 14) for r_i, r_q in refs]
        if (all(abs(part) < 30000 for pair in rounded for part in pair)
                and predict(rounded, read_refs) != predict(truncated, read_refs)):
            return sample
    return None


def directed(rng):
    """Cases aimed at faults that the other runs leave unseen: forwarding of a buffered write-back
    and its write in the first idle cycle, bank select, low bits of the reciprocal, both shift
    clamps, every reference slot, rounding at a shift of 14, a reciprocal in flight, data tones
    joining a reference-only symbol (RP-8) and the data count held at 2047."""
    trace = Trace("directed")
    lines = range(16)
    readbacks = []
    k = trace.hold_reset(0, 4)
    edge = k + 3

    def configure(edge, ctrl_of):
        for line in lines:
            trace.put(edge, packet_word(line, RESTART, 1, 1))
            trace.put(edge + 1, packet_word(line, CTRL, 1, ctrl_of(line)))
            edge += 2
        return edge + ROW

    # Forwarding. Tone A adapts at ordinal 0, and B, a one-tone data-only symbol, follows 16 cycles
    # later on lines 0 to 7 and 17 cycles later on lines 8 to 15, while A's odd word is still
    # buffered. B has no references, so it writes back what it read, and the next symbol reads it.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    edge = warm_up(trace, edge, lines)
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                     + random_data(rng, line, [100]) for line in lines})
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                     + random_data(rng, line, [100]) for line in lines})
    for line in lines:
        trace.put(edge + line + (0 if line < 8 else 1), random_data(rng, line, [60])[0])
    edge = place_words(trace, edge + 2 * ROW, {line: random_refs(rng, line, REF_TONES[:4], 1000)
                                               + random_data(rng, line, [100]) for line in lines}, readbacks)

    # Bank select. The second symbol holds back the data tones of each line by one row per bank
    # index (line // 4), so the four lines of a partition read different ordinals in each row.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    tones = data_tones(8, first=200, spacing=11)
    plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + random_data(rng, line, tones) for line in lines}
    edge = place_words(trace, edge, plan)
    plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + [None] * (line >> 2) + random_data(rng, line, tones)
            for line in lines}
    edge = place_words(trace, edge, plan, readbacks)

    # Low bits of R. Weak references keep the shift at 0, and each tone's update changes when bit
    # 0, 1 or 2 of R flips in the gain of I or of Q. The read-back references are the same
    # vectors scaled up, so the change adds up in the prediction.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    tones = data_tones(6, first=300, spacing=17)
    adapt_plan = {}
    read_plan = {}
    for line in lines:
        # R close to 2^16 leaves no sample for bit 0, so such reference sets are drawn again
        samples = [None]
        while None in samples:
            refs = [(rng.randint(-24, 24), rng.randint(-24, 24)) for _ in range(4)]
            power = sum(i * i + q * q for i, q in refs)
            if 1 << 10 <= power < 1 << 13:
                samples = [gain_flip_sample(rng, refs, axis, bit) for axis in (0, 1) for bit in (0, 1, 2)]
        scale = round(3 * 8192 / power)
        adapt_plan[line] = ([tone_word(i, q, tone, line, 0, 1) for (i, q), tone in zip(refs, REF_TONES)]
                            + [tone_word(i, q, tone, line, 1) for (i, q), tone in zip(samples, tones)])
        read_plan[line] = ([tone_word(scale * i, scale * q, tone, line, 0, 1)
                            for (i, q), tone in zip(refs, REF_TONES)] + random_data(rng, line, tones))
    edge = place_words(trace, edge, adapt_plan)
    edge = place_words(trace, edge, read_plan, readbacks)

    # Shift clamps. Lines 0 to 7 have full-scale references and X + k from 38 to 41, where the
    # update rounds to zero. Lines 8 to 15 have weak references and X + k from 9 to 14.
    full_scale = {0: (8, 13), 1: (8, 14), 2: (8, 15), 3: (4, 15), 4: (4, 14), 5: (2, 15), 6: (3, 15), 7: (8, 12)}
    weak = {8: ((10, 8), 0), 9: ((14, 10), 1), 10: ((20, 14), 0), 11: ((28, 20), 0),
            12: ((20, 14), 2), 13: ((10, 8), 3), 14: ((28, 20), 1), 15: ((28, 20), 2)}
    steps = {line: step for line, (_, step) in {**full_scale, **weak}.items()}
    edge = configure(edge, lambda line: ctrl_value(1, 1, steps[line]))
    tones = data_tones(6, first=500, spacing=13)
    adapt_plan = {}
    read_plan = {}
    for line, (count, _) in full_scale.items():
        refs = [tone_word(-2048, -2048, tone, line, 0, 1) for tone in REF_TONES[:count]]
        # A positive Q error makes both parts of every product negative, the case that a missing
        # clamp would round down to -1. At bit load 1 the Q decision is 1024 or -1024.
        data = []
        for position, tone in enumerate(tones):
            sign = -1 if position % 3 == 2 else 1
            data.append(tone_word(rng.choice((-1024, 1024)) + rng.randint(-40, 40),
                                  sign * (1024 + rng.randint(200, 1000)), tone, line, 1))
        adapt_plan[line] = refs + data
        read_refs = [tone_word(-2048, 2047, tone, line, 0, 1) for tone in REF_TONES[:4]]
        read_plan[line] = read_refs + random_data(rng, line, tones)
    for line, ((i, q), _) in weak.items():
        adapt_plan[line] = ([tone_word(i, q, tone, line, 0, 1) for tone in REF_TONES[:4]]
                            + random_data(rng, line, tones, scale=600, bits=(1, 3)))
        read_plan[line] = random_refs(rng, line, REF_TONES[:4], 150) + random_data(rng, line, tones)
    edge = place_words(trace, edge, adapt_plan)
    edge = place_words(trace, edge, read_plan, readbacks)

    # Every reference slot. Eight references on every line, and data tones whose four nearest
    # references start at slots 0 to 4, so that every slot of every line takes part in an update
    # and in a prediction.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    tones = (100, 670, 1000, 1500, 3000, 3400)
    for symbol_readbacks in (None, readbacks):
        plan = {line: random_refs(rng, line, REF_TONES, 600) + random_data(rng, line, tones) for line in lines}
        edge = place_words(trace, edge, plan, symbol_readbacks)

    # Rounding at a shift of 14. Each line's references set X between 12 and 24 and its step makes
    # X + k = 27. Each sample gives an update whose rounding, if lost, changes the prediction under
    # the full-scale references of the next symbol.
    tones = data_tones(4, first=700, spacing=19)
    adapt_plan = {}
    read_plan = {}
    steps = {}
    for line in lines:
        samples = [None]
        while None in samples:
            scale = rng.choice((64, 150, 400, 1000, 2047))
            refs = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
            recip_e = reciprocal(sum(i * i + q * q for i, q in refs))[1]
            if not 12 <= recip_e <= 24:
                continue
            steps[line] = 27 - recip_e
            read_refs = [(rng.choice((-2047, 2047)), rng.choice((-2047, 2047))) for _ in range(4)]
            samples = [truncation_sample(rng, refs, steps[line], read_refs) for _ in tones]
        adapt_plan[line] = ([tone_word(i, q, tone, line, 0, 1) for (i, q), tone in zip(refs, REF_TONES)]
                            + [tone_word(i, q, tone, line, 1) for (i, q), tone in zip(samples, tones)])
        read_plan[line] = ([tone_word(i, q, tone, line, 0, 1) for (i, q), tone in zip(read_refs, REF_TONES)]
                           + random_data(rng, line, tones))
    edge = configure(edge, lambda line: ctrl_value(1, 1, steps[line]))
    edge = place_words(trace, edge, adapt_plan)
    edge = place_words(trace, edge, read_plan, readbacks)

    # Reciprocal of a dropped symbol. A dropped reference starts a symbol 1 to 15 cycles after a
    # stored one on lines 1 to 15, which must cancel the reciprocal still in flight.
    edge += ROW
    for line in range(1, 16):
        trace.put(edge, tone_word(rng.randint(-900, 900), rng.randint(-900, 900), 445, line, 0, 1))
        trace.put(edge + line, tone_word(rng.randint(-900, 900), rng.randint(-900, 900), 420, line, 0, 1))
        edge = read_registers(trace, edge + 36, [line], [RECIPM, RECIPE]) + 2

    # Reset while write-backs are buffered and forwarded, as in the forwarding case above, then
    # three short symbols on every line that write and read ordinal 0
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                     + random_data(rng, line, [100]) for line in lines})
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                     + random_data(rng, line, [100]) for line in lines})
    for line in range(8):
        trace.put(edge + line, random_data(rng, line, [60])[0])
    k = trace.hold_reset(edge + 8, 4)
    edge = k + 3 + ROW
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    edge = warm_up(trace, edge, lines)
    for symbol in range(3):
        plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + random_data(rng, line, [100]) for line in lines}
        edge = place_words(trace, edge, plan, readbacks if symbol == 2 else None)

    # Reference-only symbol, then data-only symbol (RP-8). Ordinals 0 to 3 are learnt first. The
    # data tones come after a gap with register reads, yet join the references, so they are
    # computed over them and REFCOUNT and the reciprocal keep their values.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    tones = data_tones(4, first=150, spacing=23)
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                     + random_data(rng, line, tones) for line in lines})
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:1 + line % 8], 600) for line in lines})
    edge = read_registers(trace, edge + 2 * ROW, lines, [REFCOUNT, RECIPM])
    edge = place_words(trace, edge + ROW, {line: random_data(rng, line, tones) for line in lines}, readbacks)
    edge = read_registers(trace, edge, lines, [REFCOUNT, RECIPM, RECIPE])

    # Data count saturation. Lines 0, 5, 10 and 15 carry one symbol of 2,056 data tones, then a
    # short one. The last eight of the long symbol pass with a surplus error like those from 1024
    # on, because the count holds at 2047. A count that wrapped at 2048 would compute them again
    # at ordinals 0 to 7, over coefficients that the symbol's first tones wrote.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    long_lines = (0, 5, 10, 15)
    tones = range(40, 40 + 2056)
    edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                     + random_data(rng, line, tones) for line in long_lines})
    edge = read_registers(trace, edge, long_lines, [ERRORS, REFCOUNT])
    edge = place_words(trace, edge + ROW, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                           + random_data(rng, line, tones[:4]) for line in long_lines}, readbacks)
    edge = read_registers(trace, edge, long_lines, [ERRORS]) + ROW

    # Buffered write-back after an idle cycle. As in the forwarding case, but B follows A by 18
    # cycles on every line. The bank then has exactly one idle cycle to write A's odd word before
    # B reads it, and B must find it in the SRAM.
    edge = configure(edge, lambda line: ctrl_value(1, 1, 0))
    for _ in range(2):
        edge = place_words(trace, edge, {line: random_refs(rng, line, REF_TONES[:4], 600)
                                         + random_data(rng, line, [100]) for line in lines})
    for line in lines:
        trace.put(edge + line + 2, random_data(rng, line, [60])[0])
    edge = place_words(trace, edge + 2 * ROW, {line: random_refs(rng, line, REF_TONES[:4], 1000)
                                               + random_data(rng, line, [100]) for line in lines}, readbacks)
    trace.finish()

    # Read-back tones carry their own prediction, so that the cleaned sample stays off the rails
    # and any change in the coefficients shows in full. No later tone reads their ordinals, so
    # their own updates change nothing that was settled.
    model, _ = simulate(trace)
    assert model.events["dropped ref"] == 15 and not model.events["dropped data"], model.events
    for edge in readbacks:
        prediction = model.log[edge].prediction
        trace.data[edge] = with_iq(trace.data[edge], saturate(prediction[0], 12), saturate(prediction[1], 12))
    return trace


def read_counts(trace, edge, lines):
    """DATACOUNT reads of the given lines on the free edges from edge on; returns the edge after them."""
    for line in lines:
        while not trace.free(edge):
            edge += 1
        trace.put(edge, packet_word(line, DATACOUNT, 0))
        edge += 1
    return edge


def count_events(trace, edge, line):
    """Symbol starts and drops on one line with DATACOUNT reads right after each word. Tone words
    come 16 edges apart, the dropped ones 4 edges after an accepted one (rule 2). partner, of the
    same partition, is dropped by rule 1 and keeps its count, and other is read next to them."""
    partner = line ^ 4
    other = (line + 5) % 16
    words = [
        (0, tone_word(300, -200, 420, line, 0, 1)),     # accepted reference after data: 0
        (16, tone_word(300, -200, 445, line, 0, 1)),
        (32, tone_word(500, 500, 100, line, 2)),        # 1
        (48, tone_word(500, 500, 110, line, 2)),        # 2
        (50, tone_word(500, 500, 4001, partner, 2)),    # rule 1 drop of the partner
        (52, tone_word(500, 500, 120, line, 2)),        # rule 2 drop, no start: 2
        (64, tone_word(500, 500, 130, line, 2)),        # 3
        (80, tone_word(500, 500, 130, line, 2)),        # accepted start: 1
        (96, tone_word(500, 500, 140, line, 2)),        # 2
        (100, tone_word(500, 500, 140, line, 2)),       # dropped start: 0
        (116, tone_word(500, 500, 150, line, 2)),       # 1
        (132, tone_word(500, 500, 160, line, 2)),       # 2
        (148, tone_word(500, 500, 170, line, 2)),       # 3, the tones since the drop, not 5
        (152, tone_word(300, -200, 420, line, 0, 1)),   # dropped reference, start: 0
        (168, tone_word(300, -200, 445, line, 0, 1)),   # no start: 0
        (184, tone_word(500, 500, 180, line, 2)),       # 1
        (200, tone_word(300, -200, 420, line, 0, 1)),   # accepted start: 0
    ]
    for offset, word in words:
        trace.put(edge + offset, word)
        trace.put(edge + offset + 1, packet_word(word >> 6 & 15, DATACOUNT, 0))
    for offset, read_line in ((2, other), (31, line), (34, other), (82, other), (140, line), (154, other)):
        trace.put(edge + offset, packet_word(read_line, DATACOUNT, 0))
    trace.put(edge + 141, packet_word(line, ERRORS, 0))
    return edge + 216


def datacount(rng):
    """DATACOUNT reads after every reset, next to tone words, around symbol starts and drops, and
    at counts up to 2047 (release 1.1)."""
    trace = Trace("datacount")
    lines = range(16)

    # Minimum reset at the start. Words offered on edges k + 1 and k + 2 are ignored, and every
    # line reads 0 from edge k + 3 on (ECO-2).
    k = trace.hold_reset(0, 4)
    trace.put(k + 1, tone_word(100, 100, 40, 0, 2))
    trace.put(k + 2, packet_word(1, DATACOUNT, 1, 0x07FF))
    edge = read_counts(trace, k + 3, lines)

    # Sixteen minimum resets in mid-traffic, each after 3 to 11 data tones of every line. Rows of
    # 20 edges leave edges 16 to 19 for reads of line 15 right after its tone, two other lines
    # back to back, and line 0 right before its next tone. One line per segment carries no
    # traffic, so it reads 0 all through the segment although it counted before the reset.
    spaced = 20
    tones = data_tones(12, first=40, spacing=7)
    for number in range(16):
        idle_line = (5 * number + 3) % 16
        plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + random_data(rng, line, tones)
                for line in lines if line != idle_line}
        cut = 7 + number % 8
        fall = edge + spaced * cut + number
        k = fall + 3
        for line, words in plan.items():
            for row, word in enumerate(words):
                if edge + spaced * row + line <= k + 2:
                    trace.put(edge + spaced * row + line, word)
        for row in range(cut):
            base = edge + spaced * row
            others = rng.sample([line for line in lines if line not in (0, 15)], 2)
            if row % 3 == 1:
                others[0] = idle_line
            for slot, line in zip(range(16, 20), [15] + others + [0]):
                trace.put(base + slot, packet_word(line, DATACOUNT, 0))
        trace.hold_reset(fall, 4)
        edge = read_counts(trace, k + 3, [(number + offset) % 16 for offset in lines])
    plan = {line: random_refs(rng, line, REF_TONES[:4], 600) + random_data(rng, line, tones) for line in lines}
    edge = place_words(trace, edge, plan, period=spaced)
    edge = read_counts(trace, edge, lines) + ROW

    # Reads right before and after tone words. Lines 8 to 15 take the even edges of each row, and
    # the odd edges read the line just before, the line just after, or an idle line. Each line
    # has an ordinary symbol, a data-only symbol that starts with an accepted data tone whose
    # index is not above the last, and a short ordinary symbol.
    sparse = {}
    for line in range(8, 16):
        sparse[line] = (random_refs(rng, line, REF_TONES[:2], 600) + random_data(rng, line, data_tones(10, first=100))
                        + random_data(rng, line, data_tones(5, first=60)) + random_refs(rng, line, REF_TONES[:2], 600)
                        + random_data(rng, line, data_tones(6, first=100)))
    rows = max(len(words) for words in sparse.values())
    for line, words in sparse.items():
        for row, word in enumerate(words):
            trace.put(edge + ROW * row + 2 * (line - 8), word)
    for row in range(rows):
        for slot in range(1, ROW, 2):
            if row % 4 == 3:
                line = rng.randrange(8)
            elif row % 2:
                line = 8 + (slot + 1) % ROW // 2
            else:
                line = 8 + slot // 2
            trace.put(edge + ROW * row + slot, packet_word(line, DATACOUNT, 0))
    edge = read_counts(trace, edge + ROW * rows, lines) + ROW

    # Symbol starts by accepted and dropped words, with a dropped duplicate tone in the middle of
    # a symbol (see count_events)
    for line in (3, 6, 9, 12):
        edge = count_events(trace, edge, line)
    edge = read_counts(trace, edge, lines) + ROW

    # Full and saturated symbols (ECO-1). Line 1 has 1,024 data tones, line 14 has 1,025, line 6
    # has 2,049 and line 9 has 2,062, whose last tones come after a minimum reset. Tones from
    # count 1024 on pass unchanged with an error and still count. Reads come right after the tone
    # that gives the count, and right before it for 1,024 and 2,047.
    long_lines = {1: (8, 1024), 6: (8, 2049), 9: (4, 2062), 14: (8, 1025)}
    targets = {1: (1, 1022, 1023, 1024), 6: (1023, 1024, 1025, 2045, 2046, 2047, 2048, 2049),
               9: (2046, 2047, 2048, 2049), 14: (1024, 1025)}
    before = (1024, 2047)
    plan = {line: random_refs(rng, line, REF_TONES[:refs], 600) + random_data(rng, line, range(40, 40 + count))
            for line, (refs, count) in long_lines.items()}
    end = place_words(trace, edge, plan)
    for line, (refs, _) in long_lines.items():
        for count in targets[line]:
            base = edge + ROW * (refs + count - 1)
            trace.put(base + line + 1, packet_word(line, DATACOUNT, 0))
            if count in before:
                trace.put(base + line - 1, packet_word(line, DATACOUNT, 0))
        for row in range(refs, refs + long_lines[line][1], 160):
            if trace.free(edge + ROW * row + line + 1):
                trace.put(edge + ROW * row + line + 1, packet_word(line, DATACOUNT, 0))
    for row in range(0, 2049, 96):
        read_counts(trace, edge + ROW * row, [rng.choice((0, 2, 3, 4, 5, 7, 8, 10, 11, 12, 13, 15))])

    # Reads of the finished lines in idle cycles, then a minimum reset in row 2060, while line 9
    # still sends. Line 6 offers tone words on edges k + 1 and k + 2, which are ignored, and line 9
    # is read on both sides of its first tone word after the reset.
    read_counts(trace, edge + ROW * 1038, [1, 14, 1, 14, 6])
    read_registers(trace, edge + ROW * 2057, long_lines, [ERRORS])
    read_counts(trace, edge + ROW * 2058, [1, 14, 6, 9, 1, 6, 14])
    fall = edge + ROW * 2060 + 11
    k = trace.hold_reset(fall, 4)
    trace.put(k + 1, tone_word(100, 100, 3000, 6, 2))
    trace.put(k + 2, tone_word(100, 100, 3001, 6, 2))
    read_counts(trace, k + 3, [6, 9, 1, 14, 0, 2, 3, 4, 9] + [line for line in lines if line not in long_lines][4:])
    read_counts(trace, end, lines)
    trace.finish()
    return trace


RUNS = {
    "workload": workload,
    "packets": packets,
    "reset": reset_run,
    "restart": restart_run,
    "shapes": shapes,
    "rules": rules,
    "refs": refs_run,
    "long": long_run,
    "random": random_run,
    "directed": directed,
    "reset_async": reset_async_run,
    "datacount": datacount,
}


# Model run and files

def simulate(trace):
    model = RicTop(record=True)
    expect = [model.step(*inputs) for inputs in zip(trace.rst_n, trace.valid, trace.data, trace.scan_en)]
    return model, expect


def write_case(root, trace, expect):
    folder = root / trace.name
    folder.mkdir(parents=True, exist_ok=True)
    stim = [f"{scan_en << 50 | rst_n << 49 | valid << 48 | data:013x}" for scan_en, rst_n, valid, data in
            zip(trace.scan_en, trace.rst_n, trace.valid, trace.data)]
    # The output on the edge after a fall between edges may also be idle or a mixture (bit 50)
    falls = {edge for edge in trace.timed if not trace.rst_n[edge]}
    checked = [f"{int(known) << 51 | (edge in falls) << 50 | valid << 48 | data:013x}"
               for edge, (valid, data, known) in enumerate(expect)]
    meta = [len(stim), len(trace.marks)] + [edge for mark in trace.marks for edge in mark]
    if trace.timed:
        meta += [len(trace.timed)] + [value for edge in sorted(trace.timed) for value in (edge, trace.timed[edge])]
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "expect.hex").write_text("\n".join(checked) + "\n")
    (folder / "meta.hex").write_text("".join(f"{value:x}\n" for value in meta))
    if trace.clean:
        points = [trace.clean.get(edge, (0, 0)) for edge in range(len(stim))]
        (folder / "clean.hex").write_text("".join(f"{i & 0xFFF:03x}{q & 0xFFF:03x}\n" for i, q in points))


def measure(trace, model, expect):
    """Residual ingress (output minus clean point) and decision hit rate per marked symbol."""
    figures = []
    for first, last in trace.marks:
        ingress = residual = 0.0
        right = total = 0
        for edge in range(first, last + 1):
            if edge not in trace.clean:
                continue
            clean = trace.clean[edge]
            received = word_iq(trace.data[edge])
            output = word_iq(expect[edge + LATENCY][1])
            ingress += (received[0] - clean[0]) ** 2 + (received[1] - clean[1]) ** 2
            residual += (output[0] - clean[0]) ** 2 + (output[1] - clean[1]) ** 2
            # A tone that passed unchanged has no decision
            result = model.log.get(edge)
            right += result is not None and result.decision == clean
            total += 1
        figures.append((math.sqrt(ingress / total), math.sqrt(residual / total), right / total))
    return figures


class Coverage:
    def __init__(self):
        self.items = Counter()

    def add(self, trace, model, expect):
        for result in model.log.values():
            side = result.side
            self.items[f"bit load {result.bits}"] += 1
            self.items[f"cancel {side.cancel}"] += 1
            self.items[f"adapt {side.adapt}"] += 1
            if side.adapt and result.bits:
                self.items[f"step {side.step}"] += 1
            self.items[f"held {min(len(result.held), 9)}"] += 1
            held = result.held
            if any(2 * result.tone == held[j] + held[j + 4] for j in range(len(held) - 4)):
                self.items["tie in distance"] += 1
            raw = (result.sample[0] - result.prediction[0], result.sample[1] - result.prediction[1])
            if raw != result.cleaned:
                self.items["cleaned sample saturated"] += 1
            if result.updated and any(abs(part) >= 32767 for pair in result.updated for part in pair):
                self.items["coefficient at its limit"] += 1
            if side.adapt and result.bits and held and side.recip_e + side.step < 13:
                self.items["gain clamp"] += 1
            if result.ordinal >= result.mark:
                self.items["read above the mark"] += 1
            if result.ordinal == 1023:
                self.items["ordinal 1023"] += 1
        self.items.update(model.events)
        for edge, (valid, data) in enumerate(zip(trace.valid, trace.data)):
            if valid and data & 1:
                access = "write" if data >> 23 & 1 else "read"
                addr = data >> 24 & 15
                self.items[f"{access} {min(addr, 7)}"] += 1
                response = expect[edge + LATENCY]
                if addr == DATACOUNT and response[0]:
                    count = response[1] >> 32
                    self.items["data count 0" if count == 0 else
                               "data count 1 to 1023" if count < 1024 else
                               "data count 1024 to 2046" if count < 2047 else "data count 2047"] += 1
                if addr == ERRORS and response[0]:
                    count = response[1] >> 32
                    self.items["errors 0" if count == 0 else "errors 0xFFFF" if count == 0xFFFF else
                               "errors 1 to 0xFFFE"] += 1
        # From the first edge in shift up to the reset after it nothing is checked, and every other
        # output must be known
        unchecked = trace.shift_to_reset()
        if any(expect[edge][2] for edge in unchecked):
            sys.exit(f"{trace.name}: known output between shift mode and the reset after it")
        self.items["open outputs"] += sum(1 for edge, (_, _, known) in enumerate(expect[1:], 1)
                                          if not known and edge not in unchecked)

    def required(self):
        return ([f"bit load {b}" for b in range(16)] + [f"step {k}" for k in range(16)]
                + [f"held {m}" for m in range(9)] + ["cancel 0", "cancel 1", "adapt 0", "adapt 1"]
                + [f"{access} {addr}" for access in ("read", "write") for addr in range(8)]
                + ["data count 0", "data count 1 to 1023", "data count 1024 to 2046", "data count 2047"]
                + ["errors 0", "errors 1 to 0xFFFE", "errors 0xFFFF"]
                + ["tie in distance", "gain clamp", "cleaned sample saturated", "coefficient at its limit",
                   "read above the mark", "ordinal 1023", "dropped ref", "dropped data",
                   "surplus ref", "surplus data", "restart taken", "passed in pass state", "shift edge"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder that receives one folder per run")
    parser.add_argument("--run", action="append", choices=sorted(RUNS), help="make only this run")
    args = parser.parse_args()

    began = time.time()
    coverage = Coverage()
    total = 0
    for name in args.run or RUNS:
        trace = RUNS[name](random.Random(SEEDS[name]))
        model, expect = simulate(trace)
        write_case(args.out, trace, expect)
        coverage.add(trace, model, expect)
        total += len(trace.data)
        words = sum(trace.valid)
        print(f"{name:9} {len(trace.data):7} cycles {words:7} words  "
              + " ".join(f"{key}={value}" for key, value in sorted(model.events.items())))
        figures = measure(trace, model, expect)
        for symbol, (ingress, residual, right) in enumerate(figures):
            print(f"          symbol {symbol}: ingress rms {ingress:7.2f}  residual rms {residual:7.2f}"
                  f"  decisions right {100 * right:7.3f}%")

        # The canceller must visibly converge, or the workload proves little
        for before, after in zip(figures, figures[1:]):
            if after[1] > 0.8 * before[1] or after[2] < 0.99:
                sys.exit(f"{name}: residual ingress does not fall clearly from symbol to symbol")

    print(f"total     {total:7} cycles in {time.time() - began:.1f} s")
    if coverage.items["open outputs"]:
        sys.exit(f"outputs left open by the specification: {coverage.items['open outputs']}")
    if not args.run:
        missing = [item for item in coverage.required() if not coverage.items[item]]
        if missing:
            sys.exit("not covered: " + ", ".join(missing))


if __name__ == "__main__":
    main()
