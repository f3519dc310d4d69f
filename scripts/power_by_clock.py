#!/usr/bin/env python3
"""Power of both levels grouped by the source of each register's clock, from the sign-off's per-instance table."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from cell_count import CLOCK_GATE, CLOCK_PINS, FLOP, TIE, InputError, Layout, read_lefs

# Cells that pass a clock on unchanged or inverted
CLOCK_BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE_CLOCK_PIN = "CLK"
INDEX = re.compile(r"\[[0-9]+\]")
SPARE_NUMBER = re.compile(r"_[0-9]+_")
PHYSICAL = ("SPACER", "ANTENNACELL", "WELLTAP", "TIEHIGH", "TIELOW")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

GROUPS = [
    ("free", "registers on the free-running clock"),
    ("gated", "registers behind a clock gate"),
    ("spare", "spare flops"),
    ("sram", "SRAMs"),
    ("gate", "clock gates"),
    ("free_tree", "clock tree, free-running part"),
    ("gated_tree", "clock tree, gated part"),
    ("logic", "everything else (logic)"),
    ("physical", "fill, antenna and tie cells"),
]
REGISTER_GROUPS = ("free", "gated", "spare")
CLASS_NAMES = {"free": "free-running", "gated": "gated", "spare": "spare"}


def plain(name):
    return name.replace("\\", "")


def register_group(name):
    """A register's RTL name without bit or array indices, for example u_update.coef_delay_q."""
    if name.startswith("spare_"):
        return SPARE_NUMBER.sub("_*_", name, count=1)
    return INDEX.sub("", name.split("$")[0])


def read_table(path):
    """Instance, cell and total power in mW of every row of the sign-off's power table."""
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is {' '.join(header)}, not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                parts = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed power in '{line.strip()}'")
            if not all(math.isfinite(value) for value in parts):
                raise InputError(f"{path} line {number}: power is not a number")
            if fields[0] in rows:
                raise InputError(f"{path} line {number}: instance {fields[0]} is given twice")
            rows[fields[0]] = (fields[1], parts[3] * 1e3)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_power_figures(path):
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise InputError(f"{path}: no power_mw figure, so the power check did not run")
    return figures


def read_macro_mw(path):
    """[power] macro_mw of a sign-off configuration and the files that it includes, in mW a macro."""
    found = {}
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for master, value in read_macro_mw(name).items():
            if master in found:
                raise InputError(f"{path}: macro_mw of {master} is given twice")
            found[master] = value
    for master, value in config.get("power", {}).get("macro_mw", {}).items():
        if master in found or not isinstance(value, (int, float)):
            raise InputError(f"{path}: macro_mw of {master} is given twice or is not a number")
        found[master] = float(value)
    return found


