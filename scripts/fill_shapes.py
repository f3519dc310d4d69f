#!/usr/bin/env python3
"""Metal fill of a level's GDS as DEF rectangles, for the fill's parasitics."""

import argparse
import collections
import re
import sys

import klayout.db as db


class FillError(Exception):
    pass


def fill_layers(map_path, names):
    """GDS layer and datatype of each named layer's FILL purpose, from the platform's layer map."""
    found = {}
    with open(map_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise FillError(f"{map_path} line {number}: unparsed layer map line")
            if "FILL" in words[1].split(",") and words[0] in names:
                found[words[0]] = (int(words[2]), int(words[3]))
    missing = [name for name in names if name not in found]
    if missing:
        raise FillError(f"{map_path}: no FILL purpose for {', '.join(missing)}")
    return found


def def_outline(def_path):
    """Database units per micron and the die box of a DEF, from its header."""
    units = die = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = db.Box(*map(int, match.groups()))
            if re.match(r"\s*(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
                break
    if units is None or die is None:
        raise FillError(f"{def_path}: no UNITS or DIEAREA line before its first section")
    return units, die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="filled GDS of the level")
    parser.add_argument("--top", required=True, help="the level's top cell")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF, for units and outline")
    parser.add_argument("--map", required=True, help="the platform's LEF/DEF layer map")
    parser.add_argument("--layers", required=True, help="metal layers to take, with commas between them")
    parser.add_argument("--exclude-cell", action="append", default=[],
                        help="a cell whose fill is another level's (the partition's, in the top)")
    parser.add_argument("--out", required=True, help="rectangles as DEF FILLS statements")
    arguments = parser.parse_args()

    try:
        names = arguments.layers.split(",")
        layers = fill_layers(arguments.map, names)
        units, die = def_outline(arguments.def_path)

        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.cell(arguments.top)
        if top is None:
            raise FillError(f"{arguments.gds}: no cell {arguments.top}")
        scale = layout.dbu * units
        if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
            raise FillError(f"GDS unit {layout.dbu} um does not map onto {units} DEF units a micron")
        scale = round(scale)
        for name in arguments.exclude_cell:
            if layout.cell(name) is None:
                raise FillError(f"{arguments.gds}: no cell {name} to leave out")

        # Fill cells may hold the shapes, so the search goes down the hierarchy,
        # past every excluded cell
        counts = collections.Counter()
        areas = collections.Counter()
        outside = 0
        with open(arguments.out, "w") as out:
            lines = []
            for name in names:
                index = layout.find_layer(*layers[name])
                if index is None:
                    continue
                shapes = top.begin_shapes_rec(index)
                for excluded in arguments.exclude_cell:
                    shapes.unselect_cells(excluded)
                region = db.Region(shapes)
                region.merged_semantics = False
                for polygon in region.each():
                    # A fill shape that is not a rectangle is cut into rectangles
                    parts = [polygon.bbox()] if polygon.is_box() else [part.bbox() for part in polygon.decompose_trapezoids()]
                    for box in parts:
                        box = db.Box(box.left * scale, box.bottom * scale, box.right * scale, box.top * scale)
                        if box.empty() or box.width() == 0 or box.height() == 0:
                            continue
                        if not die.contains(box.p1) or not die.contains(box.p2):
                            outside += 1
                            continue
                        lines.append(f"    - LAYER {name} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;\n")
                        counts[name] += 1
                        areas[name] += box.area() / units ** 2
            out.write(f"FILLS {len(lines)} ;\n")
            out.writelines(lines)
            out.write("END FILLS\n")
    except (FillError, OSError, RuntimeError) as error:
        print(f"FAIL fill shapes: {error}")
        print("0 passed, 1 failed")
        return 1

    die_area = die.area() / units ** 2
    for name in names:
        print(f"note: {name} {counts[name]} fill rectangles, {100 * areas[name] / die_area:.2f}% of the outline")
    total = sum(counts.values())
    checks = [
        (not outside, "fill outline", f"{outside} fill rectangles of {arguments.gds} lie outside the DEF's die {die}"
         if outside else "every rectangle lies within the DEF's die"),
        (total > 0, "fill shapes", f"{total} rectangles from {arguments.gds}"
         if total else f"no fill on {', '.join(names)} in {arguments.top} of {arguments.gds}"),
    ]
    for ok, name, detail in checks:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    failed = sum(not ok for ok, _, _ in checks)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
