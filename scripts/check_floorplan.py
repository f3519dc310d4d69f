#!/usr/bin/env python3
"""Hold the placed partition, the top and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import Counter

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}

# Tie and spare limits, used where the level's settings do not give them
DEFAULTS = {
    "tie_max_fanout": "8",
    "tie_max_distance": "40.0",
    "spare_max_distance": "150.0",
    "spare_group": "sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_xor2_1 1 "
                   "sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1",
}
TIE_OUTPUTS = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
SPARE_NAME = re.compile(r"spare_([^_]+)_")

# Single-input cells that a scan path may pass through, hold repair's delay cells among them
CHAIN_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")


class CheckError(Exception):
    pass


# Settings

def read_settings(path):
    """Read the flow's 'set name value' lines, with braced values over several lines."""
    settings = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(.*)$", line)
        if not match:
            raise CheckError(f"{path}: unparsed line '{line}'")
        name, value = match.groups()
        while value.count("{") > value.count("}"):
            if index >= len(lines):
                raise CheckError(f"{path}: unbalanced braces in {name}")
            value += " " + lines[index].strip()
            index += 1
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value.strip()
    return settings


def tcl_list(value):
    """Split a Tcl list one level deep."""
    items = []
    depth = 0
    word = ""
    for char in value:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def setting(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} missing")
    return settings[name]


def limit(settings, name):
    """A tie or spare limit and its source."""
    if name in settings:
        return settings[name], ""
    return DEFAULTS[name], " (default)"


# LEF sizes and pins

def read_lefs(paths):
    """Macro sizes, sites, and each macro pin's direction and the centre of its first shape."""
    sizes = {}
    sites = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), block)
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                pins[name][pin] = {"direction": direction.group(1) if direction else None,
                                   "centre": first_shape_centre(pin_body, shift)}
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites, pins


def first_shape_centre(pin_body, shift):
    """Centre of the first RECT or POLYGON of a pin's first PORT, in um from the macro's lower left."""
    port = re.search(r"\bPORT\b(.*?)^\s*END\b", pin_body, re.S | re.M)
    if port is None:
        return None
    shape = re.search(r"\b(RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([^;]*);", port.group(1))
    if shape is None:
        return None
    numbers = [float(value) for value in shape.group(2).split()]
    xs, ys = numbers[0::2], numbers[1::2]
    return ((min(xs) + max(xs)) / 2 + shift[0], (min(ys) + max(ys)) / 2 + shift[1])


# DEF

