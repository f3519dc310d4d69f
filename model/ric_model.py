"""Reference model of ric_top, edge by edge at its ports."""

from collections import Counter
from dataclasses import dataclass, field

LATENCY = 20
NREF = 8
STREAM_REFS = 8
STREAM_DATA = 1024
SRAM_WORDS = 2048
LINES = 16
RECIP_OPEN_CYCLES = 16

CTRL, RESTART, ERRORS, REFCOUNT, RECIPM, RECIPE, DATACOUNT = range(7)
CTRL_RESET = 0x0013
CTRL_MASK = 0x00F3


# Field helpers

def bit_field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def tone_word(i, q, tone, line, bits, ref=0):
    return ((i & 0xFFF) << 36) | ((q & 0xFFF) << 24) | (tone << 10) | (line << 6) | (bits << 2) | (ref << 1)


def packet_word(line, addr, write, wdata=0, other=0):
    """other holds the bits that a packet leaves uninterpreted (31:28, 22:10, 5:1)."""
    return (wdata << 32) | (addr << 24) | (write << 23) | (line << 6) | other | 1


PACKET_OTHER_MASK = (0xF << 28) | (0x1FFF << 10) | (0x1F << 1)


def with_iq(word, i, q):
    return (word & ~(0xFFFFFF << 24)) | ((i & 0xFFF) << 36) | ((q & 0xFFF) << 24)


def word_iq(word):
    return to_signed(bit_field(word, 47, 36), 12), to_signed(bit_field(word, 35, 24), 12)


def word_line(word):
    return bit_field(word, 9, 6)


# Datapath arithmetic

