#!/usr/bin/env python3
"""Each level's Liberty views against sign-off's timing of its routed layout."""

# For each level and corner, one instance of the view is timed in a wrapper
# whose ports are the view's own, under the constraints that sign-off read
# (its effective.sdc: clock, uncertainty, derates, case analysis, drivers,
# loads, budgets and exceptions). Sign-off counts every budget from the clock
# arrival at one register inside the layout (-reference_pin), and the view
# has no such register. So that arrival is folded into each budget as the
# timer takes it: the nominal arrival from sta.tsv, late-derated for -max and
# early-derated for -min, on outputs too, with no pessimism removal.
#
# The wrapper and sign-off then time the same paths against the same budgets,
# so the difference between the wrapper's worst slack and sign-off's worst
# slack in a port group is the error of the view as a chip timer reads it
# (positive: the view is optimistic). That error includes the input driver's
# delay, which the wrapper takes into the pin's whole capacitance at once and
# sign-off into the extracted wire behind the pin. A group's worst ports can
# differ between the two, so each row also gives the spread of the same
# difference port by port. Sign-off lists only the worst path of each
# endpoint, which for an input is its own path wherever a register captures
# the port directly. The clock port is compared on its latest insertion: the
# wrapper's latest clock arrival, to which the timer adds the view's clock
# tree arcs as they stand, against sign-off's latest register arrival, both
# without derates.

import argparse
import csv
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

GROUPS = {
    "ric_part": [
        ("sp_in_*", ["sp_in_*"]),
        ("sp_out_*", ["sp_out_*"]),
        ("ch_in_*", ["ch_in_*"]),
        ("ch_out_*", ["ch_out_*"]),
        ("scan_in", ["scan_in"]),
        ("scan_out", ["scan_out"]),
        ("scan_en", ["scan_en"]),
        ("rst_n", ["rst_n"]),
        ("clk", ["clk"]),
    ],
    "ric_top": [
        ("in_valid/in_data", ["in_valid", "in_data"]),
        ("out_valid/out_data", ["out_valid", "out_data"]),
        ("scan_in", ["scan_in"]),
        ("scan_out", ["scan_out"]),
        ("scan_en", ["scan_en"]),
        ("rst_n", ["rst_n"]),
        ("clk", ["clk"], "not compared: the latest register is inside a partition"),
    ],
}
TCL = Path(__file__).with_suffix(".tcl")
UNCONSTRAINED = 1e29

parser = argparse.ArgumentParser()
parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
parser.add_argument("--cell-lib", required=True, help="the kit's cell Liberty, {corner} for the corner's name")
parser.add_argument("--corner", action="append", required=True, help="SHORT=NAME, as in LEVEL_SHORT.lib and sign-off's NAME")
parser.add_argument("--mode", default="func")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "VIEWS", "SIGNOFF"))
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def base_name(port):
    return port.split("[")[0]


def group_of(level, port):
    for name, patterns, *_ in GROUPS[level]:
        if any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in patterns):
            return name
    return None


def view_ports(path, cell):
    """Bit-level ports of the view's cell and their directions."""
    text = read_text(path)
    if not re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text):
        raise Unreadable(f"{path}: no cell {cell}")
    ports = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[match.group(1)] = match.group(2)
    if not ports:
        raise Unreadable(f"{path}: no pins")
    return ports