class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed_layers = set()
        self.sections = set()
        self.by_pin = None
        self.parse(open(path).read())

    def parse(self, text):
        tokens = text.split()
        position = 0
        section = None
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if section is None:
                if token in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS",
                             "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                    section = token
                    self.sections.add(token)
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                    continue
                statement.append(token)
                if token == ";":
                    self.header(statement)
                    statement = []
                continue
            if token == "END" and tokens[position] == section and not statement:
                position += 1
                section = None
                continue
            statement.append(token)
            if token == ";":
                self.body(section, statement)
                statement = []
        if section is not None:
            raise CheckError(f"{self.path}: section {section} not closed")

    def header(self, statement):
        keyword = statement[0]
        if keyword == "UNITS":
            self.units = int(statement[3])
        elif keyword == "DIEAREA":
            numbers = [int(token) for token in statement if re.fullmatch(r"-?\d+", token)]
            self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif keyword == "ROW":
            x, y = int(statement[3]), int(statement[4])
            count, step = int(statement[7]), int(statement[11])
            self.rows.append((statement[2], x, y, x + count * step, count, step, int(statement[9])))

    def body(self, section, statement):
        if statement[0] != "-":
            raise CheckError(f"{self.path}: unparsed statement in {section}: {' '.join(statement[:8])}")
        if section == "COMPONENTS":
            self.component(statement)
        elif section == "PINS":
            self.pin(statement)
        elif section == "BLOCKAGES":
            if statement[1] == "PLACEMENT":
                numbers = [int(token) for token in statement if re.fullmatch(r"-?\d+", token)]
                self.blockages.append(tuple(numbers[-4:]))
        elif section == "NETS":
            self.net(statement)

    def component(self, statement):
        name, master = statement[1], statement[2]
        item = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
        index = 3
        while index < len(statement):
            token = statement[index]
            if token in ("PLACED", "FIXED", "COVER"):
                item["status"] = token
                item["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                item["orient"] = statement[index + 5]
                index += 6
            elif token == "HALO":
                item["halo"] = tuple(int(value) for value in statement[index + 1:index + 5])
                index += 5
            else:
                index += 1
        self.components[name] = item

    def pin(self, statement):
        name = statement[1]
        item = {"shapes": [], "location": None, "orient": "N", "special": "SPECIAL" in statement}
        index = 2
        while index < len(statement):
            token = statement[index]
            if token == "LAYER":
                numbers = [int(statement[index + k]) for k in (3, 4, 7, 8)]
                item["shapes"].append((statement[index + 1], numbers))
                index += 10
            elif token in ("PLACED", "FIXED"):
                item["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                item["orient"] = statement[index + 5]
                index += 6
            else:
                index += 1
        self.pins[name] = item

    def net(self, statement):
        name = statement[1]
        members = []
        index = 2
        while index < len(statement) and statement[index] != "+":
            if statement[index] == "(":
                members.append((statement[index + 1], statement[index + 2]))
                index += 4
            else:
                index += 1
        for index, token in enumerate(statement):
            if token in ("ROUTED", "NEW") and index + 1 < len(statement):
                self.routed_layers.add(statement[index + 1])
        self.nets[name] = members

    def um(self, value):
        return value / self.units

    def pin_nets(self):
        if self.by_pin is None:
            self.by_pin = {member: net for net, members in self.nets.items() for member in members}
        return self.by_pin

    def pin_box(self, name):
        """Bounding box of a pin's shapes, in the design's frame."""
        item = self.pins[name]
        if item["location"] is None or not item["shapes"]:
            return None
        x, y = item["location"]
        flip = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}.get(item["orient"])
        if flip is None:
            raise CheckError(f"{self.path}: pin {name} in orientation {item['orient']}")
        boxes = []
        for _, (x1, y1, x2, y2) in item["shapes"]:
            xs = sorted((x + flip[0] * x1, x + flip[0] * x2))
            ys = sorted((y + flip[1] * y1, y + flip[1] * y2))
            boxes.append((xs[0], ys[0], xs[1], ys[1]))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def pin_layers(self, name):
        return {layer for layer, _ in self.pins[name]["shapes"]}


def core_box(design, sites):
    if not design.rows:
        raise CheckError(f"{design.path}: no rows")
    height = round(max(site[1] for site in sites.values()) * design.units)
    site_names = {row[0] for row in design.rows}
    height = round(sites[site_names.pop()][1] * design.units) if len(site_names) == 1 else height
    return (min(row[1] for row in design.rows), min(row[2] for row in design.rows),
            max(row[3] for row in design.rows), max(row[2] for row in design.rows) + height)


def component_box(design, name, sizes):
    item = design.components[name]
    width, height, _ = sizes[item["master"]]
    x, y = item["location"]
    return (x, y, x + round(width * design.units), y + round(height * design.units))


def absolute_halo(halo, orient):
    """DEF halo (left bottom right top) of the master, turned into the design's frame."""
    left, bottom, right, top = halo
    return {"N": (left, bottom, right, top), "FN": (right, bottom, left, top),
            "FS": (left, top, right, bottom), "S": (right, top, left, bottom)}[orient]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def layer_index(name):
    if name not in LAYERS:
        raise CheckError(f"unknown layer {name}")
    return LAYERS.index(name)


# Scan chains

def trace_chains(design, in_ports, out_ports, scan_masters):
    """Follow each chain from its scan_in port through SCD and Q pins, and through
    buffers, inverters and delay cells, to its scan_out port. Returns the lengths."""
    by_pin = {}
    for net, members in design.nets.items():
        for member in members:
            by_pin[member] = net
    flops = {name for name, item in design.components.items() if item["master"] in scan_masters}
    seen = set()
    lengths = []
    for in_port, out_port in zip(in_ports, out_ports):
        net = by_pin.get(("PIN", in_port))
        if net is None:
            raise CheckError(f"{in_port} is on no net")
        length = 0
        while True:
            targets, reached = follow(design, by_pin, net, flops, out_port)
            if reached and not targets:
                break
            if len(targets) != 1:
                raise CheckError(f"chain from {in_port} splits or stops after {length} flops "
                                 f"({len(targets)} next flops on net {net})")
            flop = targets[0]
            if flop in seen:
                raise CheckError(f"chain from {in_port} meets {flop} a second time")
            seen.add(flop)
            length += 1
            net = by_pin.get((flop, "Q"))
            if net is None:
                raise CheckError(f"{flop} has no Q net")
        lengths.append(length)
    missing = flops - seen
    if missing:
        raise CheckError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return lengths


def follow(design, by_pin, net, flops, out_port, depth=12):
    targets = []
    reached = False
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            reached = reached or pin == out_port
        elif pin == "SCD" and instance in flops:
            targets.append(instance)
        elif pin == "A" and depth and CHAIN_CELL.match(design.components[instance]["master"]):
            output = by_pin.get((instance, "X")) or by_pin.get((instance, "Y"))
            if output:
                more, found = follow(design, by_pin, output, flops, out_port, depth - 1)
                targets += more
                reached = reached or found
    return targets, reached


def feeds_block(design, by_pin, net, blocks, depth=12):
    """Whether a net reaches a pin of one of the blocks, through buffers, inverters and delay cells."""
    for instance, pin in design.nets.get(net, []):
        if instance in blocks:
            return True
        if instance != "PIN" and pin == "A" and depth and CHAIN_CELL.match(design.components[instance]["master"]):
            output = by_pin.get((instance, "X")) or by_pin.get((instance, "Y"))
            if output and feeds_block(design, by_pin, output, blocks, depth - 1):
                return True
    return False


# Ties and spares

def pin_point(design, sizes, pins, instance, pin):
    """Centre of the first LEF shape of an instance pin, in the design's frame."""
    item = design.components.get(instance)
    if item is None:
        raise CheckError(f"net member {instance}/{pin} is no component")
    if item["location"] is None:
        raise CheckError(f"{instance} is not placed")
    if item["master"] not in pins:
        raise CheckError(f"{instance}: {item['master']} is in no LEF")
    shape = pins[item["master"]].get(pin.replace("\\", ""))
    if shape is None or shape["centre"] is None:
        raise CheckError(f"{item['master']} pin {pin} has no shape in the LEF")
    width, height, _ = sizes[item["master"]]
    x, y = shape["centre"]
    turned = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}
    if item["orient"] not in turned:
        raise CheckError(f"{instance} in orientation {item['orient']}")
    x, y = turned[item["orient"]]
    return item["location"][0] + x * design.units, item["location"][1] + y * design.units


