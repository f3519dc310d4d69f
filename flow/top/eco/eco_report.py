#!/usr/bin/env python3
"""The ECO's report: cells and nets it changed, and timing before and after."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


class ReportError(Exception):
    pass


def endpoints(path):
    """Worst slack of each endpoint, by check."""
    slacks = {"setup": {}, "hold": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in slacks:
            raise ReportError(f"{path}:{number}: can't read '{line}'")
        slacks[fields[0]][fields[2]] = float(fields[1])
    if not slacks["setup"] or not slacks["hold"]:
        raise ReportError(f"{path} has no setup or no hold endpoints")
    return slacks


def eco_summary(path):
    text = open(path).read()
    figures = {}
    for key, pattern in (("cells added", r"^cells added (\d+)"), ("by the router", r"of them by the router (\d+)"), ("filler cells removed", r"^filler cells removed (\d+)"),
                         ("cells resized", r"^cells resized (\d+)"), ("nets changed", r"^nets changed by the patch (\d+)"),
                         ("nets rerouted", r"^nets rerouted (\d+)"), ("rerouted outside", r"of them not in the patch (\d+)")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"{path} has no line for {key}")
        figures[key] = int(match.group(1))
    figures["rerouted names"] = re.findall(r"^rerouted (\S+)", text, re.M)
    return figures


def touched_endpoints(patch):
    """Data pins that the patch moves, with their register names."""
    pins = []
    for line in open(patch):
        words = line.split()
        if words and words[0] == "move":
            pins.append(f"{words[1]}/{words[2]}")
    return pins


def groups(pin):
    """Endpoint groups that a change of the line registers can move."""
    if re.search(r"u_line_regs\.g_line\\?\[\d+\\?\]\.u_gate\.u_cell/GATE$", pin):
        return "line clock gate enables"
    if re.search(r"u_line_regs\.g_line\\?\[\d+\\?\]\.errors.*/D$", pin):
        return "ERRORS register inputs"
    if pin.endswith("/SCD"):
        return "scan inputs (SCD)"
    return "other endpoints"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start's flow folder")
    parser.add_argument("--final", required=True, help="the ECO'd top's flow folder")
    parser.add_argument("--eco", required=True, help="the ECO's folder")
    parser.add_argument("--patch", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        # A metal-only ECO has no hold stage of delay cells
        names = ("1_patch", "3_hold") if os.path.exists(f"{args.eco}/3_hold.eco.rpt") else ("1_patch",)
        stages = {stage: eco_summary(f"{args.eco}/{stage}.eco.rpt") for stage in names}
        pins = touched_endpoints(args.patch)
        if "3_hold" in stages:
            pins += touched_endpoints(f"{args.eco}/2_hold.patch")
        timing = {}
        for mode in MODES:
            for corner in CORNERS:
                timing[mode, corner] = (endpoints(f"{args.start}/final_{mode}_{corner}.endpoints.tsv"),
                                        endpoints(f"{args.final}/final_{mode}_{corner}.endpoints.tsv"))
    except (ReportError, OSError) as error:
        print(f"eco_report: {error}", file=sys.stderr)
        return 1

    out = ["ECO report: the start's top against the patched top", ""]
    out.append(f"{'stage':10} {'added':>6} {'router':>7} {'fillers out':>12} {'resized':>8} {'nets changed':>13} {'rerouted':>9} {'others':>7}")
    for stage, figures in stages.items():
        out.append(f"{stage:10} {figures['cells added']:6} {figures['by the router']:7} {figures['filler cells removed']:12} {figures['cells resized']:8} "
                   f"{figures['nets changed']:13} {figures['nets rerouted']:9} {figures['rerouted outside']:7}")
    for stage, figures in stages.items():
        if figures["rerouted names"]:
            out.append(f"{stage}: nets outside the patch that the router rewired: {' '.join(figures['rerouted names'])}")
    out.append("")

    out.append("Worst slack, ns (start -> ECO)")
    out.append(f"{'mode':6} {'corner':6} {'setup':>20} {'hold':>20}")
    for (mode, corner), (before, after) in timing.items():
        cells = []
        for check in ("setup", "hold"):
            cells.append(f"{min(before[check].values()):+.3f} -> {min(after[check].values()):+.3f}")
        out.append(f"{mode:6} {corner:6} {cells[0]:>20} {cells[1]:>20}")
    out.append("")

    out.append("Endpoints that the patches rewire, slack in ns (start -> ECO)")
    pins = [pin for pin in pins if any(pin in side[check] for pair in timing.values() for side in pair for check in side)]
    if not pins:
        out.append("  none: every pin that the patches rewire is a gate input")
    for (mode, corner), (before, after) in timing.items():
        if not pins:
            break
        out.append(f"{mode} {corner}")
        for pin in pins:
            row = []
            for check in ("setup", "hold"):
                old = before[check].get(pin)
                new = after[check].get(pin)
                row.append(f"{check} {'-' if old is None else f'{old:+.3f}'} -> {'-' if new is None else f'{new:+.3f}'}")
            out.append(f"  {pin:55} {row[0]:28} {row[1]}")
    out.append("")

    out.append("Endpoints by group: worst slack in ns (start -> ECO), and how many moved by 1 ps or more")
    for (mode, corner), (before, after) in timing.items():
        for check in ("setup", "hold"):
            found = {}
            for pin, slack in after[check].items():
                old = before[check].get(pin)
                group = found.setdefault(groups(pin), {"before": [], "after": [], "moved": 0, "new": 0})
                group["after"].append(slack)
                if old is None:
                    group["new"] += 1
                    continue
                group["before"].append(old)
                if abs(slack - old) >= 0.001:
                    group["moved"] += 1
            for name, group in sorted(found.items()):
                out.append(f"  {mode:5} {corner:4} {check:5} {name:26} {min(group['before'], default=float('nan')):+.3f} -> "
                           f"{min(group['after']):+.3f}   moved {group['moved']} of {len(group['after'])}, new {group['new']}")
    out.append("")

    out.append("Scan inputs whose hold slack moved by 1 ps or more, ns (start -> ECO)")
    for (mode, corner), (before, after) in timing.items():
        moved = sorted((slack - before["hold"][pin], pin, before["hold"][pin], slack) for pin, slack in after["hold"].items()
                       if pin.endswith("/SCD") and pin in before["hold"] and abs(slack - before["hold"][pin]) >= 0.001)
        out.append(f"{mode} {corner}: {len(moved)}")
        for change, pin, old, new in moved[:10]:
            out.append(f"  {old:+.3f} -> {new:+.3f} ({change * 1000:+.1f} ps) {pin}")
    out.append("")

    out.append("Five worst endpoints of the ECO'd top, slack in ns (start's slack in brackets)")
    for (mode, corner), (before, after) in timing.items():
        for check in ("setup", "hold"):
            worst = sorted(after[check].items(), key=lambda item: item[1])[:5]
            out.append(f"{mode} {corner} {check}")
            for pin, slack in worst:
                old = before[check].get(pin)
                out.append(f"  {slack:+.3f} ({'new' if old is None else f'{old:+.3f}'}) {pin}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
