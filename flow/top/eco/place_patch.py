#!/usr/bin/env python3
"""Sites for a patch's new cells on the routed start, from its DEF.

A new cell goes on a run of abutting filler cells, as near as it can to its
target: the register pins that it takes over if it drives a moved pin, so that
the old driver keeps its wire, and else the drivers of its inputs. Cells are
placed in patch order, and one whose inputs come from earlier new cells is
placed next to them. A site is
taken only where no other net's wiring lies on Metal1 or a Via1 inside the
cell, or on Metal2 or a Via2 over its pins, so that the router can reach the
new pins without moving a neighbour's wire.
"""

import argparse
import re
import sys
from collections import defaultdict

CLEARANCE = 250  # nm beyond a wire, a via or a pin, about one spacing


class PlaceError(Exception):
    pass


def read_lef(paths):
    """Size and Metal1 pin boxes of every macro, in nm."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": defaultdict(list), "outputs": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                macros[name]["outputs"].add(pin)
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and layer == "Metal1" and words[0] in ("RECT", "POLYGON"):
                numbers = [round(float(word) * 1000) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                macros[name]["pins"][pin].append((min(xs), min(ys), max(xs), max(ys)))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    text = open(path).read()
    rows = {}
    for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows[int(y)] = (int(x), orient, int(step))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    nets = {}
    shapes = []
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        route_at = body.find("+ ROUTED")
        head = body if route_at < 0 else body[:route_at]
        nets[name] = [(comp.replace("\\", ""), pin) for comp, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if route_at < 0:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body[route_at:])[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            last = (0, 0)
            while index < len(tokens):
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    points.append(last)
                    index = tokens.index(")", index) + 1
                elif tokens[index] == "RECT":
                    dx1, dy1, dx2, dy2 = map(int, tokens[index + 2:index + 6])
                    x, y = points[-1]
                    shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2, name))
                    index += 7
                elif re.match(r"^Via\d", tokens[index]):
                    x, y = points[-1]
                    cut = int(tokens[index][3])
                    shapes.append((f"Via{cut}", x - 200, y - 200, x + 200, y + 200, name))
                    index += 1
                else:
                    index += 1
            half = 150
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, name))
    return rows, components, nets, shapes


def read_patch(path):
    cells = []
    moves = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "cell":
            connections = dict(word.split("=", 1) for word in words[3:])
            cells.append((words[1], words[2], connections))
        elif words[0] == "move":
            moves.append((words[1].replace("\\", ""), words[2], words[3]))
        else:
            raise PlaceError(f"can't read patch line: {line.strip()}")
    return cells, moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        rows, components, nets, shapes = read_def(args.def_path)
        cells, moves = read_patch(args.patch)
    except (PlaceError, OSError, ValueError, KeyError) as error:
        print(f"place_patch: {error}", file=sys.stderr)
        return 1

    # Wiring near each row, by layer
    height = macros["sg13g2_fill_1"]["size"][1]
    near = defaultdict(list)
    for layer, x1, y1, x2, y2, net in shapes:
        if layer not in ("Metal1", "Metal2", "Via1", "Via2"):
            continue
        for row_y in range((y1 - CLEARANCE) // height * height, y2 + CLEARANCE + 1, height):
            near[row_y].append((layer, x1 - CLEARANCE, y1 - CLEARANCE, x2 + CLEARANCE, y2 + CLEARANCE, net))

    # Runs of abutting fillers
    fillers = defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if master.startswith("sg13g2_fill_"):
            fillers[y].append((x, x + macros[master]["size"][0], name))
    runs = []
    for y, row_fillers in fillers.items():
        row_fillers.sort()
        run = None
        for x1, x2, name in row_fillers:
            if run and run[2] == x1:
                run[2] = x2
            else:
                if run:
                    runs.append(run)
                run = [y, x1, x2]
        if run:
            runs.append(run)

    # Drivers of the start's nets, and the registers whose pins move
    def centre(comp):
        master, x, y, _ = components[comp]
        width, cell_height = macros[master]["size"] if master in macros else (0, 0)
        return (x + width // 2, y + cell_height // 2)

    driver = {}
    for net, connections in nets.items():
        for comp, pin in connections:
            if comp in components and pin in macros.get(components[comp][0], {}).get("outputs", ()):
                driver[net] = centre(comp)
    takers = defaultdict(list)
    for inst, pin, net in moves:
        if inst not in components:
            raise PlaceError(f"no component {inst} in the DEF")
        takers[net].append(centre(inst))

    def clear(master, x, y, orient):
        width, cell_height = macros[master]["size"]
        pin_boxes = []
        for boxes in macros[master]["pins"].values():
            for bx1, by1, bx2, by2 in boxes:
                if orient == "FS":
                    by1, by2 = cell_height - by2, cell_height - by1
                pin_boxes.append((x + bx1, y + by1, x + bx2, y + by2))
        for layer, x1, y1, x2, y2, _ in near.get(y, []):
            if layer in ("Metal1", "Via1"):
                if x1 < x + width and x2 > x and y1 < y + cell_height and y2 > y:
                    return False
            else:
                for px1, py1, px2, py2 in pin_boxes:
                    if x1 < px2 and x2 > px1 and y1 < py2 and y2 > py1:
                        return False
        return True

    placed = []
    waiting = list(cells)
    while waiting:
        still = []
        for name, master, connections in waiting:
            outputs = macros[master]["outputs"]
            points = [point for pin, net in connections.items() if pin in outputs for point in takers.get(net, [])]
            if not points:
                inputs = [net for pin, net in connections.items() if pin not in outputs]
                if any(net not in driver for net in inputs):
                    still.append((name, master, connections))
                    continue
                points = [driver[net] for net in inputs]
            target_x = sum(point[0] for point in points) // len(points)
            target_y = sum(point[1] for point in points) // len(points)
            width = macros[master]["size"][0]
            best = None
            for index, (y, x1, x2) in enumerate(runs):
                if x2 - x1 < width:
                    continue
                row_x, orient, step = rows[y]
                if abs(y - target_y) > 200000 and best and best[0] < abs(y - target_y):
                    continue
                start = min(max(target_x - width // 2, x1), x2 - width)
                start = row_x + (start - row_x) // step * step
                if start < x1:
                    start += step
                candidates = sorted(range(start - 20 * step, start + 21 * step, step), key=lambda x: abs(x - start))
                for x in candidates:
                    if x < x1 or x + width > x2:
                        continue
                    cost = abs(x + width // 2 - target_x) + abs(y - target_y)
                    if best and cost >= best[0]:
                        break
                    if clear(master, x, y, orient):
                        best = (cost, index, x, orient)
                        break
            if not best:
                raise PlaceError(f"no clear filler run for {name}")
            cost, index, x, orient = best
            y, x1, x2 = runs[index]
            runs[index:index + 1] = [run for run in ([y, x1, x], [y, x + width, x2]) if run[2] > run[1]]
            placed.append((name, x, y, orient, cost))
            for pin, net in connections.items():
                if pin in macros[master]["outputs"]:
                    driver[net] = (x + width // 2, y + macros[master]["size"][1] // 2)
        if len(still) == len(waiting):
            print(f"place_patch: cells whose inputs have no driver: {' '.join(cell[0] for cell in still)}", file=sys.stderr)
            return 1
        waiting = still

    with open(args.output, "w") as handle:
        handle.write("# Sites of the patch's cells, written by flow/top/eco/place_patch.py (x and y in nm)\n")
        for name, x, y, orient, cost in placed:
            handle.write(f"{name} {x} {y} {orient}\n")
    furthest = max((cost for *_, cost in placed), default=0)
    print(f"place_patch: {len(placed)} cells, furthest {furthest / 1000:.1f} um from its target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
