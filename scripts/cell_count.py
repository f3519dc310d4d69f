#!/usr/bin/env python3
"""Cells of both levels' layouts by class, and the block's total against the estimate."""

import argparse
import csv
import re
import sys
from collections import Counter, deque

# Estimates of the specification
ESTIMATE = {"part": 18000, "top": 10000}

# Standard cells by name
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
SPARE = re.compile(r"spare_([^_]+)_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_(sdf|dfrbp|dlh|dll)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")

# Hold cells as the flow's own hold share counts them: every delay cell, and
# the repair's buffers named hold and a number (RTL registers such as hold1_q
# share the prefix)
DELAY = re.compile(r"sg13g2_dlygate")
HOLD_NAME = re.compile(r"hold[0-9]+")

# Port buffers and clock pins
PORT_NAME = re.compile(r"(input|output)[0-9]+")
PORT_CELL = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
CLOCK_PINS = ("CLK", "GATE", "GATE_N", "A_CLK")

COUNTED = [
    ("logic", "logic"),
    ("scan", "scan flops"),
    ("flop", "plain flops and latches"),
    ("clock", "clock buffers and gates"),
    ("hold", "hold buffers"),
    ("port", "port buffers"),
    ("tie", "ties"),
    ("spare", "spare cells"),
]
APART = [
    ("fill", "fill and decap"),
    ("antenna", "antenna diodes"),
    ("tap", "tap cells"),
    ("sram", "SRAMs"),
    ("partition", "partitions"),
]


class InputError(Exception):
    pass


def base_name(instance):
    return instance.replace("\\", "").split("/")[-1]


