#!/usr/bin/env python3
"""Setup and hold of the flat block, both levels linked, in every mode at the slow and fast corners."""

import argparse
import sys

KEYS = ("mode", "corner", "parasitics", "clocks", "unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns")


def read_report(path):
    values = {"ports": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and words[0] == "port":
                values["ports"][words[1]] = words[2:]
            elif words:
                values[words[0]] = " ".join(words[1:])
    return values


def port_note(values):
    """The budgets' reference register and the worst slack at each port group, as one line."""
    groups = ", ".join(f"{group} {setup}/{hold}" for group, (setup, hold) in values["ports"].items())
    if "reference" not in values:
        return f"ports, setup/hold in ns, budgets from the ideal edge: {groups or 'none'}"
    name, arrival = values["reference"].split()
    means = values.get("mid_mean", "? ?").split()
    return (f"ports, setup/hold in ns, budgets from {name} at {float(arrival):.3f} ns "
            f"(mean of the top's registers {means[1]}, of all {means[0]}): {groups or 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="one report a mode and corner")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--routed", action="store_true", help="fail reports without extracted parasitics and a tree")
    arguments = parser.parse_args()

    found = {}
    passed = failed = 0
    for path in arguments.reports:
        try:
            values = read_report(path)
            missing = [key for key in KEYS if key not in values]
            if missing or "done" not in values:
                raise ValueError(f"unfinished, missing {', '.join(missing) or 'its last line'}")
            for key in KEYS[5:]:
                values[key] = float(values[key])
            note = port_note(values)
        except (OSError, ValueError) as error:
            print(f"FAIL report {path}: {error}")
            failed += 1
            continue
        found[(values["mode"], values["corner"])] = values
        print(f"note: {values['mode']} {values['corner']} read {values.get('netlists', '?')}, "
              f"parasitics {values.get('spef') or 'none'}")
        print(f"note: {values['mode']} {values['corner']} {note}")

    for mode in arguments.modes.split(","):
        for corner in arguments.corners.split(","):
            values = found.get((mode, corner))
            if values is None:
                for check in ("setup", "hold"):
                    print(f"FAIL {check} {mode} {corner}: no report")
                    failed += 1
                continue
            basis = f"{values['clocks']} clocks, parasitics {values['parasitics']}"
            estimate = values["parasitics"] != "extracted" or values["clocks"] != "propagated"
            if values["clocks"] == "propagated" and "reference" not in values:
                basis += ", budgets without a reference register"
                estimate = True
            if values["parasitics"] != "none":
                missing, partial = (int(word) for word in values["unannotated"].split())
                basis += f", {missing} drivers unannotated and {partial} partly"
                estimate = estimate or missing or partial
            for check in ("setup", "hold"):
                wns, tns = values[f"{check}_wns"], values[f"{check}_tns"]
                ok = wns >= 0 and not (arguments.routed and estimate)
                note = ", not a sign-off figure" if estimate else ""
                print(f"{'PASS' if ok else 'FAIL'} {check} {mode} {corner}: WNS {wns:.3f} ns, TNS {tns:.3f} ns ({basis}{note})")
                passed += ok
                failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