def write_wrapper(path, cell, ports):
    widths = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        name, index = (match.group(1), int(match.group(2))) if match else (port, None)
        widths.setdefault(name, [direction, set()])[1].add(index)
    lines = [f"module view_wrapper ({', '.join(widths)});"]
    for name, (direction, indices) in widths.items():
        if indices == {None}:
            lines.append(f"  {direction} {name};")
        elif None in indices or indices != set(range(len(indices))):
            raise Unreadable(f"port {name} of {cell} is neither one bit nor a bus from 0")
        else:
            lines.append(f"  {direction} [{len(indices) - 1}:0] {name};")
    connections = ", ".join(f".{name}({name})" for name in widths)
    lines += [f"  {cell} u_view ({connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def read_signoff(path):
    """Worst slack lines, ports, reference arrivals and sinks of one sign-off timing run."""
    slacks, ports, references, sinks = [], {}, {}, []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "slack":
                delay, check, is_output, slack, endpoint, startpoint = fields[1:7]
                slacks.append((delay, check, is_output == "1", float(slack), endpoint, startpoint))
            elif kind == "port":
                ports[fields[1]] = fields[2]
            elif kind == "reference":
                references[fields[2]] = float(fields[3])
            elif kind == "sink":
                sinks.append(float(fields[3]))
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: unparsed {kind} line")
    if not slacks or not ports:
        raise Unreadable(f"{path}: no slack or port lines")
    return slacks, ports, references, sinks


def logical_lines(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_timing_derate",
        "set_driving_cell", "set_load", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
        "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_input_transition"}


def only_ports(line, ports):
    """The line with ports that the view lacks taken out of its queries, or None if no port is left."""
    def kept(match):
        names = [name for name in match.group(1).split() if name in ports]
        return "[get_ports {%s}]" % " ".join(names) if names else "[get_ports {}]"
    line = re.sub(r"\[get_ports \{([^}]*)\}\]", kept, line)
    return None if "[get_ports {}]" in line else line


def wrapper_constraints(path, references, ports):
    """Sign-off's constraints for the wrapper, the reference arrivals folded into the budgets.
    A port that the view lacks is left out here and fails as a missing port."""
    derates = {}
    kept, case_ports, hold_false_ports = [], set(), set()
    lines = logical_lines(read_text(path))
    for line in lines:
        if line.startswith("set_timing_derate"):
            match = re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", line)
            if not match:
                raise Unreadable(f"{path}: derate that applies to part of the design: {line}")
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise Unreadable(f"{path}: no early and late derates")
    for line in lines:
        command = line.split()[0]
        if command == "current_design":
            continue
        if command in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            reference = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", line)
            side = re.search(r" -(min|max) ", line)
            if not side:
                raise Unreadable(f"{path}: port delay without -min or -max: {line}")
            if reference:
                if reference.group(1) not in references:
                    raise Unreadable(f"{path}: reference {reference.group(1)} has no arrival in sta.tsv")
                shift = references[reference.group(1)] * derates["late" if side.group(1) == "max" else "early"]
                value += shift if command == "set_input_delay" else -shift
                line = line.replace(reference.group(0), "")
            line = re.sub(r"^(\S+) \S+", lambda match: f"{match.group(1)} {value:.6f}", line)
        elif command not in KEPT:
            raise Unreadable(f"{path}: no rule for {command}")
        elif re.search(r"get_(pins|cells|nets)", line):
            raise Unreadable(f"{path}: names an object inside the layout: {line}")
        named = {name for query in re.findall(r"get_ports \{([^}]*)\}", line) for name in query.split()}
        if command == "set_case_analysis":
            case_ports.update(named)
        if command == "set_false_path" and "-hold" in line.split() and "-to" not in line.split():
            hold_false_ports.update(named)
        line = only_ports(line, ports)
        if line is not None:
            kept.append(line)
    # effective.sdc carries no units line. Sign-off's session gives capacitance
    # in fF, so its loads (40 for the 0.040 pF of the project's constraints)
    # would read as pF under the views' own units.
    units = "set_cmd_units -time ns -capacitance fF"
    return "\n".join([units] + kept) + "\n", derates, case_ports, hold_false_ports


def run_wrapper(work, cell_lib, view_lib, sdc_text, cell, ports):
    work.mkdir(parents=True, exist_ok=True)
    write_wrapper(work / "wrapper.v", cell, ports)
    (work / "wrapper.sdc").write_text(sdc_text)
    environment = dict(os.environ, CELL_LIB=cell_lib, VIEW_LIB=str(view_lib), WRAPPER=str(work / "wrapper.v"),
                       WRAPPER_TOP="view_wrapper", WRAPPER_SDC=str(work / "wrapper.sdc"),
                       SLACKS=str(work / "slacks.tsv"), LATENCY=str(work / "latency.rpt"))
    for name in ("slacks.tsv", "latency.rpt"):
        (work / name).unlink(missing_ok=True)
    command = f"{args.timer} {TCL}"
    try:
        with open(work / "session.log", "w") as log:
            status = subprocess.run(command, shell=True, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Unreadable(f"wrapper session timed out after {args.timeout} s, see {work}/session.log")
    log_text = read_text(work / "session.log")
    errors = [line for line in log_text.splitlines() if re.search(r"\bERROR\b|\[WARNING STA", line)]
    if status != 0 or errors:
        raise Unreadable(f"wrapper session exit {status}, {len(errors)} errors or warnings, see {work}/session.log")
    slacks = {}
    for line in read_text(work / "slacks.tsv").splitlines():
        name, direction, setup, hold = line.split("\t")
        slacks[name] = (direction, float(setup), float(hold))
    latency = re.search(r"^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$", read_text(work / "latency.rpt"), re.M)
    if not latency:
        raise Unreadable(f"{work}/latency.rpt: no latency line")
    return slacks, float(latency.group(2))


def worst(values):
    values = [value for value in values if value < UNCONSTRAINED]
    return min(values) if values else None


# (level, corner, group, check, difference in ps, port) of every port compared on its own
PORT_DIFFERENCES = []


def port_spread(wrapper, by_port, members, delay, is_output):
    """Differences (view minus sign-off, ps) of the group's ports, each against its own paths."""
    differences = []
    for port in sorted(members):
        signoff = by_port.get((delay, is_output, port))
        view = wrapper.get(port, (None, UNCONSTRAINED, UNCONSTRAINED))[1 if delay == "max" else 2]
        if signoff is not None and view < UNCONSTRAINED:
            differences.append(((view - signoff) * 1000, port))
    return differences


def compare_corner(level, views, signoff, short, corner):
    """Rows (group, check, view, sign-off, note) and failures of one level and corner."""
    view_lib = Path(views) / f"{level}_{short}.lib"
    timing = Path(signoff) / "timing" / args.mode / corner
    ports = view_ports(view_lib, level)
    slacks, signoff_ports, references, sinks = read_signoff(timing / "sta.tsv")
    sdc_text, derates, case_ports, hold_false_ports = wrapper_constraints(timing / "effective.sdc", references, ports)
    cell_lib = args.cell_lib.format(corner=corner)
    work = Path(args.out) / level / short
    wrapper, view_latency = run_wrapper(work, cell_lib, view_lib, sdc_text, level, ports)

    by_port = {}
    for delay, _, is_output, slack, endpoint, startpoint in slacks:
        key = (delay, is_output, endpoint if is_output else startpoint)
        by_port[key] = min(slack, by_port.get(key, slack))

    rows, failures = [], []
    for port in sorted(set(ports) | set(signoff_ports)):
        if group_of(level, port) is None:
            failures.append(f"{level} {short}: port {port} is in no group")
    for port in sorted(set(ports) ^ set(signoff_ports)):
        side = "view" if port in ports else "sign-off"
        failures.append(f"{level} {short}: port {port} only in the {side}")
    for group, _, *reason in GROUPS[level]:
        members = {port for port in ports if group_of(level, port) == group}
        signoff_members = {port for port in signoff_ports if group_of(level, port) == group}
        if not members or not signoff_members:
            side = "view" if not members else "sign-off"
            failures.append(f"{level} {short}: group {group} missing in the {side}")
            rows.append((group, "ports", None, None, f"missing in the {side}"))
            continue
        if group == "clk":
            signoff_latency = max(sinks) if sinks else None
            if signoff_latency is None:
                failures.append(f"{level} {short}: no clock sinks in sign-off")
            rows.append((group, "insertion", view_latency, signoff_latency, reason[0] if reason else "latest register"))
            continue
        direction = ports[sorted(members)[0]]
        is_output = direction == "output"
        for delay, check in (("max", "setup"), ("min", "hold")):
            view_value = worst(wrapper[port][1 if delay == "max" else 2] for port in members if port in wrapper)
            found = [line for line in slacks if line[0] == delay and line[2] == is_output
                     and (line[4] if is_output else line[5]) in members]
            signoff_value = min(line[3] for line in found) if found else None
            kinds = sorted({line[1] for line in found})
            label = ("output " if is_output else "") + check
            note = "/".join(kind for kind in kinds if kind not in (check, "output " + check))
            differences = port_spread(wrapper, by_port, members, delay, is_output)
            PORT_DIFFERENCES.extend((level, short, group, label, *item) for item in differences)
            if len(differences) > 1:
                (low, low_port), (high, high_port) = min(differences), max(differences)
                spread = f"ports {low:+.0f} ({low_port}) to {high:+.0f} ({high_port})"
                note = f"{note}, {spread}" if note else spread
            if view_value is None and signoff_value is None:
                if members <= case_ports:
                    rows.append((group, label, None, None, "constant by case analysis"))
                    continue
                if check == "hold" and members <= hold_false_ports:
                    rows.append((group, label, None, None, "false path for hold"))
                    continue
            if view_value is None or signoff_value is None:
                side = "view" if view_value is None else "sign-off"
                failures.append(f"{level} {short}: {group} {label} has no path in the {side}")
            rows.append((group, label, view_value, signoff_value, note))
    return rows, failures


def main():
    corners = [item.split("=", 1) for item in args.corner]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table, failures = [], []
    for level, views, signoff in args.level:
        if level not in GROUPS:
            failures.append(f"{level}: no port groups for this level")
            continue
        for short, corner in corners:
            try:
                rows, corner_failures = compare_corner(level, views, signoff, short, corner)
            except Unreadable as error:
                failures.append(f"{level} {short}: {error}")
                continue
            failures += corner_failures
            table += [(level, short, *row) for row in rows]

    def shown(value):
        return "-" if value is None else f"{value:.3f}"

    header = ("level", "corner", "group", "check", "view ns", "sign-off ns", "diff ps", "note")
    lines = []
    for level, short, group, check, view, signoff, note in table:
        compared = view is not None and signoff is not None and not note.startswith("not compared")
        difference = (view - signoff) * 1000 if compared else None
        lines.append((level, short, group, check, view, signoff, difference, note))
    print("%-8s %-6s %-18s %-13s %9s %11s %8s  %s" % header)
    for level, short, group, check, view, signoff, difference, note in lines:
        print("%-8s %-6s %-18s %-13s %9s %11s %8s  %s" % (
            level, short, group, check, shown(view), shown(signoff),
            "-" if difference is None else f"{difference:+.0f}", note))

    print()
    for level, _, _ in args.level:
        compared = [line for line in lines if line[0] == level and line[6] is not None]
        if compared:
            top = max(compared, key=lambda line: abs(line[6]))
            print(f"{level}: worst difference {top[6]:+.0f} ps ({top[1]}, {top[2]}, {top[3]})")
        ports = [item for item in PORT_DIFFERENCES if item[0] == level and item[2] != "rst_n"]
        if ports:
            low, high = min(ports, key=lambda item: item[4]), max(ports, key=lambda item: item[4])
            print(f"{level}: ports from {low[4]:+.0f} ps ({low[1]}, {low[5]} {low[3]}) "
                  f"to {high[4]:+.0f} ps ({high[1]}, {high[5]} {high[3]}), rst_n aside")

    with open(out / "compare_views.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["level", "corner", "group", "check", "view_ns", "signoff_ns", "difference_ps", "note"])
        for line in lines:
            writer.writerow([*line[:4], *("" if value is None else f"{value:.6f}" for value in line[4:6]),
                             "" if line[6] is None else f"{line[6]:.1f}", line[7]])
    print(f"table: {out / 'compare_views.csv'}")

    for failure in failures:
        print(f"FAIL  {failure}")
    passed = sum(1 for line in lines if line[6] is not None or line[7].startswith(("constant", "false")))
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
