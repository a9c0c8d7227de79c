#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_expect.py
# Power groups of a sign-off run scaled to another period
# ----------------------------------------------------------------------------

"""Splits the workload power of a sign-off run into its groups, each into
dynamic power and leakage from the run's instance table, and scales the
dynamic part from the run's clk period to another one. Leakage and the
fixed figures that sign-off adds to SRAMs (power.macro_mw) stay as they
are, and a further fixed addition can be named for the target. A second
run can be set beside it, as measured."""

import argparse
import csv
import json
import os
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro"]


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG") or re.match(r"clk(buf|load)", instance):
        return "clock"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "sequential"
    return "combinational"


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.exists(path):
            sys.exit(f"power_expect: {path} is missing")
    figures = json.load(open(report_path))["figures"]
    needed = ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    for name in needed:
        if name not in figures:
            sys.exit(f"power_expect: {report_path} gives no {name}")

    dynamic = {group: 0.0 for group in GROUPS}
    leakage = {group: 0.0 for group in GROUPS}
    with open(table_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                group = group_of(row["instance"], row["cell"])
                dynamic[group] += 1e3 * (float(row["internal_w"]) + float(row["switching_w"]))
                leakage[group] += 1e3 * float(row["leakage_w"])
            except (KeyError, ValueError):
                sys.exit(f"power_expect: unparsed row in {table_path}: {row}")

    # The instance table holds no power.macro_mw; what the macro group
    # reports beyond the table is that fixed addition.
    for group in GROUPS:
        reported = figures[f"{group}_power_mw"]
        counted = dynamic[group] + leakage[group]
        if group != "macro" and abs(reported - counted) > 0.005:
            sys.exit(f"power_expect: {group} counts {counted:.3f} mW against the report's {reported:.3f} mW")
    added = figures["macro_power_mw"] - dynamic["macro"] - leakage["macro"]
    if added < -0.005:
        sys.exit(f"power_expect: the macro group reports {-added:.3f} mW less than its instances")
    return {"figures": figures, "dynamic": dynamic, "leakage": leakage, "added": added}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of the source run")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the target")
    parser.add_argument("--add-mw", type=float, default=0.0, help="fixed SRAM power that the target adds")
    parser.add_argument("--compare", help="sign-off folder of a run to set beside the estimate")
    parser.add_argument("--compare-add-mw", type=float, default=0.0,
                        help="fixed SRAM power to add to the compared run, so that both hold the same additions")
    args = parser.parse_args()

    source = read_run(args.signoff)
    if "period_clk_ns" not in source["figures"]:
        sys.exit(f"power_expect: {args.signoff}/report.json gives no period_clk_ns")
    scale = source["figures"]["period_clk_ns"] / args.period_ns
    other = read_run(args.compare) if args.compare else None

    print(f"power_expect: dynamic power scaled by {scale:.4f} "
          f"({source['figures']['period_clk_ns']} ns to {args.period_ns} ns), leakage and additions kept")
    print(f"{'group':<14} {'source':>8} {'dynamic':>8} {'leakage':>8} {'expected':>9}"
          + (f" {'compared':>9} {'difference':>10}" if other else ""))
    total = 0.0
    compared_total = 0.0
    for group in GROUPS:
        expected = scale * source["dynamic"][group] + source["leakage"][group]
        if group == "macro":
            expected += source["added"] + args.add_mw
        total += expected
        line = (f"{group:<14} {source['figures'][group + '_power_mw']:8.3f} {source['dynamic'][group]:8.3f} "
                f"{source['leakage'][group]:8.3f} {expected:9.3f}")
        if other:
            measured = other["figures"][group + "_power_mw"] + (args.compare_add_mw if group == "macro" else 0.0)
            compared_total += measured
            line += f" {measured:9.3f} {expected - measured:+10.3f}"
        print(line)
    line = f"{'total':<14} {source['figures']['power_mw']:8.3f} {'':>8} {'':>8} {total:9.3f}"
    if other:
        line += f" {compared_total:9.3f} {total - compared_total:+10.3f}"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
