#!/usr/bin/env python3
"""Derive the DATACOUNT patch from the released top's netlist.

The patch reads two signals that the classify stage of release 1.0 already
forms, the data count and the seen bit of the packet's line. Gate and net
names of a routed netlist carry no meaning, so these nets are found by what
they compute: the netlist is simulated on random values at every register,
port and block output, and a net matches when it equals the function, or its
complement, on every pattern. Equivalence with the resynthesized RTL proves
the patched netlist afterwards.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
# Each block of 512 patterns draws its bits with its own probability of a 1,
# so that nets which differ from a function only in rare corners (a carry out
# of nine ones, say) still show the difference
BIASES = (1, 1, 2, -2, 3, -3, 6, -6)
MASK = (1 << PATTERNS) - 1
LINES = 16
COUNT_BITS = 11

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([^;]+);", re.M)


class PatchError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    """Output functions of each cell, as Python expressions over pin names."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        end = text.find("\n  cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        outputs = {}
        inputs = set()
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction:
                inputs.add(pin.group(1))
        cells[name] = (outputs, inputs)
    return cells


def python_expression(function):
    if function.strip() == "0":
        return "0"
    if function.strip() == "1":
        return "MASK"
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    text = open(path).read()
    top = text[text.index("module ric_top"):]
    top = top[:top.index("endmodule")]
    inputs = []
    for kind, width, names in PORT.findall(top):
        if kind != "input":
            continue
        for name in names.split(","):
            name = clean(name.strip())
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                inputs.append(name)
    instances = []
    for master, name, body in CELL.findall(top):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = clean(net)
        instances.append((master, clean(name), pins, body))
    return inputs, instances


def draw(rng):
    """Random patterns, block by block with a bias: n > 1 ORs n words, -n ANDs them."""
    block = PATTERNS // len(BIASES)
    result = 0
    for index, bias in enumerate(BIASES):
        words = [rng.getrandbits(block) for _ in range(abs(bias))]
        bits = words[0]
        for word in words[1:]:
            bits = bits | word if bias > 0 else bits & word
        result |= bits << (index * block)
    return result


