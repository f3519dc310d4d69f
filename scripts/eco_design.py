#!/usr/bin/env python3
"""Points a patched copy's design file at the copy's own RTL, bench and model."""

import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="the copy, as a path from the project's root")
parser.add_argument("design", help="the copy's design file, rewritten in place")
args = parser.parse_args()

path = Path(args.design)
design = json.loads(path.read_text())
folder = args.folder.rstrip("/")


def moved(name):
    if not (Path(folder) / name).exists():
        raise SystemExit(f"{name} is not in {folder}")
    return f"{folder}/{name}"


# Sign-off reads these paths from the project's root. Constraints, the
# specification and the flow stay the tree's.
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"{path}: {len(design['files'])} RTL files, bench and model in {folder}")
