#!/usr/bin/env python3
"""Targets of the block that the sign-off does not measure: clock tree, hold buffers, utilization and the column channel."""

import argparse
import re
import sys

from layout_files import Def, Lef, LayoutError, area, clip, overlaps, place_box, place_halo

# Targets of the specification
INSERTION_NS = 5.1
TAP_SPREAD_NS = 0.060
SKEW_NS = 0.7
HOLD_SHARE = 0.10
# The outline is derived at 56% and then kept while later netlists fill it
# at 55 to 57% (flow/part/settings.tcl)
UTILIZATION = 0.56
KEPT_LOW = 0.55
KEPT_HIGH = 0.57
CHANNEL_UM = 30.0

NOT_LOGIC = re.compile(r"fill|decap|tap", re.I)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def component_box(design, lef, name):
    item = design.components[name]
    macro = lef.macros.get(item["master"])
    if macro is None or macro["size"] is None:
        raise LayoutError(f"no LEF size for {item['master']}")
    if item["location"] is None:
        raise LayoutError(f"{name} is not placed")
    size = tuple(round(value * design.units) for value in macro["size"])
    return place_box((0, 0) + size, size, item["location"], item["orient"])


def cell_area(design, lef, names):
    total = 0.0
    for name in names:
        width, height = lef.macros[design.components[name]["master"]]["size"]
        total += width * height
    return total


def logic_cells(design, lef):
    """Standard cells that count towards cell area: no blocks, fill, decap or taps."""
    names = []
    for name, item in design.components.items():
        macro = lef.macros.get(item["master"])
        if macro is None:
            raise LayoutError(f"{design.path}: no LEF for {item['master']}")
        if macro["class"] != "BLOCK" and not NOT_LOGIC.search(item["master"]):
            names.append(name)
    return names


def stage(design):
    return "routed" if design.routed_nets else "placed"


# Starting utilization

def utilization(report, lef, floorplan, log_path):
    site = lef.sites.get("CoreSite")
    if site is None:
        raise LayoutError("no CoreSite in the LEF")
    core = floorplan.core(site[1])
    cells = logic_cells(floorplan, lef)
    cell_um2 = cell_area(floorplan, lef, cells)
    keepout = 0
    for name, item in floorplan.components.items():
        if lef.macros[item["master"]]["class"] != "BLOCK":
            continue
        box = component_box(floorplan, lef, name)
        left, bottom, right, top = place_halo(item["halo"], item["orient"])
        keepout += area(clip((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), core))
    free_um2 = (area(core) - keepout) / floorplan.units ** 2
    value = cell_um2 / free_um2

    logged = None
    with open(log_path) as stream:
        for line in stream:
            match = re.search(r"placed netlist after the tie step: \d+ cells, ([\d.]+) um2, utilization ([\d.]+) %", line)
            if match:
                logged = float(match.group(2)) / 100
    if logged is None:
        report.item(False, "part starting utilization", f"no utilization line in {log_path}")
        return
    ok = KEPT_LOW <= value <= KEPT_HIGH and abs(value - logged) < 0.001
    report.item(ok, "part starting utilization",
                f"{100 * value:.2f} % = {cell_um2:.0f} um2 of cells / {free_um2:.0f} um2 (core less SRAMs and halos), "
                f"placement log {100 * logged:.2f} %, target {100 * UTILIZATION:.0f} % on the outline it was derived for, "
                f"{100 * KEPT_LOW:.0f} to {100 * KEPT_HIGH:.0f} % on that outline kept")


# Column channel

def channels(report, lef, top, master):
    partitions = {name: component_box(top, lef, name) for name, item in top.components.items()
                  if item["master"] == master}
    pairs = []
    for south_name, south in partitions.items():
        for north_name, north in partitions.items():
            if north[1] >= south[3] and min(south[2], north[2]) > max(south[0], north[0]):
                between = [box for name, box in partitions.items() if name not in (south_name, north_name)
                           and box[1] >= south[3] and box[3] <= north[1]]
                if not between:
                    pairs.append((south_name, north_name))
    if len(pairs) != 2:
        report.item(False, "column channels", f"{len(pairs)} stacked pairs of partitions found among {sorted(partitions)}")
        return
    others = [(name, component_box(top, lef, name)) for name, item in top.components.items() if name not in partitions]
    for south_name, north_name in sorted(pairs):
        south, north = partitions[south_name], partitions[north_name]
        channel = (max(south[0], north[0]), south[3], min(south[2], north[2]), north[1])
        gap = top.um(channel[3] - channel[1])
        inside = [name for name, box in others if overlaps(box, channel)]
        ok = gap <= CHANNEL_UM and not inside
        report.item(ok, f"column channel {south_name} to {north_name}",
                    f"{gap:.2f} um (at most {CHANNEL_UM:.0f}), {len(inside)} cells in it"
                    + (f": {', '.join(inside[:4])}" if inside else ""))


# Hold buffers