def simulate(liberty, inputs, instances, seed):
    """Values of every net on random patterns; sequential outputs and blocks are sources."""
    rng = random.Random(seed)
    value = {}
    for name in inputs:
        value[name] = draw(rng)
    logic = []
    for master, name, pins, body in instances:
        if master not in liberty:
            # A hardened block: its output buses are sources
            for net in re.findall(r"\\\S+|_\d+_|\bnet\d+\b", body):
                value.setdefault(clean(net), None)
            continue
        outputs, _ = liberty[master]
        for pin, function in outputs.items():
            if pin not in pins:
                continue
            if function is None or re.search(r"IQ|int_", function):
                value[pins[pin]] = draw(rng)
            else:
                logic.append((pins[pin], python_expression(function), pins, name))
    for net in [net for net, known in value.items() if known is None]:
        value[net] = draw(rng)

    driven = {output: (expression, pins) for output, expression, pins, _ in logic}
    order = []
    state = {}
    for output in driven:
        stack = [(output, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) or net not in driven:
                continue
            state[net] = 1
            stack.append((net, True))
            for pin_net in driven[net][1].values():
                if pin_net in driven and not state.get(pin_net):
                    stack.append((pin_net, False))
                elif pin_net in driven and state.get(pin_net) == 1 and pin_net != net:
                    raise PatchError(f"combinational loop through {pin_net}")
    for net in order:
        expression, pins = driven[net]
        local = {pin: value.get(pin_net, 0) for pin, pin_net in pins.items()}
        value[net] = eval(expression, {"MASK": MASK}, {"v": local}) & MASK
    return value


def select(value, names, line_bits):
    """A 16-way selection of per-line register values by the line field."""
    result = 0
    for line in range(LINES):
        match = MASK
        for bit, net in enumerate(line_bits):
            match &= value[net] if (line >> bit) & 1 else ~value[net] & MASK
        result |= match & value[names[line]]
    return result


def find(value, loads, target, label):
    """The net that carries target or its complement, with the fewest loads."""
    true = [net for net, bits in value.items() if bits == target]
    inverted = [net for net, bits in value.items() if bits == (~target & MASK)]
    candidates = [(len(loads[net]), net, False) for net in true] + [(len(loads[net]), net, True) for net in inverted]
    candidates = [candidate for candidate in candidates if candidate[0] > 0]
    if not candidates:
        raise PatchError(f"no net carries {label}")
    candidates.sort()
    return candidates[0][1], candidates[0][2], len(candidates)


def pin_net(instances, instance, pin):
    for _, name, pins, _ in instances:
        if name == instance:
            if pin not in pins:
                raise PatchError(f"{instance} has no pin {pin}")
            return pins[pin]
    raise PatchError(f"no instance {instance}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.liberty)
        inputs, instances = read_netlist(args.netlist)
        value = simulate(liberty, inputs, instances, args.seed)
        loads = defaultdict(list)
        for master, name, pins, _ in instances:
            outputs = liberty.get(master, ({}, set()))[0]
            for pin, net in pins.items():
                if pin not in outputs:
                    loads[net].append(name)

        def register(name):
            return f"{name}$_DFF_P_"

        def q(name):
            return pin_net(instances, register(name), "Q")

        line_bits = [q(f"spine_data[{bit}]") for bit in range(6, 10)]
        seen = [q(f"u_classify.g_line[{line}].seen") for line in range(LINES)]
        seen_net, seen_inverted, seen_copies = find(value, loads, select(value, seen, line_bits), "the seen bit")
        counts = []
        for bit in range(COUNT_BITS):
            names = [q(f"u_classify.g_line[{line}].data_count[{bit}]") for line in range(LINES)]
            counts.append(find(value, loads, select(value, names, line_bits), f"data count bit {bit}"))

        word = {bit: q(f"spine_data[{bit}]") for bit in (0, 24, 25, 26, 27)}
        word_valid = q("spine_valid")
        class_word = {bit: q(f"u_classify.class_word[{bit}]") for bit in (24, 25, 26, 27)}
        class_count = [q(f"u_classify.class_count[{bit}]") for bit in range(10)] + [q("u_classify.class_pass")]
        count_d = [pin_net(instances, register(f"u_classify.class_count[{bit}]"), "D") for bit in range(10)]
        pass_d = pin_net(instances, register("u_classify.class_pass"), "D")
        read_d = [pin_net(instances, register(f"u_response_delay.g_stage[0].data[{31 + bit}]"), "D")
                  for bit in range(COUNT_BITS)]
    except (PatchError, OSError, ValueError) as error:
        print(f"derive_patch: {error}", file=sys.stderr)
        return 1

    lines = [
        "# DATACOUNT readback (address 0x6) on the routed top of release 1.0",
        "# Written by flow/top/eco/derive_patch.py from the start netlist; make eco-patch writes it again.",
        "#",
        "#   cell NAME MASTER PIN=NET ...   a new cell; eco_* nets are new, others are the start's",
        "#   move INSTANCE PIN NET          an existing pin moves to NET",
        "#",
        f"# The packet line's seen bit is {'the complement of ' if seen_inverted else ''}{seen_net}"
        f" ({seen_copies} nets carry it), and its data count",
    ]
    for bit, (net, inverted, copies) in enumerate(counts):
        lines.append(f"#   bit {bit:2}: {'~' if inverted else ' '}{net} ({copies} nets)")
    lines += ["", "# Packet to address 0x6 in the classify stage"]
    lines.append(f"cell eco_dc_addr_nor sg13g2_nor2_1 A={word[27]} B={word[24]} Y=eco_dc_addr_low")
    lines.append(f"cell eco_dc_packet_and sg13g2_and2_1 A={word_valid} B={word[0]} X=eco_dc_packet")
    # Liberty allows a fanout of 8, so the wide selects and the seen bit have two drivers each
    for half in (0, 1):
        lines.append(f"cell eco_dc_select_and{half} sg13g2_and4_2 A={word[26]} B={word[25]} C=eco_dc_addr_low "
                     f"D=eco_dc_packet X=eco_dc_select[{half}]")

    lines += ["", "# Data count of the line, zero until the line's first tone word"]
    seen_base = "eco_dc_unseen" if seen_inverted else "eco_dc_seen"
    for half in (0, 1):
        lines.append(f"cell eco_dc_seen_buf{half} sg13g2_buf_2 A={seen_net} X={seen_base}[{half}]")
    for bit, (net, inverted, _) in enumerate(counts):
        name = f"eco_dc_count{bit}"
        seen_name = f"{seen_base}[{bit // 6}]"
        if not inverted and not seen_inverted:
            lines.append(f"cell {name}_and sg13g2_and2_1 A={net} B={seen_name} X=eco_dc_count[{bit}]")
        elif inverted and not seen_inverted:
            lines.append(f"cell {name}_nor sg13g2_nor2b_1 A={net} B_N={seen_name} Y=eco_dc_count[{bit}]")
        elif not inverted:
            lines.append(f"cell {name}_nor sg13g2_nor2b_1 A={seen_name} B_N={net} Y=eco_dc_count[{bit}]")
        else:
            lines.append(f"cell {name}_nor sg13g2_nor2_1 A={net} B={seen_name} Y=eco_dc_count[{bit}]")

    lines += ["", "# Count field of the classify register, and bit 10 in its pass bit"]
    for bit in range(10):
        lines.append(f"cell eco_cc_mux{bit} sg13g2_mux2_1 A0={count_d[bit]} A1=eco_dc_count[{bit}] "
                     f"S=eco_dc_select[{bit // 5}] X=eco_cc_d[{bit}]")
        lines.append(f"move u_classify.class_count[{bit}]$_DFF_P_ D eco_cc_d[{bit}]")
    lines.append(f"cell eco_cp_mux sg13g2_mux2_1 A0={pass_d} A1=eco_dc_count[10] S=eco_dc_packet X=eco_cp_d")
    lines.append("move u_classify.class_pass$_DFF_P_ D eco_cp_d")

    lines += ["", "# Register read of address 0x6 into the response"]
    lines.append(f"cell eco_rd_addr_nor sg13g2_nor2_1 A={class_word[27]} B={class_word[24]} Y=eco_rd_addr_low")
    for half in (0, 1):
        lines.append(f"cell eco_rd_select_and{half} sg13g2_and3_2 A={class_word[26]} B={class_word[25]} C=eco_rd_addr_low "
                     f"X=eco_rd_select[{half}]")

    # The response's first stage lies along the spine, up to a millimetre from the count
    # field, so each bit goes there through a buffer beside its register
    for bit in range(COUNT_BITS):
        lines.append(f"cell eco_rd_buf{bit} sg13g2_buf_4 A={class_count[bit]} X=eco_rd_count[{bit}]")
    for bit in range(COUNT_BITS):
        lines.append(f"cell eco_rd_or{bit} sg13g2_a21o_1 A1=eco_rd_select[{bit // 6}] A2=eco_rd_count[{bit}] "
                     f"B1={read_d[bit]} X=eco_rd_d[{bit}]")
        lines.append(f"move u_response_delay.g_stage[0].data[{31 + bit}]$_DFF_P_ D eco_rd_d[{bit}]")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"derive_patch: {sum(1 for line in lines if line.startswith('cell '))} cells, "
          f"{sum(1 for line in lines if line.startswith('move '))} pins moved, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
