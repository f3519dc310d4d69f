#!/usr/bin/env python3
"""Antenna ratios of a GDS by the kit's antenna deck, with a diode counted only on the layers that join it."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck takes a net as protected on every layer once any layer joins it to a diode, so a
# gate that only a higher metal joins to its driver passes. These edits zero a layer's ratio only
# where the net already reaches a diode on that layer, and drop the deck's whole-net diode flag.
EDITS = [
    ("diode flag", re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), lambda match: "0"),
    ("diode in each layer's nets", re.compile(r"\{ var =>"), lambda match: '{ "d" => diode, var =>'),
    ("ratio zero where a diode joins", re.compile(r"area\(#\{var\}\)"),
     lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, good, text):
        print(("PASS " if good else "FAIL ") + text)
        if good:
            self.passed += 1
        else:
            self.failed += 1
        return good

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def strict_deck(kit_deck, out, results):
    deck_dir = os.path.dirname(kit_deck)
    lines = open(kit_deck).read().split("\n")
    counts = {name: 0 for name, _, _ in EDITS}
    script_dirs = 0
    for number, line in enumerate(lines):
        for name, pattern, replace in EDITS:
            line, hits = pattern.subn(replace, line, count=1)
            counts[name] += hits
        if SCRIPT_DIR.match(line):
            line = f"script_dir = '{deck_dir}'"
            script_dirs += 1
        lines[number] = line
    good = all(counts.values()) and script_dirs == 1
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    results.item(good, f"deck: {summary}, script folder {script_dirs} (each at least once) in {kit_deck}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    return good


def read_markers(report):
    root = ET.parse(report).getroot()
    rules = [category.findtext("name") for category in root.find("categories").iter("category")]
    markers = {}
    for item in root.find("items").iter("item"):
        name = item.findtext("category").strip("'")
        values = [value.text for value in item.iter("value")]
        markers.setdefault(name, []).append(values[0] if values else "")
    return rules, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    results = Results()
    os.makedirs(args.work, exist_ok=True)
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), DECK)
    if not results.item(os.path.isfile(kit_deck), f"kit deck {kit_deck} exists"):
        return results.finish()
    if not results.item(os.path.isfile(args.gds), f"layout {args.gds} exists"):
        return results.finish()
    deck = os.path.join(args.work, "strict_antenna.drc")
    if not strict_deck(kit_deck, deck, results):
        return results.finish()

    report = os.path.join(args.work, "antenna.lyrdb")
    log = os.path.join(args.work, "antenna.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        timed_out = False
    except subprocess.TimeoutExpired:
        status, timed_out = None, True
    ran = not timed_out and status == 0 and os.path.isfile(report)
    results.item(ran, f"deck run: {'timed out after %d s' % args.timeout if timed_out else 'exit %s' % status}, log {log}")
    if not ran:
        return results.finish()

    # The layout must hold gates, or a clean report means nothing
    text = open(log, errors="replace").read()
    gates = re.search(r"gatpoly_drw has (\d+) polygons", text)
    activ = re.search(r"activ_drw has (\d+) polygons", text)
    read = bool(gates and activ and int(gates.group(1)) and int(activ.group(1)))
    results.item(read, "layout read: " + (f"{gates.group(1)} GatPoly and {activ.group(1)} Activ polygons"
                                          if gates and activ else "no polygon counts in the log"))
    if not read:
        return results.finish()

    try:
        rules, markers = read_markers(report)
    except (ET.ParseError, AttributeError) as error:
        results.item(False, f"report {report} unreadable: {error}")
        return results.finish()
    results.item(bool(rules), f"report: {len(rules)} rules")
    for name in sorted(markers):
        results.item(False, f"{name}: {len(markers[name])} markers, first at {markers[name][0]}")
    if not markers:
        results.item(True, f"markers: 0 in {len(rules)} rules, top cell {args.top}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