def hold_buffers(report, lef, part, top, prefix, master):
    shares = {}
    for label, design in (("part", part), ("top", top)):
        if design is None:
            continue
        cells = logic_cells(design, lef)
        # Repair cells are the prefix and a number, and the routed top's delay cells the prefix, _pad_
        # and a number; RTL registers such as hold1_q share the prefix
        hold = [name for name in cells if re.fullmatch(re.escape(prefix) + r"(_pad_)?[0-9]+", name.split("/")[-1])]
        total = cell_area(design, lef, cells)
        hold_um2 = cell_area(design, lef, hold)
        shares[label] = (hold_um2, total, len(hold))
        report.item(total > 0 and hold_um2 / total < HOLD_SHARE, f"{label} hold buffers",
                    f"{100 * hold_um2 / total:.2f} % of cell area ({len(hold)} cells '{prefix}N', {hold_um2:.0f} of "
                    f"{total:.0f} um2, {stage(design)}), below {100 * HOLD_SHARE:.0f} %")
    if "part" in shares and "top" in shares:
        partitions = sum(1 for item in top.components.values() if item["master"] == master)
        hold_um2 = shares["top"][0] + partitions * shares["part"][0]
        total = shares["top"][1] + partitions * shares["part"][1]
        report.item(hold_um2 / total < HOLD_SHARE, "block hold buffers",
                    f"{100 * hold_um2 / total:.2f} % of cell area, top and {partitions} partitions, "
                    f"below {100 * HOLD_SHARE:.0f} %")


# Clock tree, from the flat timing reports

def read_flat(path):
    values = {"taps": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "tap":
                values["taps"][words[1]] = None if words[2] == "none" else (float(words[2]), float(words[3]), int(words[4]))
            elif words[0] in ("late_max", "late_min", "mid_max", "mid_min"):
                values[words[0]] = (float(words[1]), words[2])
            elif words[0] == "done":
                values["done"] = True
            else:
                values[words[0]] = " ".join(words[1:])
    return values


def clock_tree(report, paths, routed):
    corners = {}
    for path in paths:
        values = read_flat(path)
        if not values.get("done") or values.get("mode") != "func":
            report.item(False, f"flat report {path}", "unfinished, or not of mode func")
            continue
        corners[values["corner"]] = values
    for corner in ("slow", "fast"):
        values = corners.get(corner)
        basis = ""
        if values is None:
            reason = "no flat timing report of this corner"
        elif values.get("arrivals") == "none":
            reason = "not measured, the clocks are ideal (placed netlists without a tree)"
        elif routed and values.get("parasitics") != "extracted":
            reason = "not measured with extracted parasitics"
        elif routed and values.get("unannotated", "").split() != ["0", "0"]:
            reason = f"drivers without parasitics (unannotated, partly: {values.get('unannotated')})"
        else:
            reason = None
            basis = f", {values['clocks']} clocks, parasitics {values['parasitics']}"
        if reason:
            for name in ("insertion", "tap arrivals", "skew"):
                report.item(False, f"{name} {corner}", reason)
            continue

        late, pin = values["late_max"]
        report.item(late <= INSERTION_NS, f"insertion {corner}",
                    f"{late:.3f} ns at {pin}, at most {INSERTION_NS} ns over {values['arrivals']} flop and SRAM clock pins{basis}")

        taps = values["taps"]
        if len(taps) != 4 or None in taps.values():
            report.item(False, f"tap arrivals {corner}", f"taps found: {taps}")
        else:
            arrivals = {name: tap[0] for name, tap in taps.items()}
            spread = max(arrivals.values()) - min(arrivals.values())
            listed = ", ".join(f"{name} {arrival:.3f}" for name, arrival in sorted(arrivals.items()))
            report.item(spread <= TAP_SPREAD_NS + 1e-9, f"tap arrivals {corner}",
                        f"spread {1000 * spread:.0f} ps ({listed} ns), at most {1000 * TAP_SPREAD_NS:.0f} ps{basis}")

        high, high_pin = values["mid_max"]
        low, low_pin = values["mid_min"]
        report.item(high - low <= SKEW_NS, f"skew {corner}",
                    f"{high - low:.3f} ns between {low_pin} ({low:.3f}) and {high_pin} ({high:.3f}), "
                    f"at most {SKEW_NS} ns{basis}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and partition LEF")
    parser.add_argument("--part-netlist-def", help="partition DEF right after the tie step, with the netlist as placed")
    parser.add_argument("--part-placement-log", help="the placement's log, with its utilization line")
    parser.add_argument("--part-def", help="partition DEF after hold repair")
    parser.add_argument("--top-def", help="top DEF after hold repair")
    parser.add_argument("--flat-report", action="append", default=[], help="flat timing report of mode func, a corner each")
    parser.add_argument("--partition", default="ric_part", help="master of the partitions in the top")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of the cells that hold repair adds")
    parser.add_argument("--routed", action="store_true", help="fail what rests on placed data or estimates")
    arguments = parser.parse_args()

    report = Report()
    try:
        lef = Lef(arguments.lef)
        floorplan = Def(arguments.part_netlist_def) if arguments.part_netlist_def else None
        part = Def(arguments.part_def) if arguments.part_def else None
        top = Def(arguments.top_def) if arguments.top_def else None
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    steps = [
        ("part starting utilization", floorplan and arguments.part_placement_log,
         lambda: utilization(report, lef, floorplan, arguments.part_placement_log)),
        ("column channels", top, lambda: channels(report, lef, top, arguments.partition)),
        ("hold buffers", part or top, lambda: hold_buffers(report, lef, part, top, arguments.hold_prefix, arguments.partition)),
        ("clock tree", True, lambda: clock_tree(report, arguments.flat_report, arguments.routed)),
    ]
    for name, available, step in steps:
        if not available:
            report.item(False, name, "no input given")
            continue
        try:
            step()
        except (LayoutError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            report.item(False, name, f"could not be measured: {error}")
    for label, design in (("part", part), ("top", top)):
        if arguments.routed and design is not None and stage(design) != "routed":
            report.item(False, f"{label} layout", f"{design.path} is not routed")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
