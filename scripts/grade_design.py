#!/usr/bin/env python3
"""Design file of a speed grade: another level's design.json with new clock periods."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--clock", action="append", required=True, metavar="PORT=NS")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

for setting in args.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.design} has {len(clocks)} clocks on {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)

print(json.dumps(design, indent=2))
