#!/usr/bin/env python3
"""Spare-cell groups of a routed layout: content, names, ties, keep-outs, the
cover of the logic, and ECO 1 mapped onto the placed groups. With the list of
spares that a metal-only ECO takes, also the taken and untaken spares against
the layout that the ECO started from."""

import argparse
import csv
import os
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
SHOWN = 20


def kind_of(name):
    found = NAME.match(name)
    return found.group(3) if found else None


def group_of(name):
    found = NAME.match(name)
    return found.group(1, 2) if found else None


def read_lef_pins(paths):
    """Signal pin directions by master."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def read_ports(path):
    """Port directions from the PINS section."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^PINS \d+ ;", text, re.M)
    if not start:
        sys.exit(f"spare_check: no PINS section in {path}")
    ports = {}
    for statement in text[start.end():text.index("END PINS", start.end())].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        found = re.match(r"- (\S+) .*?\+ DIRECTION (\w+)", statement, re.S)
        if not found:
            sys.exit(f"spare_check: unparsed pin in {path}: {statement[:80]}")
        ports[found.group(1).replace("\\", "")] = found.group(2)
    return ports


class Layout:
    """Cells and connections of one DEF, with the role of every pin on a net."""

    def __init__(self, path, sizes, directions, cells=None, nets=None):
        if cells is None:
            _, cells, _ = spare_plan.read_def(path, sizes)
            nets = spare_plan.read_nets(path)
        self.cells = {c["name"]: c for c in cells}
        self.nets = {name: pins for (section, name), pins in nets.items() if section == "NETS"}
        self.ports = read_ports(path)
        self.directions = directions
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def role(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "driver", "OUTPUT": "load"}.get(self.ports.get(pin))
        master = self.cells[inst]["master"] if inst in self.cells else None
        return {"OUTPUT": "driver", "INPUT": "load"}.get(self.directions.get(master, {}).get(pin))

    def split(self, net):
        """Drivers, loads and pins of unknown direction of a net."""
        parts = {"driver": [], "load": [], None: []}
        for inst, pin in self.nets.get(net, []):
            parts[self.role(inst, pin)].append((inst, pin))
        return parts["driver"], parts["load"], parts[None]

    def outputs(self, name):
        master = self.cells[name]["master"]
        return [pin for pin, way in self.directions.get(master, {}).items() if way == "OUTPUT"]

    def source(self, name, pin):
        """What drives an input pin, as a short text."""
        net = self.pin_net.get((name, pin))
        if net is None:
            return "nothing"
        drivers, _, _ = self.split(net)
        if len(drivers) != 1:
            return f"{net} with {len(drivers)} drivers"
        inst, driver_pin = drivers[0]
        return inst if kind_of(inst) == "tie" else f"{net} from {inst}/{driver_pin}"


def check_list(taken, layout, add):
    for name, entry in taken.items():
        kind = kind_of(name)
        if name not in layout.cells:
            add("list", f"{name} (line {entry['line']}) is not in the layout")
        elif kind == "tie" or kind not in PINS_IN:
            add("list", f"{name} is a {kind} cell, which can't be taken")
        else:
            for pin in entry["tied"]:
                if pin not in PINS_IN[kind]:
                    add("list", f"{name} has no input {pin}")


def check_taken(taken, layout, start, add):
    for name, entry in sorted(taken.items()):
        kind = kind_of(name)
        if name not in layout.cells or kind not in PINS_IN:
            continue
        cell, before = layout.cells[name], start.cells.get(name)
        if before is None:
            add("taken", f"{name} is not in the start layout")
        elif (cell["master"], cell["x0"], cell["y0"], cell["orient"]) != \
                (before["master"], before["x0"], before["y0"], before["orient"]):
            add("taken", f"{name} is {cell['master']} at ({cell['x0']}, {cell['y0']}) {cell['orient']}, "
                         f"was {before['master']} at ({before['x0']}, {before['y0']}) {before['orient']}")

        for pin in PINS_IN[kind]:
            net = layout.pin_net.get((name, pin))
            if net is None:
                add("taken", f"{name}/{pin} floats")
                continue
            drivers, _, unknown = layout.split(net)
            for inst, other in unknown:
                add("taken", f"{name}/{pin}: no direction for {inst}/{other} on {net}")
            if len(drivers) != 1:
                add("taken", f"{name}/{pin} is on {net} with {len(drivers)} drivers")
                continue
            inst, driver_pin = drivers[0]
            master = layout.cells[inst]["master"] if inst in layout.cells else ""
            if pin in entry["tied"]:
                if kind_of(inst) != "tie":
                    add("taken", f"{name}/{pin} is listed as tied but is on {net} from {inst}/{driver_pin}")
                elif group_of(inst) != group_of(name):
                    add("taken", f"{name}/{pin} is tied from another group ({inst})")
            elif kind_of(inst) == "tie":
                add("taken", f"{name}/{pin} is still tied ({inst})")
            elif master.startswith("TIE"):
                add("taken", f"{name}/{pin} is on tie cell {inst}")
            elif inst.startswith("spare_") and inst not in taken:
                add("taken", f"{name}/{pin} is driven by {inst}, which is not taken")

        for pin in layout.outputs(name):
            net = layout.pin_net.get((name, pin))
            drivers, loads, unknown = layout.split(net) if net else ([], [], [])
            if not loads:
                add("taken", f"{name}/{pin} is open")
            if len(drivers) > 1:
                add("taken", f"{name}/{pin} shares {net} with {len(drivers) - 1} other drivers")
            for inst, other in unknown:
                add("taken", f"{name}/{pin}: no direction for {inst}/{other} on {net}")