def reciprocal(power):
    """Mantissa R and exponent X with 1/P close to R / 2^(16+X)."""
    if power == 0:
        return 0, 0
    assert power < 1 << 27
    lead = power.bit_length() - 1
    normalized = (power << 15) >> lead
    return min(0xFFFF, (1 << 31) // normalized), lead


def select_refs(held, tone):
    """The four nearest of the held (tone, I, Q) references, in slot order, padded with zeros."""
    count = len(held)
    first = 0
    if count > 4:
        first = sum(1 for j in range(count - 4) if 2 * tone > held[j][0] + held[j + 4][0])
    chosen = [(i, q) for _, i, q in held[first:first + 4]]
    return first, chosen + [(0, 0)] * (4 - len(chosen))


def decide(sample, levels_log2):
    if levels_log2 == 0:
        return 0
    spacing = 1 << (12 - levels_log2)
    return (sample // spacing) * spacing + spacing // 2


def grid_bits(bits):
    """Bits per axis of the square grid that a tone of bit load b is sliced on."""
    return (bits + 1) // 2


def slice_point(cleaned, bits):
    levels_log2 = grid_bits(bits)
    return decide(cleaned[0], levels_log2), decide(cleaned[1], levels_log2)


def predict(coeffs, refs):
    acc_i = sum(w_re * r_i - w_im * r_q for (w_re, w_im), (r_i, r_q) in zip(coeffs, refs))
    acc_q = sum(w_re * r_q + w_im * r_i for (w_re, w_im), (r_i, r_q) in zip(coeffs, refs))
    return (acc_i + 4096) >> 13, (acc_q + 4096) >> 13


def rounded_shift(value, shift):
    return value if shift == 0 else (value + (1 << (shift - 1))) >> shift


def nlms_update(coeffs, refs, error, recip_m, recip_e, step):
    u_i = (error[0] * recip_m + 32768) >> 16
    u_q = (error[1] * recip_m + 32768) >> 16
    shift = max(0, recip_e + step - 13)
    updated = []
    for (w_re, w_im), (r_i, r_q) in zip(coeffs, refs):
        v_re = u_i * r_i + u_q * r_q
        v_im = u_q * r_i - u_i * r_q
        updated.append((saturate(w_re + rounded_shift(v_re, shift), 16),
                        saturate(w_im + rounded_shift(v_im, shift), 16)))
    return updated


def pack_coeff_pair(first, second):
    parts = (first[0], first[1], second[0], second[1])
    word = 0
    for part in parts:
        word = (word << 16) | (part & 0xFFFF)
    return word


def unpack_coeff_pair(word):
    parts = [to_signed(word >> shift, 16) for shift in (48, 32, 16, 0)]
    return (parts[0], parts[1]), (parts[2], parts[3])


# Partition

@dataclass
class Sideband:
    ordinal: int = 0
    sym_start: int = 0
    passing: int = 0
    restart: int = 0
    cancel: int = 0
    adapt: int = 0
    step: int = 0
    recip_m: int = 0
    recip_e: int = 0

    LAYOUT = (("ordinal", 0, 10), ("sym_start", 10, 1), ("passing", 11, 1), ("restart", 12, 1),
              ("cancel", 13, 1), ("adapt", 14, 1), ("step", 15, 4), ("recip_m", 19, 16),
              ("recip_e", 35, 5))

    def pack(self):
        value = 0
        for name, low, width in self.LAYOUT:
            value |= (getattr(self, name) & ((1 << width) - 1)) << low
        return value

    @classmethod
    def unpack(cls, value):
        return cls(**{name: bit_field(value, low + width - 1, low) for name, low, width in cls.LAYOUT})


@dataclass
class ToneResult:
    line: int
    tone: int
    ordinal: int
    bits: int
    side: Sideband
    sample: tuple
    held: list
    first_slot: int
    mark: int
    coeffs: list
    prediction: tuple
    cleaned: tuple
    decision: tuple
    error: tuple
    updated: list = field(default=None)
    wrote: bool = False


class UnknownCoefficient(Exception):
    pass


class Partition:
    """ric_part at its sp_in level: each call treats one word with its sideband."""

    def __init__(self, nref=NREF):
        self.nref = nref
        self.reset()

    def reset(self):
        self.refs = {}
        self.mark = {}
        # Write-backs in flight may or may not land while reset is asserted, so every SRAM word
        # counts as unknown afterwards, as at power-up.
        self.sram = {}
        self.last = None

    def memory(self, line):
        return self.sram.setdefault(line, [None] * SRAM_WORDS)

    def read_coeffs(self, line, ordinal):
        if ordinal >= self.mark.get(line, 0):
            return [(0, 0)] * 4
        memory = self.memory(line)
        low, high = memory[2 * ordinal], memory[2 * ordinal + 1]
        if low is None or high is None:
            raise UnknownCoefficient(f"line {line} ordinal {ordinal} read below the mark but never written")
        return list(unpack_coeff_pair(low) + unpack_coeff_pair(high))

    def write_coeffs(self, line, ordinal, coeffs):
        memory = self.memory(line)
        memory[2 * ordinal] = pack_coeff_pair(coeffs[0], coeffs[1])
        memory[2 * ordinal + 1] = pack_coeff_pair(coeffs[2], coeffs[3])

    def process(self, word, side):
        """Return the output word for one accepted tone word."""
        line = word_line(word)
        self.last = None

        if side.sym_start:
            self.refs[line] = []
        if side.restart:
            self.mark[line] = 0
        if side.passing:
            return word

        tone = bit_field(word, 23, 10)
        sample = word_iq(word)
        if bit_field(word, 1, 1):
            held = self.refs.setdefault(line, [])
            if side.ordinal > len(held) or side.ordinal >= self.nref:
                raise ValueError(f"line {line} reference slot {side.ordinal} with {len(held)} held")
            del held[side.ordinal:]
            held.append((tone, sample[0], sample[1]))
            return word

        # Data tone
        held = self.refs.get(line, [])
        ordinal = side.ordinal
        mark = self.mark.get(line, 0)
        first, refs = select_refs(held, tone)
        coeffs = self.read_coeffs(line, ordinal)

        prediction = predict(coeffs, refs)
        cleaned = (saturate(sample[0] - prediction[0], 12), saturate(sample[1] - prediction[1], 12))
        bits = bit_field(word, 5, 2)
        decision = slice_point(cleaned, bits)
        error = (cleaned[0] - decision[0], cleaned[1] - decision[1])

        result = ToneResult(line, tone, ordinal, bits, side, sample, [t for t, _, _ in held], first,
                            mark, coeffs, prediction, cleaned, decision, error)

        adapting = side.adapt and bits != 0
        if adapting:
            result.updated = nlms_update(coeffs, refs, error, side.recip_m, side.recip_e, side.step)
        if adapting or ordinal >= mark:
            self.write_coeffs(line, ordinal, result.updated if adapting else coeffs)
            result.wrote = True
        if ordinal == mark:
            self.mark[line] = mark + 1

        self.last = result
        return with_iq(word, *cleaned) if side.cancel else word


# Top level

class Line:
    """Per-line registers and symbol state held in the top."""

    def __init__(self):
        self.ctrl = CTRL_RESET
        self.restart = 0
        self.errors = 0
        self.last_kind = None
        self.last_tone = 0
        self.new_symbol(False)

    def new_symbol(self, passing):
        self.ref_count = 0
        self.data_count = 0
        self.passing = passing
        self.power = 0
        self.recip_m, self.recip_e = 0, 0
        self.last_stored_edge = None

    def count_error(self):
        self.errors = min(0xFFFF, self.errors + 1)

    def read(self, addr):
        values = {
            CTRL: self.ctrl,
            RESTART: self.restart,
            ERRORS: self.errors,
            REFCOUNT: self.ref_count,
            RECIPM: self.recip_m,
            RECIPE: self.recip_e,
            DATACOUNT: self.data_count,
        }
        return values.get(addr, 0)

    def write(self, addr, value):
        if addr == CTRL:
            self.ctrl = value & CTRL_MASK
        elif addr == RESTART:
            self.restart = 1


class RicTop:
    """ric_top at its ports. step() applies one rising edge of clk."""

    def __init__(self, nref=NREF, record=False):
        self.nref = nref
        self.record = record
        self.log = {}
        self.events = Counter()
        self.partitions = [Partition(nref) for _ in range(4)]
        self.edge = 0
        self.sync = None
        self.out = None
        self.clear()

    def clear(self):
        self.shifted = False
        self.lines = [Line() for _ in range(LINES)]
        self.last_accepted_line = [None] * LINES
        self.last_accepted_part = [None] * 4
        self.pending = {}
        for partition in self.partitions:
            partition.reset()

    def step(self, rst_n, in_valid, in_data, scan_en=0):
        """Return (out_valid, out_data, known) as sampled on this edge, then clock the block.

        known is False where the specification leaves the output open.
        """
        seen = self.out if self.out is not None else (0, 0, False)

        # Shift mode loads every register from the scan chains, the synchronizer's included, so
        # from its first edge on nothing is known until a reset acts again.
        if scan_en:
            if not rst_n:
                raise ValueError(f"edge {self.edge}: rst_n low in shift mode")
            if self.sync is None:
                raise RuntimeError("clock applied before the first reset")
            self.shifted = True
            self.sync = [None, None]
            self.out = (0, 0, False)
            self.events["shift edge"] += 1
            self.edge += 1
            return seen[0], seen[1], False

        # Reset synchronizer, cleared asynchronously
        if not rst_n:
            self.sync = [0, 0]
        if self.sync is None:
            raise RuntimeError("clock applied before the first reset")

        if self.sync[1] == 0:
            self.clear()
            self.out = (0, 0, True)
        elif self.shifted:
            self.out = (0, 0, False)
        else:
            if in_valid:
                self.accept(in_data)
            self.out = self.pending.pop(self.edge - (LATENCY - 1), (0, 0, True))

        self.sync = [rst_n, self.sync[0]]
        self.edge += 1
        return seen

    def accept(self, word):
        if word & 1:
            response, known = self.packet(word)
            self.pending[self.edge] = (1, response, known)
            return
        output = self.tone(word)
        if output is not None:
            self.pending[self.edge] = (1, output, True)

    def packet(self, word):
        line = self.lines[word_line(word)]
        addr = bit_field(word, 27, 24)
        value = line.read(addr)
        known = True
        if addr in (RECIPM, RECIPE) and line.last_stored_edge is not None:
            known = self.edge - line.last_stored_edge > RECIP_OPEN_CYCLES
        if bit_field(word, 23, 23):
            line.write(addr, bit_field(word, 47, 32))
        # A read of ERRORS clears it as a write does
        if addr == ERRORS:
            line.errors = 0
        return (word & ~(0xFFFF << 32)) | (value << 32), known

    def breaks_rules(self, number):
        same_part = self.last_accepted_part[number % 4]
        same_line = self.last_accepted_line[number]
        return ((same_part is not None and self.edge - same_part <= 3)
                or (same_line is not None and self.edge - same_line <= 15))

    def tone(self, word):
        number = word_line(word)
        line = self.lines[number]
        kind = "ref" if bit_field(word, 1, 1) else "data"
        index = bit_field(word, 23, 10)

        # Symbol start, dropped words included. The line's first symbol since reset passes,
        # because its first references may have gone by while the block was in reset.
        dropped = self.breaks_rules(number)
        first = line.last_kind is None
        starts = (first
                  or (kind == "ref" and line.last_kind == "data")
                  or (kind == line.last_kind and index <= line.last_tone))
        line.last_kind, line.last_tone = kind, index
        if starts:
            line.new_symbol(dropped or first)
            self.events["symbol start"] += 1
        if dropped:
            line.passing = True
            line.count_error()
            self.events["dropped " + kind] += 1
            return None
        self.last_accepted_line[number] = self.edge
        self.last_accepted_part[number % 4] = self.edge

        # Counts, surplus and pass
        if kind == "ref":
            count = line.ref_count
            line.ref_count = min(15, count + 1)
            surplus = count >= STREAM_REFS
            treated = not line.passing and not surplus and count < self.nref
        else:
            count = line.data_count
            line.data_count = min(2047, count + 1)
            surplus = count >= STREAM_DATA
            treated = not line.passing and not surplus
        if surplus:
            line.count_error()
            self.events["surplus " + kind] += 1
        if line.passing:
            self.events["passed in pass state"] += 1
        if line.restart:
            self.events["restart taken"] += 1

        ctrl = line.ctrl
        side = Sideband(ordinal=count % 1024, sym_start=int(starts), passing=int(not treated),
                        restart=line.restart, cancel=ctrl & 1, adapt=(ctrl >> 1) & 1,
                        step=(ctrl >> 4) & 0xF, recip_m=line.recip_m, recip_e=line.recip_e)
        line.restart = 0

        partition = self.partitions[number % 4]
        output = partition.process(word, side)
        if self.record and partition.last is not None:
            self.log[self.edge] = partition.last

        # Reference power and reciprocal
        if kind == "ref" and treated:
            i, q = word_iq(word)
            line.power += i * i + q * q
            line.recip_m, line.recip_e = reciprocal(line.power)
            line.last_stored_edge = self.edge
        return output


def run(stimulus, nref=NREF, record=False):
    """Drive (rst_n, in_valid, in_data[, scan_en]) per edge; return the model and the (valid, data, known)
    outputs."""
    model = RicTop(nref, record)
    outputs = [model.step(*inputs) for inputs in stimulus]
    return model, outputs
