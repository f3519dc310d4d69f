#!/usr/bin/env python3
"""Global-route overflow and vertical track demand of the top's spine, band by band, with the
nets on each band's overflowing edges.

Reads the router's congestion report (the DRC-viewer format that global_route
-congestion_report_file writes), its guides (-guide_file) and the routed DEF with the cell and
partition LEFs. The spine is the gap between the west and east partitions. Overflow counts the
report's entries whose box centre lies in a band and in the spine; demand counts every crossing
of a horizontal gcell edge by a guide on a vertical layer inside the band and the spine, one
track a net. A net on an overflowing edge either has a pin in the band (a partition pin or a
cell pin within it) or passes it. Every report entry and guide line must parse, or the run
fails."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, Def, read_lefs  # noqa: E402

ENTRY = re.compile(r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S*)\n")
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}


def read_report(path):
    text = open(path).read()
    entries = []
    position = 0
    for match in ENTRY.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
        position = match.end()
        kind, sources, capacity, usage, congestion, x0, y0, x1, y1, _ = match.groups()
        nets = [item[4:].replace("\\", "") for item in sources.split() if item.startswith("net:")]
        entries.append({"kind": kind, "nets": nets, "capacity": int(capacity), "usage": int(usage),
                        "overflow": int(congestion), "box": tuple(float(v) for v in (x0, y0, x1, y1))})
    if text[position:].strip():
        raise CheckError(f"{path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
    return entries


def read_guides(path, units):
    """Guide boxes by net, in um, with their layer."""
    guides = collections.defaultdict(list)
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    index = 0
    while index < len(lines):
        if not lines[index]:
            index += 1
            continue
        name = lines[index].replace("\\", "")
        if lines[index + 1] != "(":
            raise CheckError(f"{path}: line {index + 2}: expected '(' after net {name}")
        index += 2
        while lines[index] != ")":
            words = lines[index].split()
            if len(words) != 5:
                raise CheckError(f"{path}: line {index + 1}: unparsed guide {lines[index]!r}")
            guides[name].append((words[4], *(int(value) / units for value in words[:4])))
            index += 1
        index += 1
    return guides


def bus(name):
    """A net's bus or family: indices and trailing numbers dropped."""
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"(clknet_\w*?)\d+(_|$)", r"\1N\2", name)
    return re.sub(r"^(net|_)\d+_?$", r"\1N (synthesis or repair net)", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--guides", required=True, help="the router's guide file")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF of that route")
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEF")
    parser.add_argument("--band", action="append", required=True, help="NAME:Y0:Y1 in um")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--nets", type=int, default=8, help="net families listed a band")
    parser.add_argument("--reach", type=float, default=36.0, help="um from a gcell within which a pin makes a net local")
    parser.add_argument("--tsv", help="one line a band")
    arguments = parser.parse_args()

    try:
        design = Def(arguments.def_path)
        sizes, _, pins = read_lefs(arguments.lef)
        entries = read_report(arguments.report)
        guides = read_guides(arguments.guides, design.units)
        bands = []
        for text in arguments.band:
            name, low, high = text.split(":")
            bands.append((name, float(low), float(high)))

        # Spine: between the partitions west and east of the die's middle
        blocks = [(name, item) for name, item in design.components.items()
                  if item["master"] in sizes and sizes[item["master"]][2]]
        if not blocks:
            raise CheckError("no partitions in the DEF")
        middle = design.um((design.die[0] + design.die[2]) / 2)
        west = east = None
        for name, item in blocks:
            width, height, _ = sizes[item["master"]]
            x = design.um(item["location"][0])
            if x + width <= middle:
                west = max(west or 0.0, x + width)
            else:
                east = min(east or 1e12, x)
        if west is None or east is None:
            raise CheckError("the partitions don't stand on both sides of the spine")

        # Pin points of every net, in um
        points = collections.defaultdict(list)
        for net, members in design.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    box = design.pin_box(pin)
                    if box is not None:
                        points[net.replace("\\", "")].append((design.um((box[0] + box[2]) / 2),
                                                              design.um((box[1] + box[3]) / 2)))
                    continue
                item = design.components.get(instance)
                if item is None or item["location"] is None:
                    continue
                master = item["master"]
                shape = pins.get(master, {}).get(pin.replace("\\", ""))
                if shape is None or shape["centre"] is None:
                    x, y = (design.um(value) for value in item["location"])
                else:
                    width, height, _ = sizes[master]
                    x, y = shape["centre"]
                    x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y),
                            "FS": (x, height - y)}[item["orient"]]
                    x += design.um(item["location"][0])
                    y += design.um(item["location"][1])
                points[net.replace("\\", "")].append((x, y))
    except (OSError, CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL congestion bands: {error}")
        return 1

    gcell = arguments.gcell
    print(f"spine x = {west:.2f} to {east:.2f} um; report {arguments.report}: {len(entries)} overflowing gcells, "
          f"{sum(entry['overflow'] for entry in entries)} tracks")
    rows = []
    total_overflow = sum(entry["overflow"] for entry in entries)
    for name, low, high in bands + [("rest", None, None)]:
        def in_band(y):
            if low is None:
                return not any(b_low <= y < b_high for _, b_low, b_high in bands)
            return low <= y < high

        chosen = [entry for entry in entries
                  if in_band((entry["box"][1] + entry["box"][3]) / 2)]
        in_spine = [entry for entry in chosen if west <= (entry["box"][0] + entry["box"][2]) / 2 <= east]
        overflow = sum(entry["overflow"] for entry in chosen)
        vertical = sum(entry["overflow"] for entry in chosen if entry["kind"] == "Vertical")

        # Demand: vertical guide crossings of horizontal gcell edges in the band and the spine
        demand = 0
        if low is not None:
            for net, boxes in guides.items():
                for layer, x0, y0, x1, y1 in boxes:
                    if layer not in VERTICAL or x1 <= west or x0 >= east:
                        continue
                    first = max(y0, low)
                    last = min(y1, high)
                    if last <= first:
                        continue
                    edges = int((last - 1e-6) // gcell) - int((first + 1e-6) // gcell)
                    demand += max(0, edges)

        # Nets on the overflowing edges, each gcell apart: a net with a pin within the reach of
        # the gcell's centre (in y, and in x within the spine) is local there, any other passes
        nets = set()
        families = collections.defaultdict(lambda: [0, 0])
        for entry in chosen:
            centre = (entry["box"][1] + entry["box"][3]) / 2
            for net in entry["nets"]:
                nets.add(net)
                local = any(abs(y - centre) <= arguments.reach and west - arguments.reach <= x <= east + arguments.reach
                            for x, y in points.get(net, ()))
                families[bus(net)][0 if local else 1] += 1
        local_total = sum(value[0] for value in families.values())
        passing_total = sum(value[1] for value in families.values())
        rows.append((name, low, high, len(chosen), overflow, vertical, len(in_spine), demand, len(nets),
                     local_total, passing_total, families))
        where = "outside the bands" if low is None else f"y = {low:.0f} to {high:.0f} um"
        print(f"band {name} ({where}): {len(chosen)} overflowing gcells ({len(in_spine)} in the spine), "
              f"{overflow} tracks over ({vertical} vertical)"
              + (f", vertical demand {demand} tracks in the spine" if low is not None else "")
              + f", {len(nets)} nets on them; net and gcell pairs: {local_total} local, {passing_total} passing")
        ranked = sorted(families.items(), key=lambda item: -(item[1][0] + item[1][1]))
        for family, (with_pin, passing) in ranked[:arguments.nets]:
            print(f"    {family:48s} {with_pin:5d} local {passing:5d} passing")
    print(f"total: {total_overflow} tracks over on {len(entries)} gcells")
    if arguments.tsv:
        with open(arguments.tsv, "w") as stream:
            stream.write("band\ty0_um\ty1_um\tgcells\toverflow\tvertical_overflow\tspine_gcells\tdemand\tnets"
                         "\tlocal_pairs\tpassing_pairs\n")
            for name, low, high, count, overflow, vertical, spine, demand, nets, local, passing, _ in rows:
                stream.write(f"{name}\t{'' if low is None else low}\t{'' if high is None else high}\t{count}\t"
                             f"{overflow}\t{vertical}\t{spine}\t{demand}\t{nets}\t{local}\t{passing}\n")
            stream.write(f"total\t\t\t{len(entries)}\t{total_overflow}\t\t\t\t\t\t\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