def check_untaken(taken, layout, start, add):
    spares_now = {n for n in layout.cells if n.startswith("spare_")}
    spares_before = {n for n in start.cells if n.startswith("spare_")}
    for name in sorted(spares_now - spares_before):
        add("untaken", f"{name} is not in the start layout")
    for name in sorted(spares_before - set(taken)):
        if name not in layout.cells:
            add("untaken", f"{name} of the start layout is missing")
            continue
        cell, before = layout.cells[name], start.cells[name]
        if (cell["master"], cell["x0"], cell["y0"], cell["orient"]) != \
                (before["master"], before["x0"], before["y0"], before["orient"]):
            add("untaken", f"{name} is {cell['master']} at ({cell['x0']}, {cell['y0']}) {cell['orient']}, "
                           f"was {before['master']} at ({before['x0']}, {before['y0']}) {before['orient']}")
        kind = kind_of(name)
        if kind == "tie":
            continue
        for pin in PINS_IN.get(kind, []):
            now, then = layout.source(name, pin), start.source(name, pin)
            if now != then:
                add("untaken", f"{name} is not taken but connected: {pin} on {now}, was on {then}")
        for pin in layout.outputs(name):
            net = layout.pin_net.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                add("untaken", f"{name} is not taken but connected: {pin} drives {net}")


def check_tie_cells(layout, add):
    unused = 0
    ties = sorted(n for n in layout.cells if kind_of(n) == "tie")
    for name in ties:
        net = layout.pin_net.get((name, "L"))
        pins = [p for p in layout.nets.get(net, []) if p != (name, "L")] if net else []
        if not pins:
            unused += 1
        for inst, pin in pins:
            if inst == "PIN" or group_of(inst) != group_of(name) or layout.role(inst, pin) != "load":
                add("ties", f"{name} drives {inst}/{pin} on {net}, which is not an input of its own group")
        if len(pins) > TIE_FANOUT:
            add("ties", f"{name} drives {len(pins)} inputs, over {TIE_FANOUT}")
    return len(ties), unused


