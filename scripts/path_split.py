#!/usr/bin/env python3
"""Cell and wire delay of the worst paths of a timing report, with the Vt of their cells."""
import argparse
import re
import sys

PIN = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def read_paths(text):
    paths = []
    path = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "pins": [], "arrived": False}
            continue
        if path is None:
            continue
        if line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif "data arrival time" in line:
            path["arrived"] = True
        elif not path["arrived"]:
            match = PIN.match(line)
            if match:
                path["pins"].append((float(match.group(1)), match.group(3), match.group(4)))
        slack = SLACK.match(line)
        if slack:
            if not path["pins"] or "end" not in path:
                sys.exit(f"line {number}: a path without pins or endpoint")
            path["slack"] = float(slack.group(1))
            paths.append(path)
            path = None
    if path is not None:
        sys.exit("the last path has no slack line")
    return paths


def split(path):
    cell = wire = 0.0
    flavours = {"R": 0, "L": 0, "SL": 0, "macro": 0}
    previous = None
    for delay, pin, master in path["pins"]:
        instance = pin.rsplit("/", 1)[0]
        if previous == instance:
            cell += delay
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            flavours[vt.group(1) if vt else "macro"] += 1
        elif previous is not None:
            wire += delay
        previous = instance
    return cell, wire, flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    with open(args.report) as handle:
        paths = read_paths(handle.read())
    if not paths:
        sys.exit(f"{args.report}: no path")
    paths.sort(key=lambda path: path["slack"])
    print(f"{'slack':>7} {'cell':>7} {'wire':>6} {'RVT':>4} {'LVT':>4} {'SRAM':>4}  startpoint -> endpoint")
    for path in paths[: args.count]:
        cell, wire, flavours = split(path)
        print(f"{path['slack']:7.1f} {cell:7.1f} {wire:6.1f} {flavours['R']:4d} {flavours['L']:4d} "
              f"{flavours['macro']:4d}  {path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
