#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ring_expect.py
# Expected power of F0 with gated ring entries
# ----------------------------------------------------------------------------

"""Estimates F0's sign-off power with the valid/ready buffers' ring entries
behind clock gates, from a sign-off run of the ungated layout: its power by
instance, its hold slack at the ring inputs (flow/ring_hold.tcl), its slews
(make margins) and the share of edges on which each gate's enable is high in
the workload (make ring-duty-f0). Fails when the expectation is above the
threshold."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off folder of the ungated layout")
parser.add_argument("--duty", required=True, help="log of the ring enable run")
parser.add_argument("--hold", required=True, help="ring input slacks of the ungated layout")
parser.add_argument("--slew", required=True, help="sign-off slews of the ungated layout")
parser.add_argument("--threshold-mw", type=float, default=51.30)
parser.add_argument("--hold-margin-ps", type=float, default=7.5)
parser.add_argument("--select-delay-ps", type=float, default=15.0,
                    help="bound on the delay at FF of the load select that the gate removes")
parser.add_argument("--slew-target-ps", type=float, default=71.6)
parser.add_argument("--slew-old-ps", type=float, default=76.0)
parser.add_argument("--gates", type=int, default=5)
args = parser.parse_args()


def fail(message):
    print(f"FAIL ring_expect: {message}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path


folder = Path(args.signoff)
report = json.loads(need(folder / "report.json").read_text())
figures = report.get("figures", {})
power_mw = figures.get("power_mw")
if power_mw is None:
    fail("the sign-off report holds no power_mw")

# ----------------------------------------------------------------------------
# Enable duty
# ----------------------------------------------------------------------------

duty_edges = None
duty = {}
for line in need(args.duty).read_text().splitlines():
    match = re.match(r"^RING edges (\d+)$", line)
    if match:
        duty_edges = int(match.group(1))
        continue
    match = re.match(r"^RING (\S+) (\d+)$", line)
    if match:
        duty[match.group(1)] = int(match.group(2))
if not duty_edges or len(duty) != 5:
    fail(f"the enable log holds {len(duty)} entries and {duty_edges} edges, not 5 entries")

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------

ring = re.compile(r"^(u_\w+\.u_\w+)\.ring\[(\d)\]\[\d+\]")
entries = defaultdict(lambda: {"bits": 0, "dynamic": 0.0, "leakage": 0.0})
sinks = 0
ring_sinks = 0
mean = defaultdict(lambda: [0, 0.0])
with open(need(folder / "power" / "instances.tsv")) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        cell = row["cell"]
        total = float(row["total_w"])
        if re.match(r"^(S?DFF|SDF|DHL|DLL|ICG|fakeram)", cell):
            sinks += 1
        match = ring.match(row["instance"])
        if match:
            entry = entries[f"{match.group(1)}.ring[{match.group(2)}]"]
            entry["bits"] += 1
            entry["dynamic"] += float(row["internal_w"]) + float(row["switching_w"])
            entry["leakage"] += float(row["leakage_w"])
            ring_sinks += 1
        for kind, pattern in (("hold", r"^HB"), ("gate", r"^ICG")):
            if re.match(pattern, cell):
                mean[kind][0] += 1
                mean[kind][1] += total
        if re.match(r"^BUFx", cell) and re.search(r"split|rebuffer|max_|load_slew", row["instance"]):
            mean["repair"][0] += 1
            mean["repair"][1] += total
if set(entries) != set(duty):
    fail(f"ring entries {sorted(entries)} differ from the enable log's {sorted(duty)}")
for kind in ("hold", "gate", "repair"):
    if mean[kind][0] == 0:
        fail(f"no {kind} cell in the power table")
mean_mw = {kind: 1e3 * total / count for kind, (count, total) in mean.items()}

# ----------------------------------------------------------------------------
# Savings by group
# ----------------------------------------------------------------------------

print("ring_expect: entry, bits, enabled edges, power now and gated (mW)")
sequential_saved = 0.0
clock_share = 0.0
for name in sorted(entries):
    entry = entries[name]
    share = duty[name] / duty_edges
    now = 1e3 * (entry["dynamic"] + entry["leakage"])
    gated = 1e3 * (entry["dynamic"] * share + entry["leakage"])
    sequential_saved += now - gated
    clock_share += entry["bits"] * (1.0 - share)
    print(f"ring_expect: {name:<28} {entry['bits']:>4} {100 * share:6.1f}% {now:7.3f} {gated:7.3f}")

clock_mw = figures.get("clock_power_mw")
if clock_mw is None:
    fail("the sign-off report holds no clock_power_mw")
clock_saved = clock_mw * clock_share / sinks

# ----------------------------------------------------------------------------
# Costs
# ----------------------------------------------------------------------------

# Without the load select a ring input loses at most that cell's delay, and
# every input left under the margin is counted at two hold buffers.
short = 0
with open(need(args.hold)) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if len(rows) != sum(entry["bits"] for entry in entries.values()):
    fail(f"{len(rows)} ring inputs in {args.hold}, {ring_sinks} ring flip-flops in the power table")
for row in rows:
    if float(row["hold_ps"]) - args.select_delay_ps < args.hold_margin_ps:
        short += 1
hold_mw = 2 * short * mean_mw["hold"]

nets = set()
with open(need(args.slew)) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if args.slew_target_ps < float(row["slew_ps"]) <= args.slew_old_ps:
            nets.add(row["net"])
repair_mw = len(nets) * mean_mw["repair"]
gate_mw = args.gates * mean_mw["gate"]

expected = power_mw - sequential_saved - clock_saved + hold_mw + repair_mw + gate_mw
print(f"ring_expect: sign-off power of the ungated layout   {power_mw:8.3f} mW")
print(f"ring_expect: sequential, ring entries gated         {-sequential_saved:+8.3f} mW")
print(f"ring_expect: clock, {clock_share:.0f} of {sinks} sinks idle      {-clock_saved:+8.3f} mW")
print(f"ring_expect: hold, {short} ring inputs under the margin {hold_mw:+8.3f} mW")
print(f"ring_expect: repair, {len(nets)} nets between {args.slew_target_ps} and {args.slew_old_ps} ps {repair_mw:+8.3f} mW")
print(f"ring_expect: gates, {args.gates} clock gates             {gate_mw:+8.3f} mW")
print(f"ring_expect: expected                                {expected:8.3f} mW")
if expected > args.threshold_mw:
    fail(f"{expected:.3f} mW expected, above {args.threshold_mw:.2f} mW")
print(f"PASS ring_expect: {expected:.3f} mW expected, {args.threshold_mw - expected:.3f} mW under {args.threshold_mw:.2f} mW")