def tie_nets(design):
    """Nets driven by tie cells, each with its ties and value, and the ties that drive no net."""
    by_pin = design.pin_nets()
    nets = {}
    idle = []
    for name, item in design.components.items():
        output = TIE_OUTPUTS.get(item["master"])
        if output is None:
            continue
        net = by_pin.get((name, output[0]))
        if net is None:
            idle.append(name)
        else:
            nets.setdefault(net, []).append((name, output[1]))
    return nets, idle


def read_used_spares(path):
    """Spare cells that an ECO put to use: a line per cell, its instance and master first."""
    used = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            raise CheckError(f"{path} line {number}: {words[0]} has no master")
        if words[0] in used:
            raise CheckError(f"{path} line {number}: {words[0]} is listed twice")
        used[words[0]] = words[1]
    return used


def spare_groups(design):
    groups = {}
    misnamed = []
    for name in design.components:
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if match:
                groups.setdefault(match.group(1), []).append(name)
            else:
                misnamed.append(name)
    return groups, misnamed


def fan_out(design, pins, net, depth=32):
    """Input pins that a net reaches through buffers, inverters and delay cells, each
    as (instance, pin, inverted), where inverted tells an odd number of inverters on the way."""
    by_pin = design.pin_nets()
    reached = []
    todo = [(net, False, 0)]
    seen = set()
    while todo:
        net, inverted, level = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                continue
            master = design.components[instance]["master"]
            if pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
                continue
            output = by_pin.get((instance, "X")) or by_pin.get((instance, "Y"))
            if pin == "A" and CHAIN_CELL.match(master) and output and level < depth:
                todo.append((output, inverted ^ master.startswith("sg13g2_inv"), level + 1))
            else:
                reached.append((instance, pin, inverted))
    return reached


