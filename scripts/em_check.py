#!/usr/bin/env python3
"""Supply grid currents from the static IR analysis against the technology LEF's DC current limits."""

import argparse
import csv
import math
import os
import sys

from layout_files import Def, Lef, LayoutError, place_box

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
VIA_REACH_UM = 3.0
PIN_SLACK_UM = 0.05


class Shapes:
    """Rectangles of one layer, found by the buckets that they cover."""

    def __init__(self, units):
        self.size = round(BUCKET_UM * units)
        self.buckets = {}

    def add(self, box, item):
        for bx in range(box[0] // self.size, box[2] // self.size + 1):
            for by in range(box[1] // self.size, box[3] // self.size + 1):
                self.buckets.setdefault((bx, by), []).append((box, item))

    def at(self, x, y):
        return self.buckets.get((x // self.size, y // self.size), [])


def contains(box, x, y, slack=1):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def layer_stack(lef):
    """Routing layers in order, each with the cut layer above it."""
    order = list(lef.layers)
    stack = {}
    for index, name in enumerate(order):
        if lef.layers[name]["type"] != "CUT" or index == 0 or index + 1 >= len(order):
            continue
        stack[frozenset((order[index - 1], order[index + 1]))] = name
    return stack


def via_definitions(design, lef):
    """Cut layer, cut count and cut bounding box, relative to the via's origin, of every via that the DEF names."""
    definitions = {}
    cut_layers = set(lef.cut_layers())
    for name, via in design.vias.items():
        if "cuts" in via:
            definitions[name] = via
            continue
        rects = via["rects"]
        cuts = [layer for layer in rects if layer in cut_layers]
        metals = [layer for layer in rects if layer not in cut_layers]
        if len(cuts) != 1 or len(metals) != 2:
            raise LayoutError(f"via {name} has no single cut layer between two metals")
        boxes = rects[cuts[0]]
        definitions[name] = {"cut": cuts[0], "cuts": len(boxes), "below": metals[0], "above": metals[1],
                             "box": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                     max(b[2] for b in boxes), max(b[3] for b in boxes)),
                             "cut_area": min((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / design.units ** 2}
    for name, rects in lef.vias.items():
        if name in definitions:
            continue
        cuts = [(layer, box) for layer, box in rects if layer in cut_layers]
        metals = sorted({layer for layer, _ in rects if layer not in cut_layers})
        if not cuts or len({layer for layer, _ in cuts}) != 1 or len(metals) != 2:
            continue
        boxes = [tuple(round(value * design.units) for value in box) for _, box in cuts]
        definitions[name] = {"cut": cuts[0][0], "cuts": len(boxes), "below": metals[0], "above": metals[1],
                             "box": (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                     max(b[2] for b in boxes), max(b[3] for b in boxes)),
                             "cut_area": min((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / design.units ** 2}
    return definitions


def grid_shapes(design, lef, net):
    """Wires of the net and the supply pins of macros and blocks, and apart from them the standard cells' supply pins."""
    wires = {}
    cell_pins = {}
    entry = design.special.get(net)
    if entry is None:
        raise LayoutError(f"net {net} has no supply wiring in {design.path}")
    for layer, box in entry["wires"]:
        wires.setdefault(layer, Shapes(design.units)).add(box, "wire")
    for name, item in design.components.items():
        macro = lef.macros.get(item["master"])
        if macro is None:
            raise LayoutError(f"no LEF for {item['master']}")
        if item["location"] is None:
            continue
        target = wires if macro["class"] == "BLOCK" else cell_pins
        size = tuple(round(value * design.units) for value in macro["size"])
        for pin_name, pin in macro["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            for layer, box in pin["rects"]:
                local = tuple(round(value * design.units) for value in box)
                target.setdefault(layer, Shapes(design.units)).add(
                    place_box(local, size, item["location"], item["orient"]), f"pin {name}/{pin_name}")
    return wires, cell_pins


def placed_vias(design, definitions, net):
    vias = {}
    for name, x, y in design.special[net]["vias"]:
        via = definitions.get(name)
        if via is None:
            raise LayoutError(f"via {name} has no definition")
        box = via["box"]
        placed = (x + box[0], y + box[1], x + box[2], y + box[3])
        key = frozenset((via["below"], via["above"]))
        vias.setdefault(key, Shapes(design.units)).add(placed, via)
    return vias


def judge_net(path, design, lef, net):
    """Worst use of the limit on each layer, and the segments that could not be placed on a shape."""
    definitions = via_definitions(design, lef)
    wires, cell_pins = grid_shapes(design, lef, net)
    vias = placed_vias(design, definitions, net)
    stack = layer_stack(lef)
    units = design.units
    worst = {}
    counts = {"judged": 0, "pins": 0, "unmatched": 0}
    unmatched = []

    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise LayoutError(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                raise LayoutError(f"{path}: unparsed row {row}")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1 = (round(float(value) * units) for value in (row[1], row[2], row[4], row[5]))
            milliamps = abs(float(row[6])) * 1000

            if layer0 == layer1:
                if layer0 not in lef.layers or lef.layers[layer0]["current"] is None:
                    raise LayoutError(f"no DC current limit for {layer0}")
                if x0 != x1 and y0 != y1:
                    counts["pins"] += 1
                    continue
                along_x = y0 == y1
                best = None
                for box, item in wires.get(layer0, Shapes(units)).at((x0 + x1) // 2, (y0 + y1) // 2):
                    if contains(box, x0, y0) and contains(box, x1, y1):
                        length = box[2] - box[0] if along_x else box[3] - box[1]
                        width = box[3] - box[1] if along_x else box[2] - box[0]
                        if best is None or length > best[0]:
                            best = (length, width)
                if best is None:
                    # The solver also joins cell pins to the rails and to each other, at times across two shapes
                    slack = round(PIN_SLACK_UM * units)
                    in_pin = [any(contains(box, x, y, slack) for box, _ in cell_pins.get(layer0, Shapes(units)).at(x, y))
                              for x, y in ((x0, y0), (x1, y1))]
                    on_grid = [any(contains(box, x, y) for box, _ in wires.get(layer0, Shapes(units)).at(x, y))
                               for x, y in ((x0, y0), (x1, y1))]
                    if any(in_pin) and all(pin or grid for pin, grid in zip(in_pin, on_grid)):
                        counts["pins"] += 1
                    else:
                        counts["unmatched"] += 1
                        unmatched.append(row)
                    continue
                width_um = best[1] / units
                use = milliamps / width_um / lef.layers[layer0]["current"]
                detail = f"{milliamps:.3f} mA in {width_um:.2f} um at ({row[1]}, {row[2]})"
                layer = layer0
            else:
                key = frozenset((layer0, layer1))
                cut = stack.get(key)
                if cut is None:
                    raise LayoutError(f"{path}: {layer0} and {layer1} are not adjacent metals")
                best = None
                reach = round(VIA_REACH_UM * units)
                # The solver puts the two ends on each layer's own node grid, so the via may sit
                # at either end or where the two wires cross
                for x, y in ((x1, y1), (x0, y0), (x0, y1), (x1, y0)):
                    for box, via in vias.get(key, Shapes(units)).at(x, y):
                        if contains(box, x, y, reach):
                            distance = math.hypot(x - (box[0] + box[2]) / 2, y - (box[1] + box[3]) / 2)
                            if best is None or distance < best[0]:
                                best = (distance, via)
                if best is None:
                    counts["unmatched"] += 1
                    unmatched.append(row)
                    continue
                via = best[1]
                if lef.layers[cut]["current"] is None:
                    raise LayoutError(f"no DC current limit for {cut}")
                # The limit of a cut layer is read both per cut and per square micron of cut, and the
                # stricter one binds, because the kit's LEF does not say which it means
                limit = lef.layers[cut]["current"] * min(1.0, via["cut_area"])
                use = milliamps / via["cuts"] / limit
                detail = (f"{milliamps:.3f} mA through {via['cuts']} cuts of {via['cut_area']:.4f} um2 "
                          f"at ({row[4]}, {row[5]})")
                layer = cut
            counts["judged"] += 1
            count = worst[layer][2] + 1 if layer in worst else 1
            if layer not in worst or use > worst[layer][0]:
                worst[layer] = (use, detail, count)
            else:
                worst[layer] = (worst[layer][0], worst[layer][1], count)
    return worst, counts, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell, macro and block LEF")
    parser.add_argument("csv", nargs="+", help="NET.current.csv of the static IR analysis")
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        lef = Lef(arguments.lef)
        design = Def(arguments.def_path, want=("COMPONENTS", "VIAS", "SPECIALNETS"))
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    for path in arguments.csv:
        net = os.path.basename(path).split(".")[0]
        try:
            worst, counts, unmatched = judge_net(path, design, lef, net)
        except (LayoutError, OSError, ValueError, IndexError, StopIteration) as error:
            print(f"FAIL {net}: {error}")
            failed += 1
            continue
        for layer in sorted(worst, key=lambda name: list(lef.layers).index(name)):
            use, detail, count = worst[layer]
            limit = lef.layers[layer]["current"]
            unit = "mA/um2 of cut" if lef.layers[layer]["type"] == "CUT" else "mA/um"
            ok = use <= 1.0
            print(f"{'PASS' if ok else 'FAIL'} {net} {layer}: {100 * use:.1f} % of {limit:g} {unit} at worst, "
                  f"{detail}, over {count} segments")
            passed += ok
            failed += not ok
        ok = counts["unmatched"] == 0 and counts["judged"] > 0
        print(f"{'PASS' if ok else 'FAIL'} {net} coverage: {counts['judged']} segments and vias judged, "
              f"{counts['unmatched']} on no shape of the grid, {counts['pins']} cell pin connections not judged"
              + (f", first unmatched {','.join(unmatched[0])}" if unmatched else ""))
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
