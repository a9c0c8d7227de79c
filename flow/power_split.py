#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_split.py
# Power by group and SLVT leakage of a sign-off run
# ----------------------------------------------------------------------------

"""Prints the power of a sign-off run by group, from its report.json, and
the leakage of its SLVT cells at TT on the workload, from its per-instance
table, beside the leakage that the same cells would have in LVT. The LVT
figure scales each instance by the ratio of the two flavours' mean leakage
over their Liberty states, so it is an estimate."""

import argparse
import csv
import gzip
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off folder")
parser.add_argument("--library-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
args = parser.parse_args()

folder = Path(args.signoff)
report_file = folder / "report.json"
instance_file = folder / "power" / "instances.tsv"
for path in (report_file, instance_file):
    if not path.is_file():
        sys.exit(f"FAIL power_split: no file {path}")

# Groups
report = json.loads(report_file.read_text())
figures = report.get("figures", report)
groups = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
missing = [name for name in groups if name not in figures]
if missing:
    sys.exit(f"FAIL power_split: {report_file} holds no {', '.join(missing)}")
for name in groups:
    print(f"power_split: {name:24s} {figures[name]:8.3f}")

# Mean leakage of each cell over its states, on VDD, at TT
def mean_leakage(flavour):
    means = {}
    for path in sorted(Path(args.library_dir).glob(f"asap7sc7p5t_*_{flavour}_TT_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell \(", text)[1:]:
            name = block.split(")", 1)[0]
            values = [float(value) for value in re.findall(
                r"leakage_power \(\) \{\s*value : ([0-9.eE+-]+);[^}]*related_pg_pin : VDD;", block)]
            if values:
                means[name] = sum(values) / len(values)
    if not means:
        sys.exit(f"FAIL power_split: no {flavour} TT Liberty under {args.library_dir}")
    return means

slvt_means = mean_leakage("SLVT")
lvt_means = mean_leakage("LVT")

# SLVT cells on the workload
count = 0
slvt_leakage = 0.0
lvt_leakage = 0.0
with open(instance_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        cell = row["cell"]
        if not cell.endswith("_SL") or cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        twin = cell[:-2] + "L"
        if cell not in slvt_means or twin not in lvt_means:
            sys.exit(f"FAIL power_split: no TT leakage of {cell} or {twin}")
        leakage = float(row["leakage_w"])
        count += 1
        slvt_leakage += leakage
        lvt_leakage += leakage * lvt_means[twin] / slvt_means[cell]

print(f"power_split: slvt_cells               {count:8d}")
print(f"power_split: slvt_leakage_mw          {slvt_leakage * 1e3:8.4f}")
print(f"power_split: same_cells_in_lvt_mw     {lvt_leakage * 1e3:8.4f} (estimate)")
print(f"power_split: added_by_slvt_mw         {(slvt_leakage - lvt_leakage) * 1e3:8.4f} (estimate)")
print(f"PASS power_split: {folder}")
