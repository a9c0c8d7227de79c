#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# d1_design.py
# Design description of the patched D1 sources
# ----------------------------------------------------------------------------

"""Writes the design description of D1 to standard output.

It is design.json with every RTL file and the testbench's own files taken
from the folder of patched copies. The SRAM models, the cases, the
specification and the model stay where they are.
"""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--sources", required=True, help="folder of the patched copies")
parser.add_argument("--bench-files", nargs="+", required=True, help="bench files that are patched")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

design["files"] = [f"{args.sources}/{name}" for name in design["files"]]
design["bench"]["files"] = [
    f"{args.sources}/{name}" if name in args.bench_files else name for name in design["bench"]["files"]
]

missing = [name for name in args.bench_files if f"{args.sources}/{name}" not in design["bench"]["files"]]
if missing:
    sys.exit(f"d1_design: {', '.join(missing)} not among the bench files")

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
