#!/usr/bin/env python3
"""Flow's routed slack against sign-off's on sign-off's worst endpoints."""

import argparse
import csv
import sys


def read_flow(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: unreadable line")
            slacks.setdefault((fields[0], fields[2]), float(fields[1]))
    return slacks


# Sign-off's facts file: slack, max or min, check, flag, slack in ns, endpoint, startpoint
def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: unreadable slack line {line.strip()}")
            check = fields[2].split()[-1]
            key = (check, fields[5])
            slacks[key] = min(slacks.get(key, float(fields[4])), float(fields[4]))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", action="append", required=True, metavar="LABEL:FLOW_TSV:SIGNOFF_TSV",
                        help="one level, mode and corner")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints of each check")
    parser.add_argument("--limit-ps", type=float, default=20.0)
    parser.add_argument("--csv", help="table out")
    args = parser.parse_args()

    rows = []
    passed = failed = 0
    for pair in args.pair:
        label, flow_path, signoff_path = pair.split(":")
        try:
            flow = read_flow(flow_path)
            signoff = read_signoff(signoff_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {label}: {error}")
            failed += 1
            continue
        for check in ("setup", "hold"):
            worst = sorted((slack, end) for (kind, end), slack in signoff.items() if kind == check)[:args.count]
            if len(worst) < args.count:
                print(f"FAIL {label} {check}: sign-off has {len(worst)} endpoints, wanted {args.count}")
                failed += 1
            for signoff_slack, end in worst:
                flow_slack = flow.get((check, end))
                if flow_slack is None:
                    print(f"FAIL {label} {check} {end}: not among the flow's worst endpoints")
                    failed += 1
                    continue
                difference = (flow_slack - signoff_slack) * 1000.0
                rows.append([label, check, end, f"{flow_slack:.4f}", f"{signoff_slack:.4f}", f"{difference:+.1f}"])
                if abs(difference) > args.limit_ps:
                    failed += 1
                else:
                    passed += 1

    # Worst difference of each label and check
    print(f"{'run':28} {'check':6} {'flow':>8} {'signoff':>8} {'diff ps':>8}  endpoint")
    for label in dict.fromkeys(row[0] for row in rows):
        for check in ("setup", "hold"):
            group = [row for row in rows if row[0] == label and row[1] == check]
            if not group:
                continue
            row = max(group, key=lambda row: abs(float(row[5])))
            print(f"{label:28} {check:6} {row[3]:>8} {row[4]:>8} {row[5]:>8}  {row[2]}")
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["run", "check", "endpoint", "flow_ns", "signoff_ns", "difference_ps"])
            writer.writerows(rows)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
