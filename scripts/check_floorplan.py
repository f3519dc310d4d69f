#!/usr/bin/env python3
"""Hold the placed partition, the top and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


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


# LEF sizes

def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), block)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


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
            self.rows.append((statement[2], x, y, x + count * step))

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
    buffers and inverters, to its scan_out port. Returns the lengths."""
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
        elif pin == "A" and depth and re.match(r"sg13g2_(buf|inv)_", design.components[instance]["master"]):
            output = by_pin.get((instance, "X")) or by_pin.get((instance, "Y"))
            if output:
                more, found = follow(design, by_pin, output, flops, out_port, depth - 1)
                targets += more
                reached = reached or found
    return targets, reached


def feeds_block(design, by_pin, net, blocks, depth=12):
    """Whether a net reaches a pin of one of the blocks, through buffers and inverters."""
    for instance, pin in design.nets.get(net, []):
        if instance in blocks:
            return True
        if instance != "PIN" and pin == "A" and depth and re.match(r"sg13g2_(buf|inv)_", design.components[instance]["master"]):
            output = by_pin.get((instance, "X")) or by_pin.get((instance, "Y"))
            if output and feeds_block(design, by_pin, output, blocks, depth - 1):
                return True
    return False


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


def check_partition(report, design, floorplan, settings, sizes, sites):
    sram_master = setting(settings, "sram_master")
    srams = sorted(name for name, item in design.components.items() if item["master"] == sram_master)
    core = core_box(design, sites)

    def utilization():
        target = float(setting(settings, "target_utilization"))
        tolerance = float(setting(settings, "utilization_tolerance"))
        fp_core = core_box(floorplan, sites)
        cells = 0.0
        keepouts = 0.0
        for name, item in floorplan.components.items():
            width, height, block = sizes[item["master"]]
            if item["master"] == sram_master:
                box = component_box(floorplan, name, sizes)
                halo = absolute_halo(item["halo"] or (0, 0, 0, 0), item["orient"])
                grown = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
                keepouts += area(clip(grown, fp_core)) / floorplan.units ** 2
            elif not block:
                cells += width * height
        free = area(fp_core) / floorplan.units ** 2 - keepouts
        value = cells / free
        ok = abs(value - target) <= tolerance
        return ok, f"{value:.4f} = {cells:.0f} / {free:.0f} um2 (core less SRAMs and halos), target {target} +- {tolerance}"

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


def check_top(report, design, settings, sizes, sites):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's technology, cell and SRAM LEF")
    parser.add_argument("--part-def", required=True, help="placed partition DEF")
    parser.add_argument("--part-floorplan-def", help="partition DEF with the scan netlist, for the utilization")
    parser.add_argument("--part-settings", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hardened block")
    arguments = parser.parse_args()

    report = Report()
    try:
        part_settings = read_settings(arguments.part_settings)
        lefs = [os.path.join(arguments.lef_dir, "sg13g2_stdcell.lef"),
                os.path.join(arguments.lef_dir, setting(part_settings, "sram_master") + ".lef")]
        sizes, sites = read_lef_sizes(lefs + arguments.block_lef)
        part = Def(arguments.part_def)
        floorplan = Def(arguments.part_floorplan_def) if arguments.part_floorplan_def else part
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    check_partition(report, part, floorplan, part_settings, sizes, sites)

    if arguments.top_def:
        try:
            top = Def(arguments.top_def)
            top_settings = read_settings(arguments.top_settings)
        except (CheckError, OSError, ValueError, IndexError, TypeError) as error:
            print(f"FAIL top inputs: {error}")
            return 1
        check_top(report, top, top_settings, sizes, sites)
    else:
        print("note: no top DEF given, the top's floorplan is not checked")

    print(f"{report.count - report.failed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