def read_lefs(paths):
    """Class and pin directions of every macro."""
    macros = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"#[^\n]*", "", stream.read())
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            head = re.split(r"^\s*PIN\s", body, maxsplit=1, flags=re.M)[0]
            kind = re.search(r"^\s*CLASS\s+([^;]*);", head, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else None
            macros[name] = {"class": kind.group(1).split() if kind else [], "pins": pins}
    return macros


class Layout:
    """Components, port nets and connections of a DEF."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.components = {}
        self.unplaced = []
        self.port_nets = {}
        self.connections = {}
        self.pins = {}
        self.routed = 0
        self.declared = {}
        self.ended = False
        self.read()

    def read(self):
        section = None
        statement = []
        in_net = None
        with open(self.path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[:2] == ["END", "DESIGN"]:
                        self.ended = True
                    elif words[0] == "DESIGN" and len(words) > 1:
                        self.design = words[1]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                        self.declared[section] = int(words[1])
                    elif words[0] in ("SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "FILLS",
                                      "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "SLOTS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement or in_net:
                        raise InputError(f"{self.path}: unfinished statement in {section}")
                    section = None
                    continue
                if section == "NETS":
                    in_net = self.net_line(words, in_net)
                elif section in ("COMPONENTS", "PINS"):
                    statement += words
                    if statement[-1] == ";":
                        if statement[0] != "-":
                            raise InputError(f"{self.path}: unparsed statement in {section}: {' '.join(statement[:6])}")
                        if section == "COMPONENTS":
                            self.component(statement)
                        else:
                            self.port(statement)
                        statement = []
        if section is not None:
            raise InputError(f"{self.path}: section {section} is not closed")
        if self.design is None or not self.ended:
            raise InputError(f"{self.path}: no DESIGN line or no END DESIGN")
        for section, found in (("COMPONENTS", len(self.components)), ("NETS", len(self.connections))):
            if section not in self.declared:
                raise InputError(f"{self.path}: no {section} section")
            if self.declared[section] != found:
                raise InputError(f"{self.path}: {section} declares {self.declared.get(section)} and holds {found}")

    def component(self, statement):
        name, master = statement[1], statement[2]
        if name in self.components:
            raise InputError(f"{self.path}: component {name} is given twice")
        self.components[name] = master
        if not {"PLACED", "FIXED", "COVER"} & set(statement):
            self.unplaced.append(name)

    def port(self, statement):
        if "NET" in statement:
            self.port_nets[statement[1]] = statement[statement.index("NET") + 1]

    def net_line(self, words, net):
        """Connections of a net, which all come before its first '+'. Returns the net still open."""
        index = 0
        if net is None:
            if words[0] != "-":
                raise InputError(f"{self.path}: unparsed line in NETS: {' '.join(words[:6])}")
            net = {"name": words[1], "open": True}
            if net["name"] in self.connections:
                raise InputError(f"{self.path}: net {net['name']} is given twice")
            self.connections[net["name"]] = []
            index = 2
        while index < len(words):
            word = words[index]
            if word == ";":
                return None
            if word == "+":
                net["open"] = False
                if index + 1 < len(words) and words[index + 1] == "ROUTED":
                    self.routed += 1
            elif word == "(" and net["open"]:
                end = words.index(")", index)
                instance, pin = words[index + 1], words[index + 2]
                if instance != "*":
                    self.connections[net["name"]].append((instance, pin))
                    if instance != "PIN":
                        self.pins.setdefault(instance, {})[pin] = net["name"]
                index = end
            index += 1
        return net


def read_used_spares(path):
    """Spare cells that an ECO put to use: a line per cell, its instance and master first."""
    used = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2:
                raise InputError(f"{path} line {number}: {words[0]} has no master")
            if words[0] in used:
                raise InputError(f"{path} line {number}: {words[0]} is listed twice")
            used[words[0]] = words[1]
    return used


def clock_cells(layout, macros, clock):
    """Cells on the clock network, and the pins of flops, latches, SRAMs and partitions that it reaches.

    A cell belongs to the network when a clock net enters it, whatever its
    name, and its outputs are clock nets in turn. The trace starts at the
    clock port and stops at flops, latches, SRAMs and partitions. Antenna
    diodes on clock nets stay in their own class.
    """
    if clock not in layout.port_nets:
        raise InputError(f"{layout.path}: no port {clock}")
    cells = set()
    sinks = set()
    seen = {layout.port_nets[clock]}
    queue = deque(seen)
    while queue:
        for instance, pin in layout.connections.get(queue.popleft(), []):
            if instance == "PIN" or instance not in layout.components:
                continue
            master = layout.components[instance]
            macro = macros.get(master)
            if macro is None or macro["pins"].get(pin) == "OUTPUT" or macro["class"] not in (["CORE"], ["BLOCK"]):
                continue
            if macro["class"] == ["BLOCK"] or FLOP.match(master):
                sinks.add((instance, pin))
                continue
            cells.add(instance)
            for out_pin, net in layout.pins.get(instance, {}).items():
                if macro["pins"].get(out_pin) == "OUTPUT" and net not in seen:
                    seen.add(net)
                    queue.append(net)
    return cells, sinks


def port_cells(layout):
    """Buffers and inverters on a port's net, which repair can have put there under its own names."""
    found = set()
    for net in layout.port_nets.values():
        for instance, _ in layout.connections.get(net, []):
            if instance != "PIN" and PORT_CELL.match(layout.components.get(instance, "")):
                found.add(instance)
    return found


def classify(layout, macros, clock_network, srams, partition, used=()):
    """Class of every instance, and the instances that fit none. A spare cell that
    an ECO used is counted by its function, like any other cell."""
    classes = {}
    unclassified = []
    at_ports = port_cells(layout)
    for name, master in layout.components.items():
        macro = macros.get(master)
        if macro is None:
            unclassified.append((name, f"master {master} is in no LEF"))
            continue
        kind = macro["class"]
        base = base_name(name)

        # Macros and physical cells go by their LEF class
        if kind[:1] == ["BLOCK"]:
            if master in srams:
                classes[name] = "sram"
            elif master == partition:
                classes[name] = "partition"
            else:
                unclassified.append((name, f"block {master} is neither an SRAM nor the partition"))
            continue
        if kind[:1] != ["CORE"]:
            unclassified.append((name, f"{master} has LEF class {' '.join(kind) or 'none'}"))
            continue
        subclass = kind[1] if len(kind) > 1 else None
        if name.startswith("spare_") and name not in used:
            classes[name] = "spare"
        elif subclass == "SPACER":
            classes[name] = "fill"
        elif subclass == "ANTENNACELL":
            classes[name] = "antenna"
        elif subclass == "WELLTAP":
            classes[name] = "tap"
        elif subclass in ("TIEHIGH", "TIELOW") or TIE.match(master):
            classes[name] = "tie"
        elif subclass is not None:
            unclassified.append((name, f"{master} has LEF class CORE {subclass}"))

        # Standard cells: the clock network goes before the hold and port rules,
        # so a delay cell that balances a clock branch counts as a clock cell
        elif SCAN_FLOP.match(master):
            classes[name] = "scan"
        elif FLOP.match(master):
            classes[name] = "flop"
        elif name in clock_network:
            classes[name] = "clock"
        elif DELAY.match(master) or HOLD_NAME.fullmatch(base):
            classes[name] = "hold"
        elif PORT_NAME.fullmatch(base) or name in at_ports:
            classes[name] = "port"
        else:
            classes[name] = "logic"
    return classes, unclassified


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and partition LEF")
    parser.add_argument("--part-def", required=True, help="the partition's final DEF")
    parser.add_argument("--top-def", required=True, help="the top's final DEF")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master")
    parser.add_argument("--partition", default="ric_part", help="master of the partitions in the top")
    parser.add_argument("--clock", default="clk", help="clock port of both levels")
    parser.add_argument("--csv", help="table as CSV")
    parser.add_argument("--used-spares", help="the top's spare cells that an ECO put to use, one instance and master a line")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        levels = {"part": Layout(arguments.part_def), "top": Layout(arguments.top_def)}
        networks = {label: clock_cells(layout, macros, arguments.clock) for label, layout in levels.items()}
        used = {"part": None, "top": read_used_spares(arguments.used_spares) if arguments.used_spares else None}
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    counts = {}
    for label, layout in levels.items():
        level = layout.design
        cells, sinks = networks[label]
        classes, unclassified = classify(layout, macros, cells, set(arguments.sram), arguments.partition,
                                         used[label] or ())
        counts[label] = Counter(classes.values())
        counts[label]["unclassified"] = len(unclassified)
        stage = "routed" if layout.routed else "not routed"
        print(f"{level}: {layout.path}, {len(layout.components):,} instances of "
              f"{len(set(layout.components.values()))} masters, {stage}")

        # Every instance in one class
        for name, reason in unclassified[:20]:
            print(f"FAIL {level} instance {name}: {reason}")
        if len(unclassified) > 20:
            print(f"FAIL {level}: {len(unclassified) - 20} more unclassified instances")
        failed += len(unclassified)
        if not unclassified:
            print(f"PASS {level} classes: every instance in exactly one class")
            passed += 1
        if layout.unplaced:
            print(f"     {len(layout.unplaced)} instances are not placed, for example {layout.unplaced[0]}")

        # The trace must reach the clock pin of every flop, latch, SRAM and partition, spare flops included
        clocked = [name for name, kind in classes.items() if kind in ("scan", "flop", "sram", "partition")
                   or (kind == "spare" and FLOP.match(layout.components[name]))]
        wanted = set()
        for name in clocked:
            pins = [pin for pin, direction in macros[layout.components[name]]["pins"].items()
                    if direction == "INPUT" and pin in CLOCK_PINS + (arguments.clock,)]
            wanted.update((name, pin) for pin in pins[:1])
            if not pins:
                wanted.add((name, "no clock pin"))
        missed = sorted(wanted - sinks)
        stray = sorted(sinks - wanted)
        gates = sum(1 for name in cells if CLOCK_GATE.match(layout.components[name]))
        detail = (f"{len(cells):,} cells ({gates} clock gates) from port {arguments.clock} to "
                  f"{len(sinks & wanted):,} clock pins of flops, SRAMs and partitions")
        if missed or stray:
            problems = [f"{len(missed)} clock pins not reached"] if missed else []
            problems += [f"{len(stray)} other pins reached"] if stray else []
            examples = " ".join(f"{name}/{pin}" for name, pin in (missed + stray)[:4])
            print(f"FAIL {level} clock trace: {detail}, {', '.join(problems)}: {examples}")
            failed += 1
        else:
            print(f"PASS {level} clock trace: {detail}")
            passed += 1

        # Cells that the hold and port rules take under other names
        renamed = Counter("port" if PORT_NAME.fullmatch(base_name(name)) else "other"
                          for name, kind in classes.items()
                          if kind == "hold" and not HOLD_NAME.fullmatch(base_name(name)))
        unnamed = sum(1 for name, kind in classes.items() if kind == "port" and not PORT_NAME.fullmatch(base_name(name)))
        print(f"     hold buffers: {counts[label]['hold'] - sum(renamed.values()):,} named holdN, and delay cells "
              f"named otherwise: {renamed['port']:,} port buffers, {renamed['other']:,} others")
        print(f"     port buffers: {counts[label]['port'] - unnamed:,} named inputN or outputN, "
              f"{unnamed:,} buffers under other names on port nets")

        # Listed spares must be placed spare cells of the listed master
        if used[label] is not None:
            faults = []
            for name, master in sorted(used[label].items()):
                if name not in layout.components:
                    faults.append(f"{name} is not in the layout")
                elif not SPARE.match(name):
                    faults.append(f"{name} is not a spare cell")
                elif name in layout.unplaced:
                    faults.append(f"{name} is not placed")
                elif layout.components[name] != master:
                    faults.append(f"{name} is {layout.components[name]}, not {master}")
            kinds = Counter(classes.get(name, "none") for name in used[label]
                            if name in layout.components and SPARE.match(name))
            detail = (f"{len(used[label])} cells listed as used by the ECO, counted by function: "
                      + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"))
            if faults:
                print(f"FAIL {level} used spares: {detail}; faults: {len(faults)}, {'; '.join(faults[:8])}")
                failed += 1
            else:
                print(f"PASS {level} used spares: {detail}")
                passed += 1

        # Spares by group, and ties by value
        spares = [name for name, kind in classes.items() if kind == "spare"]
        groups = {match.group(1) for match in (SPARE.match(name) for name in spares) if match}
        spare_flops = sum(1 for name in spares if FLOP.match(layout.components[name]))
        ties = Counter(layout.components[name] for name, kind in classes.items() if kind == "tie")
        in_use = sorted(name for name in used[label] or () if name in layout.components and SPARE.match(name))
        print(f"     spare cells: {len(spares):,} named spare_ ({spare_flops} flops), groups: {len(groups)}"
              + (f", and {len(in_use)} more in use by the ECO from groups "
                 f"{', '.join(sorted({SPARE.match(name).group(1) for name in in_use}))}" if in_use else ""))
        print(f"     ties: {ties['sg13g2_tielo']:,} sg13g2_tielo, {ties['sg13g2_tiehi']:,} sg13g2_tiehi")

    # Table of both levels and the block
    partitions = counts["top"]["partition"]
    counts["block"] = Counter({key: counts["top"][key] + partitions * counts["part"][key]
                               for key in set(counts["top"]) | set(counts["part"])})
    for label in counts:
        counts[label]["placed"] = sum(counts[label][key] for key, _ in COUNTED)
    estimates = {"part": ESTIMATE["part"], "top": ESTIMATE["top"],
                 "block": ESTIMATE["top"] + partitions * ESTIMATE["part"]}
    rows = [(label, [counts[level][key] for level in ("part", "top", "block")]) for key, label in COUNTED]
    rows.append(("placed cells", [counts[level]["placed"] for level in ("part", "top", "block")]))
    rows.append(("estimate", [estimates[level] for level in ("part", "top", "block")]))
    rows.append(("placed over estimate", [f"{100 * counts[level]['placed'] / estimates[level]:.0f}%"
                                          for level in ("part", "top", "block")]))
    rows += [(label, [counts[level][key] for level in ("part", "top", "block")]) for key, label in APART]
    if any(counts[level]["unclassified"] for level in counts):
        rows.append(("unclassified", [counts[level]["unclassified"] for level in ("part", "top", "block")]))

    header = ["class", levels["part"].design, levels["top"].design, f"block (top + {partitions} x partition)"]
    print()
    print(f"{header[0]:<26}{header[1]:>12}{header[2]:>12}{header[3]:>30}")
    for label, values in rows:
        if label in ("placed cells", APART[0][1]):
            print("-" * 80)
        text = [f"{value:,}" if isinstance(value, int) else value for value in values]
        print(f"{label:<26}{text[0]:>12}{text[1]:>12}{text[2]:>30}")
    print()

    if arguments.csv:
        try:
            with open(arguments.csv, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(header)
                for label, values in rows:
                    writer.writerow([label] + values)
            print(f"table written to {arguments.csv}")
        except OSError as error:
            print(f"FAIL csv: {error}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
