#!/usr/bin/env python3
"""Writes an eqcheck job for a gate netlist against the reference of 'gatesyn ref'."""

import argparse
import pathlib
import re
import sys

# Findings of 'gatesyn ref' under which an x of the reference may take any value
FREE_VALUE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

# Cells without logic that layout may have added
PHYSICAL_CELLS = re.compile(r"^(sg13g2_fill_\d+|sg13g2_decap_\d+|sg13g2_antennanp)$")


def remove_ports(text, top, ports):
    headers = re.finditer(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S)
    module = next((found for found in headers if found.group(1).strip().lstrip("\\") == top), None)
    if not module:
        sys.exit(f"eqcheck_job: module {top} not found")
    end = text.find("endmodule", module.end())
    header = [name.strip() for name in module.group(2).split(",")]
    body = text[module.end():end]
    for port in ports:
        if port not in header:
            sys.exit(f"eqcheck_job: {top} has no port {port}")
        header.remove(port)
        body, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\1{port};", body)
        if count != 1:
            sys.exit(f"eqcheck_job: no single output declaration of {port}")
    new_header = f"module {module.group(1).strip()}({', '.join(header)});"
    return text[:module.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock seconds")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    for needed in ("ref.v", "ref.v.boxes", "ref.found", "stages"):
        if not (inputs / needed).exists():
            sys.exit(f"eqcheck_job: {inputs / needed} is missing")

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_ports(netlist, args.top, args.remove_port))

    findings = set()
    for line in (inputs / "ref.found").read_text().splitlines():
        if line.strip():
            findings.add(line.split()[0])
    golden_x = "dont_care" if findings & FREE_VALUE_FINDINGS else "free"

    masters = set(re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", netlist, re.M))
    physical = sorted(master for master in masters if PHYSICAL_CELLS.match(master))

    constants = ", ".join(hold.replace("=", ": ") for hold in args.hold)
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
    ]
    if physical:
        job.append(f"ignored_cells: [{', '.join(physical)}]")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"eqcheck_job: {folder / 'job.yaml'} (golden_x {golden_x})")


if __name__ == "__main__":
    main()
