#!/usr/bin/env python3
"""Spare-cell groups of a routed layout: content, names, ties, keep-outs, the
cover of the logic, and ECO 1 mapped onto the placed groups."""

import argparse
import csv
import re
import sys
from collections import defaultdict

import numpy

import spare_plan

PINS_IN = {
    "inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"],
    "xor2": ["A", "B"], "sdff": ["CLK", "D", "SE", "SI"],
}
PINS_OUT = {"sdff": ["QN"], "tie": ["L"]}
TIE_FANOUT = 12
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--grid", required=True)
    args = parser.parse_args()

    sizes = spare_plan.read_lef_sizes(args.lefs)
    die, cells, rows = spare_plan.read_def(args.def_file, sizes)
    nets = spare_plan.read_nets(args.def_file)
    problems = []

    # groups by name
    content = {kind: (master, count) for kind, master, count in spare_plan.GROUP}
    groups = defaultdict(dict)
    for cell in cells:
        if not cell["name"].startswith("spare_"):
            continue
        found = NAME.match(cell["name"])
        if not found:
            problems.append(f"{cell['name']}: name not spare_<column>_<row>_<kind>")
            continue
        column, row, kind, index = found.groups()
        if kind not in content:
            problems.append(f"{cell['name']}: unknown kind {kind}")
            continue
        if cell["master"] != content[kind][0]:
            problems.append(f"{cell['name']}: {cell['master']}, expected {content[kind][0]}")
        if not cell["master"].endswith("_ASAP7_75t_R"):
            problems.append(f"{cell['name']}: {cell['master']} is not RVT")
        groups[(int(column), int(row))][(kind, index)] = cell

    points = {}
    with open(args.grid) as handle:
        for record in csv.DictReader(handle):
            points[(int(record["column"]), int(record["row"]))] = (float(record["x_um"]), float(record["y_um"]))
    for key in sorted(set(groups) - set(points)):
        problems.append(f"group {key[0]}_{key[1]} has no grid point")
    for key in sorted(points):
        members = groups.get(key, {})
        for kind, (master, count) in content.items():
            have = sorted(index for k, index in members if k == kind)
            want = [None] if count == 1 else [str(i) for i in range(count)]
            if have != want:
                problems.append(f"group {key[0]}_{key[1]}: {kind} {have}, expected {want}")

    # ties: every input on a tie of its own group, no rail, outputs open
    pin_net = {}
    for (section, name), pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                if section == "SPECIALNETS" and pin not in ("VDD", "VSS"):
                    problems.append(f"{inst}/{pin} is on supply net {name}")
                if section == "NETS":
                    pin_net[(inst, pin)] = name
    spare_cells = {c["name"]: c for c in cells if c["name"].startswith("spare_")}
    tie_loads = defaultdict(int)
    for name, cell in spare_cells.items():
        kind = NAME.match(name).group(3) if NAME.match(name) else None
        for pin in PINS_IN.get(kind, []):
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name}/{pin} floats")
                continue
            drivers = [(inst, p) for inst, p in nets[("NETS", net)] if p == "L"]
            if len(drivers) != 1 or NAME.match(drivers[0][0]) is None or NAME.match(drivers[0][0]).group(3) != "tie":
                problems.append(f"{name}/{pin} is on {net}, not on one tie cell")
                continue
            if NAME.match(drivers[0][0]).group(1, 2) != NAME.match(name).group(1, 2):
                problems.append(f"{name}/{pin} is tied from another group ({drivers[0][0]})")
            tie_loads[drivers[0][0]] += 1
        for pin in ["Y"] + PINS_OUT.get(kind, []):
            net = pin_net.get((name, pin))
            if net is not None and kind != "tie" and len(nets[("NETS", net)]) > 1:
                problems.append(f"{name}/{pin} drives {net}")
        if kind == "tie":
            net = pin_net.get((name, "L"))
            loads = [(i, p) for i, p in nets.get(("NETS", net), []) if i != name] if net else []
            if any(not i.startswith("spare_") for i, p in loads):
                problems.append(f"{name} drives cells outside the spares on {net}")
    for name, count in tie_loads.items():
        if count > TIE_FANOUT:
            problems.append(f"{name} drives {count} inputs, over {TIE_FANOUT}")
    unused_ties = [n for n, c in spare_cells.items() if NAME.match(n) and NAME.match(n).group(3) == "tie" and tie_loads[n] == 0]
    for name in unused_ties:
        problems.append(f"{name} drives no input")

    # keep-outs
    macros = [c for c in cells if spare_plan.is_macro(c)]
    for box in spare_plan.keepouts(macros):
        for name, cell in spare_cells.items():
            if cell["x0"] < box[2] and cell["x1"] > box[0] and cell["y0"] < box[3] and cell["y1"] > box[1]:
                problems.append(f"{name} in the keep-out of {box[4]}")

    # cover, from the middle of each placed group
    centres = {}
    for key, members in groups.items():
        x0 = min(c["x0"] for c in members.values())
        x1 = max(c["x1"] for c in members.values())
        y0 = min(c["y0"] for c in members.values())
        y1 = max(c["y1"] for c in members.values())
        centres[key] = ((x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
    complete = [{"column": k[0], "row": k[1], "x": v[0], "y": v[1]} for k, v in centres.items()]
    logic = [c for c in cells if not spare_plan.is_macro(c) and not spare_plan.is_physical(c)
             and not c["name"].startswith("spare_")]
    if not complete:
        problems.append("no spare group in the layout")
    else:
        worst, over = spare_plan.cover(complete, logic)
        for distance, name, here in sorted(over, reverse=True)[:10]:
            problems.append(f"{name} at ({here[0]:.2f}, {here[1]:.2f}) is {distance:.2f} um from a group")
        if over:
            problems.append(f"{len(over)} logic cells over {spare_plan.COVER:.0f} um from a group")
        offsets = [abs(v[0] - points[k][0]) + abs(v[1] - points[k][1]) for k, v in centres.items() if k in points]
        print(f"spare_check: {len(centres)} groups, {len(spare_cells)} spare cells, "
              f"largest group {max(v[2] for v in centres.values()):.2f} x {max(v[3] for v in centres.values()):.2f} um, "
              f"centre up to {max(offsets):.2f} um from its point")
        print(f"spare_check: {len(logic)} logic cells, farthest {worst[0]:.2f} um from a group centre ({worst[1]})")

        # the same cover kind by kind, from the cells themselves, for the record
        logic_xy = numpy.array([spare_plan.centre(c) for c in logic])
        for kind in content:
            places = numpy.array([spare_plan.centre(c) for key, members in groups.items()
                                  for (k, _), c in members.items() if k == kind])
            nearest = numpy.full(len(logic_xy), numpy.inf)
            for place in places:
                nearest = numpy.minimum(nearest, numpy.abs(logic_xy - place).sum(axis=1))
            print(f"spare_check: farthest logic cell from a spare {kind}: {nearest.max():.2f} um, "
                  f"{int((nearest > spare_plan.COVER).sum())} cells over {spare_plan.COVER:.0f} um")
        area = sum((c["x1"] - c["x0"]) * (c["y1"] - c["y0"]) for c in spare_cells.values())
        logic_area = sum((c["x1"] - c["x0"]) * (c["y1"] - c["y0"]) for c in logic)
        print(f"spare_check: spare area {area:.1f} um2, {100 * area / logic_area:.2f}% of {logic_area:.1f} um2 of logic cells")

        # ECO 1 on the placed groups, if the layout still carries its cells
        if any(c["name"].startswith("eco1_") for c in cells):
            units = spare_plan.change_units(cells, spare_plan.read_nets(args.def_file), "eco1_")
            mapping = spare_plan.map_change(complete, units)
            farthest = max(m["distance"] for m in mapping)
            inputs = max(m["input_reach"] for m in mapping)
            print(f"spare_check: ECO 1 mapped onto the placed groups, farthest {farthest:.2f} um from its flop, "
                  f"inputs within {inputs:.2f} um")
            if max(farthest, inputs) > spare_plan.REACH:
                problems.append(f"ECO 1 reaches {max(farthest, inputs):.2f} um, over {spare_plan.REACH:.0f} um")

    for problem in problems[:40]:
        print(f"spare_check: FAIL {problem}")
    if problems:
        print(f"spare_check: FAIL, {len(problems)} problems")
        sys.exit(1)
    print(f"spare_check: pass, {len(points)} complete groups, ties within {TIE_FANOUT} inputs, outputs open")


if __name__ == "__main__":
    main()
