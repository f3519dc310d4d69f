#!/usr/bin/env python3
"""Parasitics of a level with its metal fill, per corner, as an estimate beside the sign-off's."""

import argparse
import re
import sys

HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
NUMBER = re.compile(r"^-?[0-9.]+(e[-+]?[0-9]+)?$", re.I)
# Net-to-net differences below this are the printed digits, not geometry
SAME_PF = 1e-6
FILL_NET = "FILL_ESTIMATE"


class SpefError(Exception):
    pass


class Spef:
    """One SPEF as OpenROAD writes it: its header, name map, and each net's total and coupling entries."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.totals = {}
        self.couplings = {}
        self.grounded = {}
        section = None
        net = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                where = f"{path} line {number}"
                if not words:
                    continue
                key = words[0]
                if key in HEADER:
                    self.header[key] = line.rstrip("\n")
                elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*D_NET" and len(words) == 3 and NUMBER.match(words[2]):
                    net = self.name(words[1], where)
                    self.totals[net] = float(words[2])
                    self.couplings[net] = 0
                    self.grounded[net] = 0.0
                    section = key
                elif key == "*END" and net is not None:
                    net = None
                    section = None
                elif section == "*NAME_MAP" and re.match(r"^\*\d+$", key) and len(words) == 2:
                    self.names[key] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    pass
                elif section == "*CONN" and key in ("*I", "*P"):
                    pass
                elif section == "*CAP" and key.isdigit() and len(words) in (3, 4) and NUMBER.match(words[-1]):
                    if len(words) == 4:
                        self.couplings[net] += 1
                    else:
                        self.grounded[net] += float(words[2])
                elif section == "*RES" and key.isdigit() and len(words) == 4 and NUMBER.match(words[3]):
                    pass
                else:
                    raise SpefError(f"{where}: unparsed line: {line.strip()[:80]}")
        if net is not None:
            raise SpefError(f"{path}: net {net} has no *END")
        unit = self.header.get("*C_UNIT", "").split()
        if len(unit) != 3 or not NUMBER.match(unit[1]) or unit[2].upper() not in UNITS:
            raise SpefError(f"{path}: unparsed or missing *C_UNIT line")
        self.scale = float(unit[1]) * UNITS[unit[2].upper()]
        if not self.totals:
            raise SpefError(f"{path}: no nets")

    def name(self, word, where):
        if word.startswith("*"):
            if word not in self.names:
                raise SpefError(f"{where}: {word} is not in the name map")
            return self.names[word]
        return word

    def total_pf(self):
        return self.scale * sum(self.totals.values())


def write_corner(filled, reference, out, label):
    """The filled extraction with the sign-off's corner scaling, from that corner's C_UNIT."""
    with open(filled.path) as source, open(out, "w") as target:
        for line in source:
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if key == "*C_UNIT":
                line = reference.header["*C_UNIT"] + "\n"
            elif key == "*PROGRAM":
                line = f'*PROGRAM "OpenROAD, {label}"\n'
            target.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plain", required=True, help="own extraction of the routed level, without fill")
    parser.add_argument("--filled", required=True, help="own extraction with the fill as grounded shapes")
    parser.add_argument("--reference", required=True, help="the sign-off's SPEF that --plain must reproduce")
    parser.add_argument("--corner", action="append", default=[], metavar="SIGNOFF_SPEF:OUT",
                        help="a sign-off corner SPEF, whose scaling the estimate of that corner takes, and the estimate")
    parser.add_argument("--net", action="append", default=[], help="a net whose figures are printed")
    parser.add_argument("--top-nets", type=int, default=5)
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, name, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {arguments.level} {name}: {detail}")
        passed += ok
        failed += not ok

    try:
        plain = Spef(arguments.plain)
        filled = Spef(arguments.filled)
        reference = Spef(arguments.reference)
        corners = []
        for pair in arguments.corner:
            spef, _, out = pair.partition(":")
            if not out:
                raise SpefError(f"--corner {pair}: no output named")
            corners.append((Spef(spef), out))
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL {arguments.level} inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    # The own extraction must be the sign-off's before the fill is added to it
    differing = sorted(net for net in set(plain.totals) | set(reference.totals)
                       if abs(plain.scale * plain.totals.get(net, -1.0)
                              - reference.scale * reference.totals.get(net, -1.0)) > SAME_PF)
    item(not differing, "reproduces sign-off",
         f"{len(plain.totals)} nets, {plain.total_pf():.3f} pF, against {len(reference.totals)} nets, "
         f"{reference.total_pf():.3f} pF in {reference.path}"
         + (f"; {len(differing)} nets differ, such as {', '.join(differing[:3])}" if differing else ""))

    # Fill that the extraction did not see leaves every net as it was
    gained = filled.total_pf() - plain.total_pf()
    changed = sum(1 for net in plain.totals if abs(filled.totals.get(net, 0.0) - plain.totals[net]) * plain.scale > SAME_PF)
    lost = sorted(set(plain.totals) - set(filled.totals))
    item(gained > 0 and changed > 0 and not lost and FILL_NET not in filled.totals, "fill seen",
         f"wire capacitance {plain.total_pf():.3f} pF without fill, {filled.total_pf():.3f} pF with it "
         f"({gained:+.3f} pF, {100 * gained / plain.total_pf():+.2f}%), {changed} of {len(plain.totals)} nets changed"
         + (f"; nets missing with fill: {', '.join(lost[:3])}" if lost else "")
         + (f"; the fill is extracted as net {FILL_NET}" if FILL_NET in filled.totals else ""))

    drops = sorted((filled.totals.get(net, 0.0) - plain.totals[net]) * plain.scale for net in plain.totals)
    lower = [drop for drop in drops if drop < -SAME_PF]
    print(f"note: {arguments.level} {len(lower)} nets have less capacitance with fill"
          + (f", by at most {-1000 * lower[0]:.2f} fF" if lower else ""))
    rises = sorted(plain.totals, key=lambda net: filled.totals.get(net, 0.0) - plain.totals[net], reverse=True)
    for net in rises[:arguments.top_nets] + arguments.net:
        if net not in plain.totals or net not in filled.totals:
            item(False, f"net {net}", "not in both extractions")
            continue
        before, after = plain.scale * plain.totals[net], filled.scale * filled.totals[net]
        print(f"note: {arguments.level} net {net}: {1000 * before:.2f} fF without fill "
              f"({plain.couplings[net]} coupling entries, {1000 * plain.scale * plain.grounded[net]:.2f} fF grounded), "
              f"{1000 * after:.2f} fF with it ({filled.couplings[net]} coupling entries, "
              f"{1000 * filled.scale * filled.grounded[net]:.2f} fF grounded), {100 * (after - before) / before if before else 0.0:+.1f}%")

    for spef, out in corners:
        # The estimate takes the corner's scaling alone, so the corner must be the nominal
        # extraction under another unit
        rescaled = [net for net in reference.totals if spef.totals.get(net) != reference.totals[net]]
        if rescaled or len(spef.totals) != len(reference.totals):
            item(False, f"estimate {out}", f"{spef.path} is not {reference.path} under another *C_UNIT "
                 f"({len(rescaled)} nets differ, such as {', '.join(rescaled[:3]) or 'none'})")
            continue
        label = f"metal fill estimate: fill coupling grounded, {spef.header['*C_UNIT'].split(None, 1)[1]} a unit as {spef.path}"
        try:
            write_corner(filled, spef, out, label)
        except OSError as error:
            item(False, f"estimate {out}", str(error))
            continue
        item(True, f"estimate {out}",
             f"{spef.scale * sum(filled.totals.values()):.3f} pF, sign-off {spef.total_pf():.3f} pF (an estimate, not a sign-off figure)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
