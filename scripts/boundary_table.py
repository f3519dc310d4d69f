#!/usr/bin/env python3
"""Worst slack of the paths through each partition copy's port groups, from flat timing of both levels."""

import argparse
import csv
import sys

HEADER = ("mode", "corner", "parasitics", "netlists", "spef", "unannotated", "clocks", "cells")
GROUPS = {
    "sp_in": "sp_in_*",
    "rst_n": "rst_n",
    "scan_in": "scan_in",
    "sp_out": "sp_out_*",
    "scan_out": "scan_out",
    "ch_in": "ch_in_*",
    "ch_out": "ch_out_*",
}
CHECKS = {"setup": "slow", "hold": "fast"}


def read_report(path):
    """Header values, {(copy, group): counts} and {(check, copy, group): path}."""
    header, groups, paths = {}, {}, {}
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if finished:
                raise ValueError(f"line {number} after 'done'")
            kind = words[0]
            if kind in ("group",) + tuple(CHECKS) and len(words) > 2 and words[2] not in GROUPS:
                raise ValueError(f"line {number}: unknown group {words[2]}")
            if kind == "done" and len(words) == 1:
                finished = True
            elif kind in HEADER and kind not in header:
                header[kind] = " ".join(words[1:])
            elif kind == "group" and len(words) == 9 and words[3::2] == ["pins", "outside", "connected"]:
                key = (words[1], words[2])
                if key in groups:
                    raise ValueError(f"line {number}: {' '.join(key)} twice")
                groups[key] = {"pins": int(words[4]), "outside": int(words[6]), "connected": int(words[8])}
            elif kind in CHECKS and len(words) == 7 and words[3::2] == ["timed", "slack"] and words[6] == "none":
                paths[(kind, words[1], words[2])] = {"timed": int(words[4]), "slack": None}
            elif (kind in CHECKS and len(words) == 11 and words[3::2] == ["timed", "slack", "from", "to"]):
                paths[(kind, words[1], words[2])] = {"timed": int(words[4]), "slack": float(words[6]),
                                                     "from": words[8], "to": words[10]}
            else:
                raise ValueError(f"line {number} not understood: {line.strip()}")
    missing = [key for key in HEADER if key not in header]
    if missing or not finished:
        raise ValueError(f"unfinished, missing {', '.join(missing) or 'its last line'}")
    return header, groups, paths


def basis_faults(header):
    faults = []
    if header["parasitics"] != "extracted":
        faults.append(f"parasitics {header['parasitics']}")
    if header["clocks"] != "propagated":
        faults.append(f"clocks {header['clocks']}")
    if header["unannotated"].split() != ["0", "0"]:
        faults.append(f"unannotated drivers {header['unannotated']}")
    return faults


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="one report a mode and corner")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--copies", default="u_part0,u_part1,u_part2,u_part3")
    parser.add_argument("--open", action="append", default=[], metavar="COPY:GROUP",
                        help="a group that the top leaves unconnected")
    parser.add_argument("--csv", help="table as CSV")
    parser.add_argument("--rst", help="table as reStructuredText")
    arguments = parser.parse_args()

    modes = arguments.modes.split(",")
    copies = arguments.copies.split(",")
    open_groups = {tuple(item.split(":", 1)) for item in arguments.open}
    for item in open_groups:
        if len(item) != 2 or item[1] not in GROUPS:
            parser.error(f"--open takes COPY:GROUP with a group of {', '.join(GROUPS)}")
    passed = failed = 0

    found = {}
    for path in arguments.reports:
        try:
            header, groups, paths = read_report(path)
            key = (header["mode"], header["corner"])
            if key in found:
                raise ValueError(f"second report of {' '.join(key)}")
            faults = basis_faults(header)
            if faults:
                raise ValueError(f"not a sign-off basis ({', '.join(faults)})")
        except (OSError, ValueError) as error:
            print(f"FAIL report {path}: {error}")
            failed += 1
            continue
        found[key] = (header, groups, paths)
        print(f"note: {key[0]} {key[1]} read {header['netlists']}, parasitics {header['spef']}")

    results = []
    for mode in modes:
        for copy in copies:
            for group in GROUPS:
                for check, corner in CHECKS.items():
                    name = f"{check} {mode} {copy} {group}"
                    result = {"mode": mode, "copy": copy, "group": group, "check": check, "corner": corner,
                              "pins": "", "timed": "", "slack": "", "from": "", "to": "", "result": "FAIL"}
                    results.append(result)
                    if (mode, corner) not in found:
                        detail = f"no {mode} {corner} report"
                    else:
                        _, groups, paths = found[(mode, corner)]
                        counts = groups.get((copy, group))
                        timing = paths.get((check, copy, group))
                        if counts is None or timing is None:
                            detail = "group missing from the report"
                        else:
                            result.update(pins=counts["pins"], timed=timing["timed"])
                            if (copy, group) in open_groups:
                                ok = counts["pins"] > 0 and counts["outside"] == 0 and timing["timed"] == 0
                                result["result"] = "open" if ok else "FAIL"
                                detail = (f"open at the top, as listed ({counts['pins']} pins)" if ok else
                                          f"listed as open, but {counts['outside']} connections outside "
                                          f"and {timing['timed']} pins timed")
                            elif timing["slack"] is None:
                                detail = f"no path through its {counts['pins']} pins"
                            else:
                                result.update({"slack": f"{timing['slack']:.3f}", "from": timing["from"], "to": timing["to"]})
                                ok = timing["slack"] >= 0 and timing["timed"] == counts["pins"]
                                result["result"] = "PASS" if ok else "FAIL"
                                detail = (f"worst {timing['slack']:.3f} ns at {corner}, {timing['timed']} of "
                                          f"{counts['pins']} pins timed, from {timing['from']} to {timing['to']}")
                    ok = result["result"] != "FAIL"
                    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
                    passed += ok
                    failed += not ok

    # Table: one row a group, setup / hold in each copy's column
    tables = {}
    for mode in modes:
        rows = [["Ports"] + copies]
        for group, label in GROUPS.items():
            row = [label]
            for copy in copies:
                cells = []
                for check in CHECKS:
                    result = next(item for item in results
                                  if (item["mode"], item["copy"], item["group"], item["check"]) == (mode, copy, group, check))
                    if result["result"] == "open":
                        cells.append("open")
                    elif result["slack"] == "":
                        cells.append("none")
                    else:
                        cells.append(f"{float(result['slack']):+.3f}")
                row.append("open" if cells == ["open", "open"] else " / ".join(cells))
            rows.append(row)
        tables[mode] = rows
        print(f"\n{mode}: setup at slow / hold at fast, worst slack in ns")
        print("\n".join(rst_table(rows)))
    print()

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(results[0]) if results else ["mode"])
            writer.writeheader()
            writer.writerows(results)
    if arguments.rst:
        with open(arguments.rst, "w") as stream:
            for mode, rows in tables.items():
                stream.write(f"Mode ``{mode}``, setup at the slow corner / hold at the fast corner, worst slack in ns:\n\n")
                stream.write("\n".join(rst_table(rows)) + "\n\n")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
