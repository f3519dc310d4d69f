#!/usr/bin/env python3
"""Layer densities and markers per rule from runs of the kit's density deck."""

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
FILL_LAYERS = {"Activ": "activ", "GatPoly": "gatpoly", "Metal1": "metal1", "Metal2": "metal2", "Metal3": "metal3",
               "Metal4": "metal4", "Metal5": "metal5", "TopMetal1": "topmetal1", "TopMetal2": "topmetal2"}

# Every rule of the deck, in its order. It writes a section into the report only for a rule with
# markers, except the slit rules, so the log must show that each rule ran.
RULES = (["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3", "GFil.g", "M1.j", "M1.k"]
         + [f"M{n}.{kind}" for n in range(2, 6) for kind in "jk"]
         + [f"M{n}Fil.{kind}" for n in range(1, 6) for kind in "hk"]
         + ["TM1.c", "TM1.d", "TM2.c", "TM2.d", "LBE.i"]
         + [f"Slt.i_{name}" for name in ["M1", "M2", "M3", "M4", "M5", "TM1", "TM2"]])
ALWAYS_WRITTEN = [rule for rule in RULES if rule.startswith("Slt.i_")]
DETAIL = re.compile(r"text: '(\w+) *: (.*)'$")

Run = collections.namedtuple("Run", "density fill limits markers")


class ReportError(Exception):
    pass


def one_file(folder, pattern):
    found = glob.glob(os.path.join(folder, pattern))
    if len(found) != 1:
        raise ReportError(f"{folder}: {len(found)} files match {pattern}, expected 1")
    return found[0]


def read_log(path):
    text = open(path, errors="replace").read()
    if "KLayout DRC run for density table completed" not in text:
        raise ReportError(f"{path}: the deck did not finish")
    missing = [rule for rule in RULES if f"Executing rule {rule}\n" not in text]
    if missing:
        raise ReportError(f"{path}: no run of rule {', '.join(missing)}")

    density = {}
    limits = {}
    for layer in LAYERS:
        match = re.search(rf": {layer} +Density % = +([0-9.]+)% +\[(.*)\]", text)
        if not match:
            raise ReportError(f"{path}: no density of {layer}")
        density[layer] = float(match.group(1))
        bounds = dict(re.findall(r"(Min|Max) = ([0-9.]+)%", match.group(2)))
        low, high = (f"{float(bounds[key]):g}" if key in bounds else "" for key in ("Min", "Max"))
        limits[layer] = f"{low} to {high}" if low and high else f"min {low}" if low else f"max {high}"
    fill = {}
    for layer, name in FILL_LAYERS.items():
        match = re.search(rf": {name}_filler has (\d+) polygons", text)
        if not match:
            raise ReportError(f"{path}: no count of {name}_filler")
        fill[layer] = int(match.group(1))
    return density, fill, limits


def window_ratio(rule, values):
    fields = dict(match.groups() for match in (DETAIL.match(value) for value in values) if match)
    if rule in ALWAYS_WRITTEN:
        return None, None
    if "ratio_percent" not in fields:
        raise ReportError(f"marker of {rule} without a density: {values}")
    box = fields.get("window_bbox_um", fields.get("chip_bbox_um"))
    return box, float(fields["ratio_percent"])


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise ReportError(f"{path}: unreadable, {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        raise ReportError(f"{path}: not a marker database")

    sections = [category.findtext("name", "").strip("'") for category in categories.findall("category")]
    unknown = [name for name in sections if name not in RULES]
    if unknown:
        raise ReportError(f"{path}: unknown rule section {', '.join(unknown)}")
    missing = [rule for rule in ALWAYS_WRITTEN if rule not in sections]
    if missing:
        raise ReportError(f"{path}: no section for rule {', '.join(missing)}")

    markers = {rule: [] for rule in RULES}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in sections:
            raise ReportError(f"{path}: marker of rule '{rule}' without a section")
        values = [value.text or "" for value in item.iter("value")]
        markers[rule].append(window_ratio(rule, values))
    return markers


def read_run(folder):
    density, fill, limits = read_log(one_file(folder, "*_density.log"))
    return Run(density, fill, limits, read_report(one_file(folder, "*_density.lyrdb")))


def worst(rule, found):
    ratios = [(ratio, box) for box, ratio in found if ratio is not None]
    if not ratios:
        return ""
    # A minimum rule's worst window is its sparsest, a maximum rule's its densest
    sparse = rule.endswith((".g", ".g2", ".h", ".j", ".c"))
    ratio, box = min(ratios) if sparse else max(ratios)
    return f"{ratio:.2f}% at {box}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders of run_drc.py --density_only")
    parser.add_argument("--filled", action="append", default=[],
                        help="a run folder whose layout must hold fill on every fill layer")
    parser.add_argument("--unfilled-layer", action="append", default=[], choices=list(FILL_LAYERS),
                        help="a fill layer that the filled layouts may lack")
    parser.add_argument("--judge", action="append", default=[],
                        help="a run folder whose layout must pass every rule")
    args = parser.parse_args()

    runs = {}
    try:
        for folder in args.runs + [folder for folder in args.filled + args.judge if folder not in args.runs]:
            if folder not in runs:
                runs[folder] = read_run(folder)
    except (ReportError, OSError) as error:
        print(f"FAIL run {error}")
        return 1
    names = [os.path.basename(os.path.normpath(folder)) for folder in runs]
    width = max(12, *(len(name) + 2 for name in names))

    empty = [(folder, layer) for folder in args.filled for layer in FILL_LAYERS
             if layer not in args.unfilled_layer and runs[folder].fill[layer] == 0]
    for folder, layer in empty:
        print(f"FAIL fill {folder}: no {layer} fill")
    if empty:
        return 1

    print("Density in % of the outline, fill polygons in parentheses")
    limits = next(iter(runs.values())).limits
    print((f"{'layer':<11}{'limits':<16}" + "".join(f"{name:>{width}}{'':10}" for name in names)).rstrip())
    for layer in LAYERS:
        cells = []
        for run in runs.values():
            count = f"({run.fill[layer]})" if run.fill.get(layer) else ""
            cells.append(f"{run.density[layer]:>{width}.2f} {count:>9}")
        print((f"{layer:<11}{limits[layer]:<16}" + "".join(cells)).rstrip())

    print()
    print("Markers per rule")
    print(f"{'rule':<11}" + "".join(f"{name:>{width}}" for name in names))
    for rule in RULES:
        print(f"{rule:<11}" + "".join(f"{len(run.markers[rule]):>{width}}" for run in runs.values()))
    print()
    for name, run in zip(names, runs.values()):
        for rule in RULES:
            if run.markers[rule]:
                print(f"{name} {rule}: {len(run.markers[rule])} markers, worst {worst(rule, run.markers[rule])}")

    # Judged runs pass only without a marker of any rule
    status = 0
    for folder in args.judge:
        run = runs[folder]
        failed = [rule for rule in RULES if run.markers[rule]]
        for rule in failed:
            print(f"FAIL rule {rule}: {len(run.markers[rule])} markers, worst {worst(rule, run.markers[rule])}")
        if failed:
            status = 1
        else:
            print(f"PASS every density rule, {len(RULES)} rules run on {folder}")
    return status


if __name__ == "__main__":
    sys.exit(main())
