#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Design description of a patched copy of the sources. "
                                 "Test data and the flow's constraints stay the project's own.")
parser.add_argument("source", help="folder of the patched copy, relative to the project's root")
parser.add_argument("--design", help="design description to rewrite (default: the copy's own)")
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = args.source.rstrip("/")
design = json.loads(Path(args.design or f"{source}/design.json").read_text())
missing = []


def moved(path):
    target = f"{source}/{path}"
    if not Path(target).exists():
        missing.append(target)
    return target


# SOURCES
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]

# BENCH
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

# SPECIFICATION AND MODEL
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

if missing:
    for path in missing:
        print(f"design_json: {path} is not in the patched copy", file=sys.stderr)
    sys.exit(1)

out = Path(args.out)
partial = out.with_name(out.name + ".new")
partial.write_text(json.dumps(design, indent=2) + "\n")
partial.replace(out)