def check_ties_and_spares(report, level, design, settings, sizes, sites, pins, used=None):
    """Shared ties and spare groups, on a placed or a routed DEF. The spares that an ECO
    used, when listed, keep their place in their group and leave the unused cells' rules."""

    def ties():
        fanout, fanout_source = limit(settings, "tie_max_fanout")
        reach, reach_source = limit(settings, "tie_max_distance")
        fanout, reach = int(fanout), float(reach)
        nets, idle = tie_nets(design)
        if not nets:
            return False, "no tie cell drives a net"
        faults = []
        port_nets = []
        most = 0
        farthest = 0.0
        values = Counter()
        for net, drivers in sorted(nets.items()):
            tie, value = drivers[0]
            values[value] += 1
            if len(drivers) > 1:
                faults.append(f"net {net} has {len(drivers)} tie drivers")
            outputs = {(name, TIE_OUTPUTS[design.components[name]["master"]][0]) for name, _ in drivers}
            members = design.nets[net]
            ports = [pin for instance, pin in members if instance == "PIN"]
            loads = [member for member in members if member[0] != "PIN" and member not in outputs]
            if ports and loads:
                faults.append(f"port {ports[0]} is on tie net {net} with {len(loads)} cell pins")
            elif ports:
                port_nets.append(f"{net} ({', '.join(ports)})")
            elif not loads:
                idle.append(tie)
            most = max(most, len(loads))
            if len(loads) > fanout:
                faults.append(f"{tie} drives {len(loads)} pins")
            source = pin_point(design, sizes, pins, tie, TIE_OUTPUTS[design.components[tie]["master"]][0])
            for instance, pin in loads:
                point = pin_point(design, sizes, pins, instance, pin)
                distance = design.um(abs(point[0] - source[0]) + abs(point[1] - source[1]))
                farthest = max(farthest, distance)
                if distance > reach:
                    faults.append(f"{instance}/{pin} is {distance:.1f} um from {tie}")
        detail = (f"{len(nets)} tie nets ({values['low']} low, {values['high']} high), largest fanout {most} "
                  f"against {fanout}{fanout_source}, farthest load {farthest:.1f} um from its tie against "
                  f"{reach}{reach_source}, pin to pin (Manhattan, centre of each pin's first LEF shape)")
        if port_nets:
            detail += f", tie nets with a port and no cell: {'; '.join(port_nets[:5])}"
        if idle:
            detail += f", ties that drive no pin: {len(idle)}, such as {idle[0]}"
        if faults:
            detail += f"; faults: {len(faults)}, {'; '.join(faults[:8])}"
        return not faults, detail

    def coverage():
        reach, source = limit(settings, "spare_max_distance")
        reach = float(reach)
        groups, _ = spare_groups(design)
        if not groups:
            return False, "no spare groups (components named spare_<group>_*)"
        if not design.rows:
            return False, "no rows"
        boxes = []
        for names in groups.values():
            members = [component_box(design, name, sizes) for name in names]
            boxes.append((min(box[0] for box in members), min(box[1] for box in members),
                          max(box[2] for box in members), max(box[3] for box in members)))
        boxes = numpy.array(boxes, dtype=float)
        total = 0
        far = 0
        worst = (-1.0, None)
        for site, x, y, _, count, step, rows in design.rows:
            if site not in sites:
                raise CheckError(f"site {site} is in no LEF")
            if rows != 1:
                raise CheckError(f"row at ({x}, {y}) is {rows} sites high")
            width, height = (value * design.units for value in sites[site])
            centres = x + step * numpy.arange(count) + width / 2
            middle = y + height / 2
            across = numpy.maximum(numpy.maximum(boxes[:, 1] - middle, middle - boxes[:, 3]), 0)
            along = numpy.maximum(numpy.maximum(boxes[None, :, 0] - centres[:, None],
                                                centres[:, None] - boxes[None, :, 2]), 0)
            distance = (along + across[None, :]).min(axis=1)
            total += count
            far += int(numpy.count_nonzero(distance > reach * design.units))
            index = int(numpy.argmax(distance))
            if distance[index] > worst[0]:
                worst = (float(distance[index]), (centres[index], middle))
        where = f"({design.um(worst[1][0]):.2f}, {design.um(worst[1][1]):.2f})"
        detail = (f"{total:,} sites in {len(design.rows)} rows, {len(groups)} groups, farthest site centre "
                  f"{design.um(worst[0]):.1f} um from a group's bounding box at {where} um, against {reach}{source}")
        if used is not None:
            spares = {name: group for group, names in groups.items() for name in names}
            in_use = [name for name in used if name in spares]
            detail += f", {len(in_use)} of {len(spares)} spare cells listed as used" + \
                (f" (groups {', '.join(sorted({spares[name] for name in in_use}))})" if in_use else "")
        if far:
            detail += f"; sites beyond the limit: {far:,}"
        return not far, detail

    def composition():
        listed, source = limit(settings, "spare_group")
        listed = tcl_list(listed)
        if len(listed) % 2:
            raise CheckError("spare_group is not a list of master and count pairs")
        wanted = Counter({master: int(count) for master, count in zip(listed[0::2], listed[1::2])})
        groups, misnamed = spare_groups(design)
        if not groups:
            return False, "no spare groups (components named spare_<group>_*)"
        by_pin = design.pin_nets()
        values = {net: drivers[0][1] for net, drivers in tie_nets(design)[0].items()}
        faults = [f"{name} is not named spare_<group>_*" for name in misnamed]

        # Spare flops are clocked from the level's clock port through the free-running
        # tree's buffers and inverters, without inversion and without a clock gate
        clock_net = by_pin.get(("PIN", "clk"))
        if clock_net is None:
            raise CheckError("port clk is on no net")
        clock_pins = [(instance, inverted) for instance, pin, inverted in fan_out(design, pins, clock_net)
                      if pin == "CLK"]
        clocked = {instance for instance, inverted in clock_pins if not inverted}
        inverted_clock = {instance for instance, inverted in clock_pins if inverted}
        spare_flops = 0
        listed = used or {}

        def net_of(name, pin):
            net = by_pin.get((name, pin))
            return net, net is not None and len(design.nets[net]) > 1

        # Listed cells must be spares of the listed master
        for name, master in sorted(listed.items()):
            item = design.components.get(name)
            if item is None:
                faults.append(f"listed {name} is not in the layout")
            elif not SPARE_NAME.match(name):
                faults.append(f"listed {name} is not a spare cell")
            elif item["master"] != master:
                faults.append(f"listed {name} is {item['master']}, not {master}")

        for group, names in sorted(groups.items()):
            found = Counter(design.components[name]["master"] for name in names)
            if found != wanted:
                faults.append(f"group {group} holds " + ", ".join(
                    f"{found[master]} {master}" for master in sorted(set(found) | set(wanted))
                    if found[master] != wanted[master]))
            for name in sorted(names):
                item = design.components[name]
                if item["status"] != "FIXED":
                    faults.append(f"{name} is {item['status'] or 'unplaced'}, not FIXED")
                lef = pins.get(item["master"])
                if lef is None:
                    faults.append(f"{name}: {item['master']} is in no LEF")
                    continue

                # Ties and open outputs mark an unused cell, and the flop's clock and scan pins hold for every cell
                unused_faults = []
                open_inputs = []
                if "CLK" in lef:
                    rules = {"D": "low", "RESET_B": "high", "CLK": "connected", "SCE": "connected",
                             "SCD": "connected", "Q": "connected"}
                    for pin, rule in rules.items():
                        net, connected = net_of(name, pin)
                        if pin not in lef:
                            faults.append(f"{name}: {item['master']} has no pin {pin}")
                        elif rule in ("low", "high") and values.get(net) != rule:
                            unused_faults.append(f"{name}/{pin} is not on a tie-{rule} net")
                        elif rule == "connected" and (not connected or net in values):
                            faults.append(f"{name}/{pin} is {'tied' if net in values else 'not connected'}")
                    spare_flops += 1
                    if name in inverted_clock:
                        faults.append(f"{name}/CLK is reached from port clk inverted")
                    elif name not in clocked:
                        faults.append(f"{name}/CLK is not reached from port clk through buffers and inverters")
                else:
                    for pin, shape in lef.items():
                        net, connected = net_of(name, pin)
                        if shape["direction"] == "INPUT" and values.get(net) != "low":
                            unused_faults.append(f"{name}/{pin} is not on a tie-low net")
                            if not connected:
                                open_inputs.append(f"{name}/{pin} is open")
                        elif shape["direction"] == "OUTPUT" and connected:
                            unused_faults.append(f"{name}/{pin} drives net {net}")
                if name not in listed:
                    faults += [fault + (", and the cell is not listed as used" if used is not None else "")
                               for fault in unused_faults]
                elif not unused_faults:
                    faults.append(f"listed {name} is not used: its inputs are tied and its output open")
                else:
                    faults += open_inputs
        detail = (f"{len(groups)} groups against spare_group{source}, {sum(wanted.values())} cells each, FIXED, gate "
                  f"inputs on tie-low nets, gate outputs open, flop D tied low, RESET_B tied high, CLK, SCE, SCD and Q connected, "
                  f"{sum(1 for name in clocked if SPARE_NAME.match(name))} of {spare_flops} spare flops clocked from port clk "
                  f"through buffers")
        if used is not None:
            detail += f", and {len(listed)} cells listed as used"
            if listed:
                detail += (", which are held instead to their listed master, an input off its tie or a loaded output, "
                           "and no open gate input")
        if faults:
            detail += f"; faults: {len(faults)}, {'; '.join(faults[:8])}"
        return not faults, detail

    report.check(f"{level} tie nets", ties)
    report.check(f"{level} spare coverage", coverage)
    report.check(f"{level} spare groups", composition)