def cover_left(groups, taken, logic_xy, content, left_path):
    """Cover of the logic by the untaken spares, kind by kind, and the
    spares left in each group."""
    kinds = [kind for kind in content if kind != "tie"]
    for kind in kinds:
        places = numpy.array([spare_plan.centre(c) for members in groups.values()
                              for (k, _), c in members.items() if k == kind and c["name"] not in taken])
        if not len(places):
            print(f"spare_check: no untaken spare {kind} left")
            continue
        nearest = numpy.full(len(logic_xy), numpy.inf)
        for place in places:
            nearest = numpy.minimum(nearest, numpy.abs(logic_xy - place).sum(axis=1))
        print(f"spare_check: farthest logic cell from an untaken spare {kind}: {nearest.max():.2f} um, "
              f"{int((nearest > spare_plan.COVER).sum())} cells over {spare_plan.COVER:.0f} um")

    counts = {key: {kind: sum(1 for (k, _), c in members.items() if k == kind and c["name"] not in taken)
                    for kind in kinds} for key, members in groups.items()}
    total = {kind: sum(count[kind] for count in counts.values()) for kind in kinds}
    placed = {kind: sum(1 for members in groups.values() for k, _ in members if k == kind) for kind in kinds}
    touched = sum(1 for key, members in groups.items() if any(c["name"] in taken for c in members.values()))
    print("spare_check: spares left: " + ", ".join(f"{kind} {total[kind]} of {placed[kind]}" for kind in kinds)
          + f", {touched} of {len(groups)} groups partly taken")
    if left_path:
        with open(left_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group"] + kinds)
            for key in sorted(counts):
                writer.writerow([f"{key[0]}_{key[1]}"] + [counts[key][kind] for kind in kinds])
            writer.writerow(["total"] + [total[kind] for kind in kinds])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--grid", required=True)
    parser.add_argument("--taken", help="CSV of the spares that the ECO takes (spare, tied, function)")
    parser.add_argument("--start", help="DEF of the layout that the ECO started from")
    parser.add_argument("--left", help="CSV to write the spares left, kind by kind and group by group")
    args = parser.parse_args()
    if bool(args.taken) != bool(args.start):
        parser.error("--taken and --start go together")
    if args.left and not args.taken:
        parser.error("--left needs --taken")
    for path in [args.def_file, args.grid] + args.lefs + ([args.taken, args.start] if args.taken else []):
        if not os.path.isfile(path):
            print(f"spare_check: FAIL cannot read {path}")
            sys.exit(1)

    sizes = spare_plan.read_lef_sizes(args.lefs)
    die, cells, rows = spare_plan.read_def(args.def_file, sizes)
    nets = spare_plan.read_nets(args.def_file)
    problems = []

    def add(check, text):
        problems.append((check, text))

    # taken spares and the start layout
    eco = bool(args.taken)
    taken = {}
    if eco:
        taken, listed = spare_plan.read_taken(args.taken)
        for text in listed:
            add("list", text)
        directions = read_lef_pins(args.lefs)
        layout = Layout(args.def_file, sizes, directions, cells, nets)
        start = Layout(args.start, sizes, directions)

    # groups by name
    content = {kind: (master, count) for kind, master, count in spare_plan.GROUP}
    groups = defaultdict(dict)
    for cell in cells:
        if not cell["name"].startswith("spare_"):
            continue
        found = NAME.match(cell["name"])
        if not found:
            add("groups", f"{cell['name']}: name not spare_<column>_<row>_<kind>")
            continue
        column, row, kind, index = found.groups()
        if kind not in content:
            add("groups", f"{cell['name']}: unknown kind {kind}")
            continue
        if cell["master"] != content[kind][0]:
            add("groups", f"{cell['name']}: {cell['master']}, expected {content[kind][0]}")
        if not cell["master"].endswith("_ASAP7_75t_R"):
            add("groups", f"{cell['name']}: {cell['master']} is not RVT")
        groups[(int(column), int(row))][(kind, index)] = cell

    points = {}
    with open(args.grid) as handle:
        for record in csv.DictReader(handle):
            points[(int(record["column"]), int(record["row"]))] = (float(record["x_um"]), float(record["y_um"]))
    for key in sorted(set(groups) - set(points)):
        add("groups", f"group {key[0]}_{key[1]} has no grid point")
    for key in sorted(points):
        members = groups.get(key, {})
        for kind, (master, count) in content.items():
            have = sorted(index for k, index in members if k == kind)
            want = [None] if count == 1 else [str(i) for i in range(count)]
            if have != want:
                add("groups", f"group {key[0]}_{key[1]}: {kind} {have}, expected {want}")

    # ties: every input on a tie of its own group, no rail, outputs open
    pin_net = {}
    for (section, name), pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                if section == "SPECIALNETS" and pin not in ("VDD", "VSS"):
                    add("ties", f"{inst}/{pin} is on supply net {name}")
                if section == "NETS":
                    pin_net[(inst, pin)] = name
    spare_cells = {c["name"]: c for c in cells if c["name"].startswith("spare_")}
    tie_loads = defaultdict(int)
    for name, cell in spare_cells.items():
        if name in taken:
            continue
        kind = NAME.match(name).group(3) if NAME.match(name) else None
        for pin in PINS_IN.get(kind, []):
            net = pin_net.get((name, pin))
            if net is None:
                add("ties", f"{name}/{pin} floats")
                continue
            drivers = [(inst, p) for inst, p in nets[("NETS", net)] if p == "L"]
            if len(drivers) != 1 or NAME.match(drivers[0][0]) is None or NAME.match(drivers[0][0]).group(3) != "tie":
                add("ties", f"{name}/{pin} is on {net}, not on one tie cell")
                continue
            if NAME.match(drivers[0][0]).group(1, 2) != NAME.match(name).group(1, 2):
                add("ties", f"{name}/{pin} is tied from another group ({drivers[0][0]})")
            tie_loads[drivers[0][0]] += 1
        for pin in ["Y"] + PINS_OUT.get(kind, []):
            net = pin_net.get((name, pin))
            if net is not None and kind != "tie" and len(nets[("NETS", net)]) > 1:
                add("ties", f"{name}/{pin} drives {net}")
        if kind == "tie":
            net = pin_net.get((name, "L"))
            loads = [(i, p) for i, p in nets.get(("NETS", net), []) if i != name] if net else []
            if any(not i.startswith("spare_") for i, p in loads):
                add("ties", f"{name} drives cells outside the spares on {net}")
    for name, count in tie_loads.items():
        if count > TIE_FANOUT:
            add("ties", f"{name} drives {count} inputs, over {TIE_FANOUT}")
    if eco:
        tie_count, unused_count = check_tie_cells(layout, add)
    else:
        unused_ties = [n for n, c in spare_cells.items() if NAME.match(n) and NAME.match(n).group(3) == "tie" and tie_loads[n] == 0]
        for name in unused_ties:
            add("ties", f"{name} drives no input")

    # keep-outs
    macros = [c for c in cells if spare_plan.is_macro(c)]
    for box in spare_plan.keepouts(macros):
        for name, cell in spare_cells.items():
            if cell["x0"] < box[2] and cell["x1"] > box[0] and cell["y0"] < box[3] and cell["y1"] > box[1]:
                add("keep-outs", f"{name} in the keep-out of {box[4]}")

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
    worst = None
    if not complete:
        add("cover", "no spare group in the layout")
    else:
        worst, over = spare_plan.cover(complete, logic)
        for distance, name, here in sorted(over, reverse=True)[:10]:
            add("cover", f"{name} at ({here[0]:.2f}, {here[1]:.2f}) is {distance:.2f} um from a group")
        if over:
            add("cover", f"{len(over)} logic cells over {spare_plan.COVER:.0f} um from a group")
        offsets = [abs(v[0] - points[k][0]) + abs(v[1] - points[k][1]) for k, v in centres.items() if k in points]
        print(f"spare_check: {len(centres)} groups, {len(spare_cells)} spare cells, "
              f"largest group {max(v[2] for v in centres.values()):.2f} x {max(v[3] for v in centres.values()):.2f} um, "
              f"centre up to {max(offsets):.2f} um from its point")
        print(f"spare_check: {len(logic)} logic cells, farthest {worst[0]:.2f} um from a group centre ({worst[1]})")

        # the same cover kind by kind, from the cells themselves, for the
        # record, and with an ECO from the spares that it leaves
        logic_xy = numpy.array([spare_plan.centre(c) for c in logic])
        if eco:
            cover_left(groups, taken, logic_xy, content, args.left)
        else:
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
                add("cover", f"ECO 1 reaches {max(farthest, inputs):.2f} um, over {spare_plan.REACH:.0f} um")

    if not eco:
        for check, problem in problems[:40]:
            print(f"spare_check: FAIL {problem}")
        if problems:
            print(f"spare_check: FAIL, {len(problems)} problems")
            sys.exit(1)
        print(f"spare_check: pass, {len(points)} complete groups, ties within {TIE_FANOUT} inputs, outputs open")
        return

    # the ECO's own checks, then one line for each check
    check_list(taken, layout, add)
    check_taken(taken, layout, start, add)
    check_untaken(taken, layout, start, add)
    tied = sum(len(entry["tied"]) for entry in taken.values())
    untaken = sum(1 for name in start.cells if name.startswith("spare_") and name not in taken)
    summaries = [
        ("list", f"{len(taken)} listed, all spare gates or flops of the layout, {tied} inputs left tied"),
        ("groups", f"{len(points)} complete groups as placed, names and masters as planned, all RVT"),
        ("ties", f"{tie_count} tie cells drive only inputs of their own group, at most {TIE_FANOUT} each "
                 f"({unused_count} now drive none), no spare pin on a rail"),
        ("keep-outs", "no spare in an SRAM halo or pin-side keep-out"),
        ("cover", f"every logic cell within {spare_plan.COVER:.0f} um of a group centre"
                  + (f" (farthest {worst[0]:.2f} um)" if worst else "")),
        ("taken", f"{len(taken)} in place, inputs driven by logic or by their own ties as listed, outputs loaded"),
        ("untaken", f"{untaken} untaken spares as in {args.start}, outputs open"),
    ]
    for check, summary in summaries:
        found = [text for c, text in problems if c == check]
        for text in found[:SHOWN]:
            print(f"spare_check: FAIL {check}: {text}")
        if len(found) > SHOWN:
            print(f"spare_check: FAIL {check}: {len(found) - SHOWN} more")
        if not found:
            print(f"spare_check: PASS {check}: {summary}")
    if problems:
        print(f"spare_check: FAIL, {len(problems)} problems with {len(taken)} spares taken")
        sys.exit(1)
    print(f"spare_check: PASS, {len(points)} groups, {len(taken)} spares taken, the rest as in the start layout")


if __name__ == "__main__":
    main()
