#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, against chain lengths traced from its connections."""

import argparse
import os
import re
import shlex
import subprocess
import sys

from netlist import NetlistError, read_lef_pins, read_netlists

BUFFER = re.compile(r"_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"_inv_\d+$")
RESULT = re.compile(r"^SCAN chain (\d+): first known bit after edge (-?\d+), (\d+) of (\d+) bits matched$")


class TraceError(Exception):
    pass


def is_scan_flop(directions, cell):
    pins = directions.get(cell, {})
    return "SCD" in pins and "SCE" in pins and "Q" in pins


def stops(design, directions, net, inverted, out_ports, depth=0):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    if net in out_ports:
        found.append(("port", out_ports[net], inverted))
    if depth > 16:
        return found
    for path, pin in design.loads.get(net, []):
        cell, connections = design.cells[path]
        if pin == "SCD" and is_scan_flop(directions, cell):
            found.append(("flop", path, inverted))
        elif BUFFER.search(cell) or INVERTER.search(cell):
            outputs = [net for name, net in connections.items() if directions[cell].get(name) == "OUTPUT"]
            for output in outputs:
                found += stops(design, directions, output, inverted ^ bool(INVERTER.search(cell)), out_ports, depth + 1)
    return found


def trace(design, directions, chain):
    """Flops of one chain from scan_in to scan_out, and whether the chain inverts."""
    in_ports = {bit: net for net, bit in design.port_nets("input").items()}
    out_ports = design.port_nets("output")
    start = f"scan_in[{chain}]"
    if start not in in_ports:
        raise TraceError(f"no port {start}")
    flops = []
    seen = set()
    net, inverted = in_ports[start], False
    while True:
        found = stops(design, directions, net, inverted, out_ports)
        scan = [item for item in found if item[0] == "flop" or item[1].startswith("scan_out[")]
        if len(scan) != 1:
            where = flops[-1] if flops else start
            what = "ends nowhere" if not scan else "forks to " + ", ".join(item[1] for item in scan[:4])
            raise TraceError(f"chain {chain} {what} after {where}")
        kind, name, inverted = scan[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain} ends at {name}")
            return flops, inverted
        if name in seen:
            raise TraceError(f"chain {chain} loops at {name}")
        seen.add(name)
        flops.append(name)
        cell, connections = design.cells[name]
        q_stops = []
        for pin, flip in (("Q", False), ("Q_N", True)):
            if pin in connections:
                q_stops.append((connections[pin], inverted ^ flip))
        if len(q_stops) == 1:
            net, inverted = q_stops[0]
            continue
        # A flop with both outputs in use goes on through the one that reaches the chain
        reaching = [(net, flip) for net, flip in q_stops
                    if any(item[0] == "flop" or item[1].startswith("scan_out[")
                           for item in stops(design, directions, net, flip, out_ports))]
        if len(reaching) != 1:
            raise TraceError(f"chain {chain}: {len(reaching)} outputs of {name} lead on")
        net, inverted = reaching[0]


def judge(log_text, status, chains):
    results = {}
    for line in log_text.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    passed = failed = 0
    for index, (length, inverted, owner) in enumerate(chains):
        label = f"chain {index} ({owner}, {length} flops{', inverting' if inverted else ''})"
        if index not in results:
            print(f"FAIL {label}: no result in the simulation log")
            failed += 1
            continue
        first, matched, total = results[index]
        ok = first == length and matched == total and total > 0
        known = f"first known bit after edge {first}" if first >= 0 else "no known bit"
        print(f"{'PASS' if ok else 'FAIL'} {label}: {known}, "
              f"{matched} of {total} pattern bits out after exactly {length} edges")
        passed += ok
        failed += not ok
    finished = "SCAN DONE" in log_text
    ok = status == 0 and finished
    print(f"{'PASS' if ok else 'FAIL'} simulation: exit status {status}, "
          f"{'finished' if finished else 'did not finish'}")
    passed += ok
    failed += not ok
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, any order")
    parser.add_argument("--top", required=True, help="module at the top of the netlists")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--chains", type=int, required=True, help="chains on scan_in and scan_out")
    parser.add_argument("--work", required=True, help="folder for the plusargs and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {plusargs} where the chain lengths go")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    passed = failed = 0

    # Chain lengths from the connections
    try:
        directions = read_lef_pins(arguments.lef)
        design = read_netlists(arguments.netlist, arguments.top)
        design.build_loads(directions)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL netlist: {error}")
        print("0 passed, 1 failed")
        return 1
    all_flops = {path for path, (cell, _) in design.cells.items() if is_scan_flop(directions, cell)}
    chains = []
    on_chains = set()
    for index in range(arguments.chains):
        try:
            flops, inverted = trace(design, directions, index)
        except TraceError as error:
            print(f"FAIL chain {index}: {error}")
            failed += 1
            chains.append(None)
            continue
        owner = flops[0].split("/")[0] if flops and "/" in flops[0] else arguments.top
        chains.append((len(flops), inverted, owner))
        on_chains.update(flops)
    missing = len(all_flops - on_chains)
    ok = missing == 0 and all_flops
    print(f"{'PASS' if ok else 'FAIL'} coverage: {len(on_chains)} of {len(all_flops)} scan flops lie on "
          f"the {arguments.chains} chains")
    passed += bool(ok)
    failed += not ok
    if None in chains:
        print(f"note: the simulation was not run, because a chain could not be traced")
        print(f"{passed} passed, {failed + 1} failed")
        return 1

    # Shift simulation
    plusargs = [f"+chains={arguments.chains}"]
    for index, (length, inverted, _) in enumerate(chains):
        plusargs += [f"+length{index}={length}", f"+invert{index}={int(inverted)}"]
    with open(os.path.join(arguments.work, "plusargs.txt"), "w") as stream:
        stream.write("\n".join(plusargs) + "\n")
    command = arguments.simulate.replace("{plusargs}", " ".join(plusargs))
    log_path = os.path.join(arguments.work, "shift.log")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    with open(log_path) as stream:
        log_text = stream.read()
    more_passed, more_failed = judge(log_text, status, chains)
    passed += more_passed
    failed += more_failed
    print(f"log: {log_path}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
