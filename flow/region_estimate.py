#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# region_estimate.py
# F0 region density estimate from E0's unit areas
# ----------------------------------------------------------------------------

"""Estimates the cell density of each F0 floorplan region before repair.

The units' logic area comes from a placed database (flow/region_units.tcl,
run on E0's), the regions' free row area from the F0 floorplan log, and the
share of each unit that the floorplan plans for each region from the table
below. Repair, port and scan_en buffers are left out, and so are taps."""

import argparse
import re
import sys

# Share of each unit planned for each region. The page-side buffers lie in
# the north band under their pins, the page-buffer paths in the channels,
# the staging banks half in their channel (kept at 45% by placement) and
# the rest at the channel's south mouth and in the column beside it, the
# map-store logic and the register port in the middle column, and the
# lanes, map copies, NAND-side buffers, delay registers and sequencers in
# the band below the clusters. The read output buffer is the largest unit
# and spreads from the north band into its channel and the east column.
PLAN = {
    "prog_page_buffer_in":  {"north_west": 1.0},
    "prog_page_buffers":    {"prog_cluster": 1.0},
    "prog_staging":         {"prog_cluster": 0.5, "south_west": 0.3, "west_column": 0.2},
    "prog_lanes":           {"south_west": 1.0},
    "prog_copies":          {"south_west": 1.0},
    "prog_nand_buffer":     {"south_west": 1.0},
    "prog_sequencer":       {"south_west": 1.0},
    "prog_map_store":       {"middle_column": 1.0},
    "register_port":        {"middle_column": 1.0},
    "read_map_store":       {"middle_column": 1.0},
    "read_nand_buffer":     {"south_east": 1.0},
    "read_delay":           {"south_east": 1.0},
    "read_lanes":           {"south_east": 1.0},
    "read_copies":          {"south_east": 1.0},
    "read_sequencer":       {"south_east": 1.0},
    "read_staging":         {"read_cluster": 0.5, "south_east": 0.25, "east_column": 0.25},
    "read_page_buffers":    {"read_cluster": 1.0},
    "read_page_buffer_out": {"north_east": 0.6, "east_column": 0.25, "read_cluster": 0.15},
}

# The spares stand on a grid over every region, so they are shared out by
# row area.
SPREAD = {"spares", "unassigned"}

LIMIT_PCT = 60.0


def read_units(path):
    units = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:3] != ["unit", "logic_um2", "repair_um2\n"] and header[:3] != ["unit", "logic_um2", "repair_um2"]:
            sys.exit(f"region_estimate: {path} has no unit table header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"region_estimate: unparsed line in {path}: {line!r}")
            units[fields[0]] = (float(fields[1]), float(fields[2]))
    if not units:
        sys.exit(f"region_estimate: {path} holds no units")
    return units


def read_regions(path):
    pattern = re.compile(r"^floorplan: region (\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+rows\s+([0-9.]+) um2$")
    regions = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                regions[match.group(1)] = float(match.group(6))
    if not regions:
        sys.exit(f"region_estimate: {path} gives no regions")
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, help="unit table of flow/region_units.tcl")
    parser.add_argument("--floorplan-log", required=True, help="log of flow/floorplan_f0.tcl")
    args = parser.parse_args()

    units = read_units(args.units)
    regions = read_regions(args.floorplan_log)

    unknown = sorted(set(units) - set(PLAN) - SPREAD)
    if unknown:
        sys.exit(f"region_estimate: no plan for units {', '.join(unknown)}")
    missing = sorted(set(PLAN) - set(units))
    if missing:
        sys.exit(f"region_estimate: units {', '.join(missing)} are planned but not in {args.units}")
    for unit, shares in PLAN.items():
        if abs(sum(shares.values()) - 1.0) > 1e-9:
            sys.exit(f"region_estimate: the shares of {unit} add up to {sum(shares.values())}")
        for region in shares:
            if region not in regions:
                sys.exit(f"region_estimate: {unit} is planned in {region}, which the floorplan does not give")

    load = {region: 0.0 for region in regions}
    content = {region: [] for region in regions}
    for unit, shares in PLAN.items():
        logic = units[unit][0]
        for region, share in shares.items():
            load[region] += share * logic
            content[region].append((unit, share * logic))
    rows = sum(regions.values())
    for unit in SPREAD & set(units):
        for region, area in regions.items():
            load[region] += units[unit][0] * area / rows

    over = 0
    print(f"{'region':<14} {'rows um2':>9} {'cells um2':>10} {'density':>8}  largest units")
    for region, area in regions.items():
        density = 100.0 * load[region] / area
        largest = ", ".join(f"{unit} {value:.0f}" for unit, value in sorted(content[region], key=lambda item: -item[1])[:3])
        print(f"{region:<14} {area:9.1f} {load[region]:10.1f} {density:7.1f}%  {largest}")
        if density > LIMIT_PCT:
            over += 1
    logic = sum(value[0] for value in units.values())
    repair = sum(value[1] for value in units.values())
    print(f"{'all regions':<14} {rows:9.1f} {logic:10.1f} {100.0 * logic / rows:7.1f}%  "
          f"repair buffers of the source layout {repair:.0f} um2 more ({100.0 * (logic + repair) / rows:.1f}%)")
    if over:
        print(f"FAIL region_estimate: {over} regions above {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS region_estimate: no region above {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
