#!/usr/bin/env python3
"""Compares built files with another build's, byte for byte. A SPEF's *DATE line and the dates in a
GDS library's and structures' headers are left out, since each write stamps them."""

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "NEW", "OLD"),
                    help="a file of this build and the file it must equal")
args = parser.parse_args()


# GDSII records that begin with twelve 2-byte date fields: BGNLIB and BGNSTR
GDS_DATED = (0x01, 0x05)


def gds_without_dates(data):
    data = bytearray(data)
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        if data[offset + 2] in GDS_DATED:
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
    return bytes(data)


def content(path):
    data = path.read_bytes()
    if path.suffix == ".spef":
        data = b"".join(line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE"))
    elif path.suffix == ".gds":
        data = gds_without_dates(data)
    return data


passed = failed = 0
for label, new, old in args.pair:
    new, old = Path(new), Path(old)
    missing = [str(path) for path in (new, old) if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print(f"MISSING  {label}: {', '.join(missing)}")
        failed += 1
    elif content(new) == content(old):
        print(f"same     {label}")
        passed += 1
    else:
        print(f"DIFFERS  {label}: {new} and {old}")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
