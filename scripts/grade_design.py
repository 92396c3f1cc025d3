#!/usr/bin/env python3
"""Writes a speed grade's design file from the 1.0 GHz block's: the same
sources, bench and macros, with the compute clock's period and target and
the flow's constraints of the grade. The grade's design file is generated
by this script and committed; make check-grade-design compares the two."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("out")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc", required=True)
args = parser.parse_args()

with open(args.base) as handle:
    design = json.load(handle)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    raise SystemExit(f"{args.base}: expected one clk entry, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns
design["flow"]["sdc"] = [args.sdc]
with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
