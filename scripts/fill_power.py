#!/usr/bin/env python3
"""The block's power on the workload with the fill's estimated parasitics, against the sign-off's figure."""

import argparse
import json
import sys
import tomllib

GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "total")
# Our run must give the sign-off's per-instance sum to this share before its difference counts
SAME_SHARE = 0.001


class PowerError(Exception):
    pass


def read_run(path):
    """One report of checks/fill_power.tcl: the parasitics read and each group's power in watts."""
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "spef" and len(words) == 2:
                values["spef"] = words[1]
            elif words[0] == "annotated" and len(words) == 3:
                values["annotated"] = (int(words[1]), int(words[2]))
            elif words[0] in GROUPS and len(words) == 5:
                values[words[0]] = [float(word) for word in words[1:]]
            elif words == ["done"]:
                values["done"] = True
            else:
                raise PowerError(f"{path} line {number}: unparsed line")
    missing = [key for key in ("spef", "annotated", *GROUPS, "done") if key not in values]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)}")
    return values


def read_table(path):
    """The sign-off's per-instance power table: total watts and the count of each cell."""
    total = 0.0
    cells = {}
    with open(path) as stream:
        header = stream.readline().split("\t")
        if header[:2] != ["instance", "cell"] or header[-1].strip() != "total_w":
            raise PowerError(f"{path}: unparsed header")
        for number, line in enumerate(stream, 2):
            words = line.rstrip("\n").split("\t")
            try:
                total += float(words[-1])
            except (ValueError, IndexError):
                raise PowerError(f"{path} line {number}: unparsed power") from None
            cells[words[1]] = cells.get(words[1], 0) + 1
    return total, cells


def signoff_power(path):
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    if "power_mw" not in figures:
        raise PowerError(f"{path}: no power_mw figure")
    return float(figures["power_mw"])


def power_goal(path):
    with open(path, "rb") as stream:
        goals = [goal for goal in tomllib.load(stream).get("goal", []) if goal.get("figure") == "power_mw"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise PowerError(f"{path}: no single power_mw goal with a max")
    return float(goals[0]["max"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME:SIGNOFF_DIR:PLAIN:FILLED",
                        help="a level, its sign-off folder, and our runs on the sign-off's and the estimated parasitics")
    parser.add_argument("--partition", default="ric_part", help="the level whose copies the top holds")
    parser.add_argument("--top", default="ric_top")
    parser.add_argument("--goal-config", required=True, help="the top's sign-off configuration, with the power goal")
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, name, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    levels = {}
    try:
        for entry in arguments.level:
            fields = entry.split(":")
            if len(fields) != 4:
                raise PowerError(f"--level {entry}: expected NAME:SIGNOFF_DIR:PLAIN:FILLED")
            name, signoff, plain, filled = fields
            table, cells = read_table(f"{signoff}/power/instances.tsv")
            levels[name] = {"plain": read_run(plain), "filled": read_run(filled), "table": table, "cells": cells,
                            "power_mw": signoff_power(f"{signoff}/report.json")}
        for name in (arguments.partition, arguments.top):
            if name not in levels:
                raise PowerError(f"no --level {name}")
        goal = power_goal(arguments.goal_config)
    except (PowerError, OSError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # Our run on the sign-off's parasitics must be the sign-off's own table
    for name, level in levels.items():
        own = level["plain"]["total"][3]
        ok = abs(own - level["table"]) <= SAME_SHARE * level["table"]
        annotated, entries = level["plain"]["annotated"]
        item(ok, f"{name} reproduces sign-off",
             f"{1e3 * own:.4f} mW on {level['plain']['spef']}, the sign-off's instance table {1e3 * level['table']:.4f} mW "
             f"({annotated} of {entries} activity entries applied)")

    copies = levels[arguments.top]["cells"].get(arguments.partition, 0)
    if copies == 0:
        item(False, "copies", f"no {arguments.partition} in the top's power table")
        print(f"{passed} passed, {failed} failed")
        return 1

    added = {}
    for name, level in levels.items():
        plain, filled = level["plain"], level["filled"]
        added[name] = 1e3 * (filled["total"][3] - plain["total"][3])
        print(f"note: {name} with fill: switching {1e3 * plain['total'][1]:.4f} to {1e3 * filled['total'][1]:.4f} mW, "
              f"internal {1e3 * plain['total'][0]:.4f} to {1e3 * filled['total'][0]:.4f} mW, "
              f"total {added[name]:+.4f} mW on {filled['spef']} (estimate)")
    part = levels[arguments.partition]["power_mw"] + added[arguments.partition]
    print(f"note: {arguments.partition} estimate with fill {part:.3f} mW "
          f"(sign-off {levels[arguments.partition]['power_mw']:.3f} mW {added[arguments.partition]:+.3f} mW)")

    block_added = added[arguments.top] + copies * added[arguments.partition]
    block = levels[arguments.top]["power_mw"] + block_added
    item(block <= goal, "power with fill",
         f"{block:.3f} mW, an estimate: the sign-off's {levels[arguments.top]['power_mw']:.3f} mW and {block_added:+.3f} mW "
         f"of fill ({added[arguments.top]:+.3f} at the top and {copies} x {added[arguments.partition]:+.3f} in the partitions), "
         f"at most {goal} mW")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