# Checks

class Report:
    def __init__(self):
        self.failed = 0
        self.count = 0

    def check(self, name, function):
        self.count += 1
        try:
            ok, detail = function()
        except (CheckError, KeyError, ValueError, IndexError, TypeError) as error:
            ok, detail = False, str(error)
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def check_partition(report, design, netlist, settings, sizes, sites, pins, used=None):
    sram_master = setting(settings, "sram_master")
    srams = sorted(name for name, item in design.components.items() if item["master"] == sram_master)
    core = core_box(design, sites)

    def utilization():
        target = float(setting(settings, "target_utilization"))
        tolerance = float(setting(settings, "utilization_tolerance"))
        netlist_core = core_box(netlist, sites)
        cells = 0.0
        keepouts = 0.0
        for name, item in netlist.components.items():
            width, height, block = sizes[item["master"]]
            if item["master"] == sram_master:
                box = component_box(netlist, name, sizes)
                halo = absolute_halo(item["halo"] or (0, 0, 0, 0), item["orient"])
                grown = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
                keepouts += area(clip(grown, netlist_core)) / netlist.units ** 2
            elif not block:
                cells += width * height
        free = area(netlist_core) / netlist.units ** 2 - keepouts
        value = cells / free
        ok = abs(value - target) <= tolerance
        return ok, f"{value:.4f} = {cells:.0f} / {free:.0f} um2 (core less SRAMs and halos) " \
            f"in {os.path.basename(netlist.path)}, target {target} +- {tolerance}"

    def corners():
        if len(srams) != 4:
            return False, f"{len(srams)} instances of {sram_master}"
        wanted = {("W", "N"): "N", ("E", "N"): "FN", ("W", "S"): "FS", ("E", "S"): "S"}
        found = {}
        faults = []
        for name in srams:
            item = design.components[name]
            box = component_box(design, name, sizes)
            side_x = "W" if box[0] == core[0] else "E" if box[2] == core[2] else None
            side_y = "S" if box[1] == core[1] else "N" if box[3] == core[3] else None
            if side_x is None or side_y is None:
                faults.append(f"{name} not flush with a core corner")
                continue
            if item["status"] != "FIXED":
                faults.append(f"{name} not fixed")
            if item["orient"] != wanted[(side_x, side_y)]:
                faults.append(f"{name} at {side_y}{side_x} in {item['orient']}, wanted {wanted[(side_x, side_y)]}")
            found[(side_x, side_y)] = name
        if len(found) != 4:
            faults.append("a corner is empty")
        return not faults, "; ".join(faults) or "R0 at NW, MY at NE, MX at SW, R180 at SE, flush with the core"

    def halos():
        pin_halo = float(setting(settings, "sram_halo_pin"))
        side_halo = float(setting(settings, "sram_halo_side"))
        faults = []
        for name in srams:
            item = design.components[name]
            if item["halo"] is None:
                faults.append(f"{name} has no halo")
                continue
            left, bottom, right, top = (design.um(value) for value in item["halo"])
            if bottom < pin_halo or right < side_halo:
                faults.append(f"{name} halo {bottom} on the pin edge, {right} on the arm edge")
            box = component_box(design, name, sizes)
            halo = absolute_halo(item["halo"], item["orient"])
            grown = clip((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]), core)
            if not any(contains(blockage, grown) for blockage in design.blockages):
                faults.append(f"{name} halo not covered by a placement blockage")
        return not faults, "; ".join(faults) or f"pin edge {pin_halo} um, arm edge {side_halo} um, each under a placement blockage"

    def slots():
        least = float(setting(settings, "min_row_width"))
        short = [row for row in design.rows if design.um(row[3] - row[1]) < least]
        return not short, f"{len(short)} row pieces under {least} um"

    def mouth():
        boxes = [component_box(design, name, sizes) for name in srams]
        pin_halo = round(float(setting(settings, "sram_halo_pin")) * design.units)
        south = max(box[3] for box in boxes if box[1] == core[1]) + pin_halo
        north = min(box[1] for box in boxes if box[3] == core[3]) - pin_halo
        west = max(box[2] for box in boxes if box[0] == core[0])
        east = min(box[0] for box in boxes if box[2] == core[2])
        return south, north, west, east

    def spine_pins():
        south, north, _, _ = mouth()
        names = [name for name in design.pins if re.match(r"(sp_in_|sp_out_|scan_|rst_n$|clk$)", name)]
        faults = []
        for name in names:
            box = design.pin_box(name)
            if box is None or box[0] != design.die[0] or not (south <= box[1] and box[3] <= north):
                faults.append(name)
        return not faults and names, f"{len(names)} pins on the west edge within the channel mouth " \
            f"({design.um(south):.2f} to {design.um(north):.2f} um)" + (f", misplaced: {faults[:5]}" if faults else "")

    def chain_pins():
        _, _, west, east = mouth()
        pitch = round(float(setting(settings, "chain_pin_pitch")) * design.units)
        names = [name for name in design.pins if name.startswith(("ch_in_", "ch_out_"))]
        faults = []
        placed = []
        for name in names:
            box = design.pin_box(name)
            if box is None or box[3] != design.die[3] or not (west <= box[0] and box[2] <= east):
                faults.append(name)
            else:
                placed.append(((box[0] + box[2]) // 2, name))
        placed.sort()
        order = [name for _, name in placed]
        for index, (x, name) in enumerate(placed):
            if name.startswith("ch_in_"):
                partner = "ch_out_" + name[len("ch_in_"):]
                neighbours = [placed[k] for k in (index - 1, index + 1) if 0 <= k < len(placed)]
                if not any(other == partner and abs(other_x - x) <= pitch for other_x, other in neighbours):
                    faults.append(f"{name} not beside {partner}")
        inputs = sum(1 for name in order if name.startswith("ch_in_"))
        ok = not faults and names and inputs * 2 == len(names)
        return ok, f"{len(names)} pins on the north edge within the arm, each ch_in bit beside its ch_out bit" + \
            (f", faults: {faults[:5]}" if faults else "")

    def layers():
        low, high = setting(settings, "signal_layers").split("-")
        top = layer_index(high)
        pins_above = [name for name, item in design.pins.items() if not item["special"]
                      and any(layer_index(layer) > layer_index("Metal5") for layer in design.pin_layers(name))]
        wires_above = [layer for layer in design.routed_layers if layer in LAYERS and layer_index(layer) > layer_index("Metal5")]
        ok = top <= layer_index("Metal5") and not pins_above and not wires_above
        return ok, f"signals on {low} to {high}, {len(pins_above)} signal pins and {len(wires_above)} wire layers above Metal5"

    flop_map = tcl_list(setting(settings, "scan_flop_map"))
    plain = set(flop_map[0::2])
    scan = set(flop_map[1::2])

    def scan_flops():
        plain_count = sum(1 for item in design.components.values() if item["master"] in plain)
        scan_count = sum(1 for item in design.components.values() if item["master"] in scan)
        return plain_count == 0 and scan_count > 0, f"{scan_count} scan flops, {plain_count} plain flops"

    def chains():
        count = int(setting(settings, "scan_chains"))
        in_ports = [f"scan_in[{k}]" for k in range(count)]
        out_ports = [f"scan_out[{k}]" for k in range(count)]
        lengths = trace_chains(design, in_ports, out_ports, scan)
        ok = max(lengths) - min(lengths) <= 2
        return ok, f"{count} chains from scan_in to scan_out, lengths {lengths}"

    report.check("part utilization", utilization)
    report.check("part sram corners", corners)
    report.check("part halos and keep-outs", halos)
    report.check("part narrow slots", slots)
    report.check("part spine pins", spine_pins)
    report.check("part chain pins", chain_pins)
    report.check("part routing layers", layers)
    report.check("part scan flops", scan_flops)
    report.check("part scan chains", chains)
    check_ties_and_spares(report, "part", design, settings, sizes, sites, pins, used)


def check_top(report, design, settings, sizes, sites, pins, used=None):
    part_master = setting(settings, "part_master")
    placements = tcl_list(setting(settings, "partitions"))
    partitions = dict(zip(placements[0::2], (tcl_list(value) for value in placements[1::2])))

    def extent():
        """The top's rows lie in the spine alone, so the partitions' own extent stands for the core."""
        boxes = [component_box(design, name, sizes) for name in partitions if name in design.components]
        if len(boxes) != len(partitions):
            raise CheckError("a partition is missing")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def orientations():
        core = extent()
        faults = []
        for name, (column, row, orient) in partitions.items():
            item = design.components.get(name)
            if item is None or item["master"] != part_master:
                faults.append(f"{name} missing")
                continue
            box = component_box(design, name, sizes)
            if item["orient"] != ORIENT[orient]:
                faults.append(f"{name} in {item['orient']}, wanted {ORIENT[orient]}")
            if (column == "west") != (box[0] == core[0]) or (column == "east") != (box[2] == core[2]):
                faults.append(f"{name} not in the {column} column")
            if (row == "south") != (box[1] == core[1]) or (row == "north") != (box[3] == core[3]):
                faults.append(f"{name} not in the {row} row")
        return not faults, "; ".join(faults) or \
            ", ".join(f"{name} {column} {row} {orient}" for name, (column, row, orient) in partitions.items())

    def channels():
        limit = float(setting(settings, "column_channel_max"))
        faults = []
        gaps = []
        for column in ("west", "east"):
            boxes = {row: component_box(design, name, sizes)
                     for name, (col, row, _) in partitions.items() if col == column}
            gap = boxes["north"][1] - boxes["south"][3]
            gaps.append(design.um(gap))
            if not 0 <= design.um(gap) <= limit:
                faults.append(f"{column} channel {design.um(gap):.2f} um")
            channel = (boxes["south"][0], boxes["south"][3], boxes["south"][2], boxes["north"][1])
            if not any(contains(blockage, channel) for blockage in design.blockages):
                faults.append(f"{column} channel not under a placement blockage")
        return not faults, "; ".join(faults) or f"channels {gaps} um, at most {limit}, wires only"

    def ports():
        core = extent()
        boxes = [component_box(design, name, sizes) for name in partitions]
        west = max(box[2] for box in boxes if box[0] == core[0])
        east = min(box[0] for box in boxes if box[2] == core[2])
        faults = []
        names = [name for name, item in design.pins.items() if not item["special"]]
        for name in names:
            box = design.pin_box(name)
            if box is None or box[1] != design.die[1] or not (west <= box[0] and box[2] <= east):
                faults.append(name)
        return not faults and names, f"{len(names)} ports on the south edge between {design.um(west):.2f} " \
            f"and {design.um(east):.2f} um" + (f", misplaced: {faults[:5]}" if faults else "")

    def layers():
        low, high = setting(settings, "signal_layers").split("-")
        ok = layer_index(high) <= layer_index("TopMetal1")
        return ok, f"signals on {low} to {high}"

    flop_map = tcl_list(setting(settings, "scan_flop_map"))
    plain = set(flop_map[0::2])
    scan = set(flop_map[1::2])

    def chains():
        count = int(setting(settings, "scan_chains"))
        plain_count = sum(1 for item in design.components.values() if item["master"] in plain)
        by_pin = {member: net for net, members in design.nets.items() for member in members}
        own = []
        for name in sorted(design.pins):
            match = re.fullmatch(r"scan_in\[(\d+)\]", name)
            if match and not feeds_block(design, by_pin, by_pin.get(("PIN", name)), set(partitions)):
                own.append(int(match.group(1)))
        if len(own) != count:
            return False, f"{len(own)} scan inputs for the top's own chains, wanted {count}"
        lengths = trace_chains(design, [f"scan_in[{k}]" for k in own], [f"scan_out[{k}]" for k in own], scan)
        ok = plain_count == 0 and max(lengths) - min(lengths) <= 2
        return ok, f"{plain_count} plain flops, {count} own chains, lengths {lengths}"

    report.check("top partitions", orientations)
    report.check("top column channels", channels)
    report.check("top ports", ports)
    report.check("top routing layers", layers)
    report.check("top scan chains", chains)
    check_ties_and_spares(report, "top", design, settings, sizes, sites, pins, used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's technology, cell and SRAM LEF")
    parser.add_argument("--part-def", required=True, help="placed or routed partition DEF")
    parser.add_argument("--part-netlist-def", help="partition DEF written right after the tie step, for the utilization")
    parser.add_argument("--part-settings", required=True)
    parser.add_argument("--top-def", help="placed or routed top DEF")
    parser.add_argument("--top-settings")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--used-spares", help="the top's spare cells that an ECO put to use, one instance and master a line")
    parser.add_argument("--part-used-spares", help="the same for the partition")
    arguments = parser.parse_args()

    report = Report()
    try:
        part_settings = read_settings(arguments.part_settings)
        lefs = [os.path.join(arguments.lef_dir, "sg13g2_stdcell.lef"),
                os.path.join(arguments.lef_dir, setting(part_settings, "sram_master") + ".lef")]
        sizes, sites, pins = read_lefs(lefs + arguments.block_lef)
        part = Def(arguments.part_def)
        netlist = Def(arguments.part_netlist_def) if arguments.part_netlist_def else part
        part_used = read_used_spares(arguments.part_used_spares) if arguments.part_used_spares else None
        if arguments.used_spares and not arguments.top_def:
            raise CheckError("a list of the top's used spares without a top DEF")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    check_partition(report, part, netlist, part_settings, sizes, sites, pins, part_used)

    if arguments.top_def:
        try:
            top = Def(arguments.top_def)
            top_settings = read_settings(arguments.top_settings)
            top_used = read_used_spares(arguments.used_spares) if arguments.used_spares else None
        except (CheckError, OSError, ValueError, IndexError, TypeError) as error:
            print(f"FAIL top inputs: {error}")
            return 1
        check_top(report, top, top_settings, sizes, sites, pins, top_used)
    else:
        print("note: no top DEF given, the top's floorplan is not checked")

    print(f"{report.count - report.failed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