class Level:
    """One level's layout, power table and clock trace."""

    def __init__(self, label, signoff, def_path, macros, clock, srams, partition, macro_mw):
        self.label = label
        self.table_path = os.path.join(signoff, "power", "instances.tsv")
        self.report_path = os.path.join(signoff, "report.json")
        # The sign-off adds [power] macro_mw to its figures, not to its table
        self.table = {name: (cell, power + macro_mw.get(cell, 0.0))
                      for name, (cell, power) in read_table(self.table_path).items()}
        self.figures = read_power_figures(self.report_path)
        self.power_mw = float(self.figures["power_mw"])
        self.layout = Layout(def_path)
        self.macros = macros
        self.clock = clock
        self.srams = srams
        self.partition = partition
        self.faults = {"instances": [], "trace": []}
        self.names = {}
        for name in self.layout.components:
            if plain(name) in self.names:
                raise InputError(f"{def_path}: {plain(name)} is given twice once escapes are removed")
            self.names[plain(name)] = name
        for master in set(self.layout.components.values()):
            if master not in macros:
                raise InputError(f"{def_path}: master {master} is in no LEF")
        self.trace()

    def direction(self, instance, pin):
        return self.macros[self.layout.components[instance]]["pins"].get(pin)

    def driver(self, net):
        for instance, pin in self.layout.connections.get(net, []):
            if instance == "PIN":
                return f"port {pin}"
            if self.direction(instance, pin) == "OUTPUT":
                return f"{plain(instance)}/{pin} ({self.layout.components[instance]})"
        return "no driver"

    def clock_pin(self, instance):
        pins = self.macros[self.layout.components[instance]]["pins"]
        for pin in CLOCK_PINS + (self.clock,):
            if pins.get(pin) == "INPUT":
                return pin
        return None

    def is_register(self, instance):
        master = self.layout.components[instance]
        return bool(FLOP.match(master)) or self.macros[master]["class"][:1] == ["BLOCK"]

    def trace(self):
        """Source of every clock net, the port or a clock gate, and the cells and pins that each source feeds."""
        if self.clock not in self.layout.port_nets:
            raise InputError(f"{self.layout.path}: no port {self.clock}")
        root = self.layout.port_nets[self.clock]
        self.source = {root: "port"}
        self.tree = {}
        self.gates = {}
        self.sinks = defaultdict(list)
        self.stray = []
        queue = [root]
        while queue:
            net = queue.pop()
            source = self.source[net]
            for instance, pin in self.layout.connections.get(net, []):
                if instance == "PIN" or self.direction(instance, pin) == "OUTPUT":
                    continue
                master = self.layout.components[instance]
                if CLOCK_GATE.match(master) and pin == GATE_CLOCK_PIN:
                    self.gates[instance] = source
                    self.sinks[source].append((instance, pin))
                    start = instance
                elif CLOCK_BUFFER.match(master):
                    self.tree[instance] = source
                    start = source
                else:
                    if self.is_register(instance) and pin == self.clock_pin(instance):
                        self.sinks[source].append((instance, pin))
                    else:
                        self.stray.append((instance, pin))
                    continue
                for out_pin, out_net in self.layout.pins.get(instance, {}).items():
                    if self.direction(instance, out_pin) != "OUTPUT":
                        continue
                    if out_net in self.source:
                        self.faults["trace"].append(f"{plain(instance)}/{out_pin} drives a clock net reached twice")
                        continue
                    self.source[out_net] = start
                    queue.append(out_net)

    def clock_source(self, instance):
        pin = self.clock_pin(instance)
        net = self.layout.pins.get(instance, {}).get(pin) if pin else None
        if net is None:
            self.faults["trace"].append(f"{plain(instance)} has no connected clock pin")
            return None
        if net not in self.source:
            self.faults["trace"].append(f"{plain(instance)}/{pin} is clocked by {self.driver(net)}, "
                                        "which is no clock buffer, clock gate or the clock port")
            return None
        return self.source[net]

    def group(self, partition_level=None):
        """Group of every table row, and the sums of each group."""
        self.members = {}
        self.partition_rows = {}
        self.register_classes = Counter()
        self.register_sets = defaultdict(lambda: [0, 0.0])
        table_names = set(self.table)
        for name in sorted(table_names - set(self.names))[:8]:
            self.faults["instances"].append(f"{name} is in the power table and not in the layout")
        for name in sorted(set(self.names) - table_names)[:8]:
            self.faults["instances"].append(f"{name} is in the layout and not in the power table")
        missing = len(table_names ^ set(self.names))
        if missing > 16:
            self.faults["instances"].append(f"{missing} instances in all are in only one of the table and the layout")
        for name, (cell, power) in self.table.items():
            instance = self.names.get(name)
            if instance is None:
                continue
            master = self.layout.components[instance]
            if master != cell:
                self.faults["instances"].append(f"{name} is {cell} in the power table and {master} in the layout")
                continue
            kind = self.macros[master]["class"]
            if kind[:1] == ["BLOCK"] and master == self.partition:
                source = self.clock_source(instance)
                own = partition_level.own_mw if partition_level else None
                if own is None:
                    self.faults["instances"].append(f"{name}: no power of the partition's own run is given")
                    continue
                self.partition_rows[name] = (source, power, own)
                continue
            if kind[:1] == ["BLOCK"]:
                if master not in self.srams:
                    self.faults["instances"].append(f"{name}: block {master} is neither an SRAM nor the partition")
                    continue
                source = self.clock_source(instance)
                group = "sram"
                self.register_classes[("sram", "free" if source == "port" else "gated")] += 1
            elif FLOP.match(master):
                source = self.clock_source(instance)
                if source is None:
                    continue
                clocked = "free" if source == "port" else "gated"
                group = "spare" if name.startswith("spare_") else clocked
                self.register_classes[(group, clocked)] += 1
                totals = self.register_sets[(group, register_group(name))]
                totals[0] += 1
                totals[1] += power
            elif CLOCK_GATE.match(master):
                if instance not in self.gates:
                    self.faults["trace"].append(f"{name} is a clock gate that the clock does not reach")
                group = "gate"
            elif instance in self.tree:
                group = "free_tree" if self.tree[instance] == "port" else "gated_tree"
            elif (kind[1:2] and kind[1] in PHYSICAL) or TIE.match(master):
                group = "physical"
            else:
                group = "logic"
            self.members[name] = group
        self.sums = {key: [0, 0.0] for key, _ in GROUPS}
        for name, group in self.members.items():
            self.sums[group][0] += 1
            self.sums[group][1] += self.table[name][1]
        self.table_mw = sum(power for _, power in self.table.values())
        self.grouped_mw = sum(power for _, power in self.sums.values()) + sum(
            table for _, table, _ in self.partition_rows.values())
        self.partitions_mw = sum(own for _, _, own in self.partition_rows.values())
        self.own_mw = self.table_mw

    def clock_pins(self, free):
        """Clock pins on the free-running or on the gated nets, by the kind of cell."""
        kinds = Counter()
        for source, pins in self.sinks.items():
            if (source == "port") != free:
                continue
            for instance, _ in pins:
                master = self.layout.components[instance]
                if CLOCK_GATE.match(master):
                    kinds["clock gates"] += 1
                elif master == self.partition:
                    kinds["partitions"] += 1
                elif self.macros[master]["class"][:1] == ["BLOCK"]:
                    kinds["SRAMs"] += 1
                elif plain(instance).startswith("spare_"):
                    kinds["spare flops"] += 1
                else:
                    kinds["registers"] += 1
        return kinds


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def group_rows(sums, partitions=()):
    rows = []
    for key, title in GROUPS:
        count, power = sums[key]
        per = f"{power / count * 1e3:.2f}" if key in REGISTER_GROUPS and count else ""
        rows.append((title, f"{count:,}", f"{power:.3f}", per))
    for name, (_, _, own) in sorted(partitions):
        rows.append((f"partition {name}", "1", f"{own:.3f}", ""))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM and partition LEF")
    parser.add_argument("--part-signoff", required=True, help="the partition's sign-off folder")
    parser.add_argument("--part-def", required=True, help="the partition's layout that the sign-off read")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--top-def", required=True, help="the top's layout that the sign-off read")
    parser.add_argument("--sram", action="append", default=[], help="SRAM master")
    parser.add_argument("--partition", default="ric_part", help="master of the partitions in the top")
    parser.add_argument("--clock", default="clk", help="clock port of both levels")
    parser.add_argument("--largest", type=int, default=6, help="register groups listed in each clock class")
    parser.add_argument("--part-config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--tsv", help="all groups as TSV")
    arguments = parser.parse_args()

    try:
        macros = read_lefs(arguments.lef)
        srams = set(arguments.sram)
        part = Level("part", arguments.part_signoff, arguments.part_def, macros, arguments.clock, srams,
                     arguments.partition, read_macro_mw(arguments.part_config))
        top = Level("top", arguments.top_signoff, arguments.top_def, macros, arguments.clock, srams,
                    arguments.partition, read_macro_mw(arguments.top_config))
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    part.group()
    top.group(part)
    tsv_rows = []
    for level in (part, top):
        name = level.layout.design
        print(f"{name}: {level.layout.path}, {level.table_path}, {len(level.table):,} instances")

        # Every row of the table in exactly one group
        problems = level.faults["instances"]
        grouped = len(level.members) + len(level.partition_rows)
        detail = f"{grouped:,} of {len(level.table):,} table rows grouped, {len(level.names):,} layout instances"
        if problems or grouped != len(level.table):
            print(f"FAIL {name} instances: {detail}: {'; '.join(problems[:6])}")
            failed += 1
        else:
            print(f"PASS {name} instances: {detail}")
            passed += 1

        # Every register, SRAM, partition and clock gate traced to the port or a gate
        problems = level.faults["trace"]
        registers = sum(level.register_classes.values()) + len(level.partition_rows)
        detail = (f"{registers:,} registers, SRAMs and partitions and {len(level.gates)} clock gates traced, "
                  f"{len(level.tree):,} clock buffers")
        if problems:
            print(f"FAIL {name} clock trace: {detail}, {len(problems)} faults: {'; '.join(problems[:6])}")
            failed += 1
        else:
            print(f"PASS {name} clock trace: {detail}")
            passed += 1
        stray = Counter(level.layout.components[instance] for instance, _ in level.stray)
        if stray:
            print(f"     other pins on clock nets: " + ", ".join(f"{count} {master}" for master, count in sorted(stray.items())))

        # Sums against the table and the sign-off's figure
        expected = level.table_mw + level.partitions_mw
        total = level.grouped_mw + level.partitions_mw
        detail = (f"groups {total:.6f} mW, table {level.table_mw:.6f} mW"
                  + (f" + {len(level.partition_rows)} partitions at their own run's {part.own_mw:.6f} mW"
                     if level.partition_rows else "")
                  + f", sign-off power_mw {level.power_mw:.6f}")
        if abs(total - expected) > 1e-6 or abs(level.power_mw - expected) > 1e-6 * max(1.0, expected):
            print(f"FAIL {name} total: {detail}")
            failed += 1
        else:
            print(f"PASS {name} total: {detail}")
            passed += 1

    block_partitions = len(top.partition_rows)
    block = {key: [top.sums[key][0] + block_partitions * part.sums[key][0],
                   top.sums[key][1] + block_partitions * part.sums[key][1]] for key, _ in GROUPS}
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    # Tables
    header = ("Group", "Count", "Power (mW)", "Per register (uW)")
    for level, title in ((part, f"{part.layout.design}, one copy"), (top, f"{top.layout.design}, own cells")):
        print()
        print(title)
        print()
        print(rst_table(header, group_rows(level.sums, level.partition_rows.items())))
        print()
        for free in (True, False):
            pins = level.clock_pins(free)
            buffers = sum(1 for source in level.tree.values() if (source == "port") == free)
            print(f"The {'free-running' if free else 'gated'} part of the tree has {buffers:,} buffers and "
                  f"{sum(pins.values()):,} clock pins ("
                  + ", ".join(f"{count:,} {kind}" for kind, count in sorted(pins.items())) + ").")
        kinds = {"free": "registers", "gated": "registers", "spare": "spare flops", "sram": "SRAMs"}
        classes = ", ".join(f"{count:,} {kinds[group]} {'free-running' if clocked == 'free' else 'gated'}"
                            for (group, clocked), count in sorted(level.register_classes.items()))
        print(f"By the clock at their pins: {classes}.")

        # The sign-off's own split, beside the same cells' sums
        sums = level.sums
        pairs = [("clock_power_mw", sums["gate"][1] + sums["free_tree"][1] + sums["gated_tree"][1]),
                 ("sequential_power_mw", sum(sums[key][1] for key in REGISTER_GROUPS)),
                 ("macro_power_mw", sums["sram"][1] + level.partitions_mw)]
        print("Sign-off's figures against these groups: " + ", ".join(
            f"{figure} {float(level.figures.get(figure, float('nan'))):.3f} against {value:.3f}"
            for figure, value in pairs) + ".")
        for (key, title_group) in GROUPS:
            tsv_rows.append((level.layout.design, "group", key, title_group, *level.sums[key]))
        for name, (_, _, own) in sorted(level.partition_rows.items()):
            tsv_rows.append((level.layout.design, "partition", "partition", name, 1, own))

        largest = []
        for group in REGISTER_GROUPS:
            sets = sorted(((power, count, set_name) for (kind, set_name), (count, power)
                           in level.register_sets.items() if kind == group), reverse=True)
            for power, count, set_name in sets[:arguments.largest]:
                largest.append((CLASS_NAMES[group], f"``{set_name}``", f"{count:,}", f"{power:.3f}"))
            for power, count, set_name in sets:
                tsv_rows.append((level.layout.design, "registers", group, set_name, count, power))
        print()
        print(rst_table(("Clock", "Register group", "Count", "Power (mW)"), largest))

    print()
    print(f"Block, {top.layout.design}'s own cells and {block_partitions} partitions")
    print()
    rows = group_rows(block)
    block_total = sum(power for _, power in block.values())
    rows.append(("total", "", f"{block_total:.3f}", ""))
    print(rst_table(header, rows))
    for key, title_group in GROUPS:
        tsv_rows.append(("block", "group", key, title_group, *block[key]))

    if arguments.tsv:
        with open(arguments.tsv, "w", newline="") as stream:
            writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
            writer.writerow(["level", "kind", "class", "name", "count", "power_mw"])
            for level, kind, key, name, count, power in tsv_rows:
                writer.writerow([level, kind, key, name, count, f"{power:.6f}"])

    print()
    print(f"{passed} passed, {failed} failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
