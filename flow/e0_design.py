#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# e0_design.py
# Core clock of the E0 design description
# ----------------------------------------------------------------------------

"""Reads a design description on standard input and writes it with the core
clock's period and target set to E0's, so that the testbench and sign-off run
the core clock at 800 ps."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--clock", default="clk")
parser.add_argument("--period-ns", type=float, default=0.8)
args = parser.parse_args()

design = json.load(sys.stdin)

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"e0_design: {len(clocks)} clocks on port {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
