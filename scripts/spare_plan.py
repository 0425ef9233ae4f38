#!/usr/bin/env python3
"""Spare-cell grid of a routed layout, its cover of the logic, and a mapping
of a netlist change onto the spares."""

import argparse
import csv
import math
import re
import sys

# Group content: kind, master, count. Every input is tied low through the
# group's tie cells, at most 12 inputs to a tie.
GROUP = [
    ("inv", "INVx1_ASAP7_75t_R", 4),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("sdff", "SDFHx1_ASAP7_75t_R", 1),
    ("tie", "TIELOx1_ASAP7_75t_R", 3),
]

# Metal-only forms of the 1.2 change's cells, in order of preference. A
# counter whose event exists only inverted maps its AO31 and that inverter
# together (AO31N): the OAI22 form takes the inverted event as it is.
FORMS = {
    "AO31": [{"aoi22": 1, "inv": 2, "nand2": 1}, {"oai22": 1, "inv": 2, "nand2": 1}],
    "AO31N": [{"oai22": 1, "inv": 1, "nand2": 1}, {"aoi22": 1, "inv": 3, "nand2": 1}],
    "AO21": [{"aoi22": 1, "inv": 1}, {"nand2": 2, "inv": 1}],
    "OA21": [{"oai22": 1, "inv": 1}, {"nor2": 2, "inv": 1}],
    "NOR2": [{"nor2": 1}],
    "INV": [{"inv": 1}],
}

ROW_PITCH = 0.27
GRID_ROWS = 56          # rows between group rows
FIRST_GROUP_ROW = 28    # row index of the lowest group row
# The floorplan cuts rows 2 um from an SRAM, and on the pin side keeps a
# further end cap (0.108 um), one site (0.054 um) and 2 um free of cells.
HALO = 2.0
PIN_KEEPOUT = 2.162
COVER = float(__import__("os").environ.get("SPARE_COVER", "20.0"))
REACH = 40.0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    unread = 0
    for line in body.splitlines()[1:]:
        line = line.strip()
        if not line.startswith("-"):
            continue
        found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not found:
            unread += 1
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            sys.exit(f"spare_plan: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        cells.append({"name": name.replace("\\", ""), "master": master, "x0": x0, "y0": y0,
                      "x1": x0 + width, "y1": y0 + height, "orient": orient})
    if unread:
        sys.exit(f"spare_plan: {unread} component lines not read")
    rows = [(int(y) / units) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)]
    return die, cells, sorted(set(rows))


def is_macro(cell):
    return cell["master"].startswith("fakeram")


def is_physical(cell):
    return re.match(r"(FILLER|DECAP|TAPCELL)", cell["master"]) is not None


def keepouts(macros):
    """SRAM halos, with the pin-side keep-out, as boxes."""
    boxes = []
    for macro in macros:
        x0, x1 = macro["x0"] - HALO, macro["x1"] + HALO
        # mirrored SRAMs (west group) have their pins on the east edge
        if macro["orient"] in ("FN", "MY"):
            x1 += PIN_KEEPOUT
        else:
            x0 -= PIN_KEEPOUT
        boxes.append((x0, macro["y0"] - HALO, x1, macro["y1"] + HALO, macro["name"]))
    return boxes


def inside(x, y, box, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def grid(die, rows, macros, blocked):
    """Group points: rows every GRID_ROWS cell rows; columns at each channel's
    centre and at each SRAM's centre, so that every channel of the SRAM row
    holds a column."""
    core_y0, core_y1 = rows[0], rows[-1] + ROW_PITCH
    group_rows = []
    index = FIRST_GROUP_ROW
    while core_y0 + index * ROW_PITCH < core_y1:
        group_rows.append(round(core_y0 + index * ROW_PITCH + ROW_PITCH / 2, 3))
        index += GRID_ROWS

    # free spans of the SRAM row, between keep-outs, with the die's ends
    row_boxes = sorted((b for b in blocked if b[3] > core_y1 - 1.0), key=lambda b: b[0])
    edges = [die[0]]
    for box in row_boxes:
        edges += [box[0], box[2]]
    edges.append(die[2])
    channels = [(edges[i], edges[i + 1]) for i in range(0, len(edges), 2) if edges[i + 1] - edges[i] > 1.0]
    columns = [round((a + b) / 2, 3) for a, b in channels]
    columns += [round((m["x0"] + m["x1"]) / 2, 3) for m in macros]
    columns = sorted(columns)

    points = []
    for row, y in enumerate(group_rows):
        for column, x in enumerate(columns):
            if any(inside(x, y, box) for box in blocked):
                continue
            points.append({"column": column, "row": row, "x": x, "y": y})
    return points, columns, group_rows, channels


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(cell):
    return ((cell["x0"] + cell["x1"]) / 2, (cell["y0"] + cell["y1"]) / 2)


def cover(points, logic):
    worst = (0.0, None)
    over = []
    for cell in logic:
        here = centre(cell)
        distance = min(manhattan(here, (p["x"], p["y"])) for p in points)
        if distance > worst[0]:
            worst = (distance, cell["name"])
        if distance > COVER:
            over.append((distance, cell["name"], here))
    return worst, over


def read_nets(path):
    """Connections of every regular and special net."""
    text = open(path).read()
    connections = {}
    for section in ("NETS", "SPECIALNETS"):
        start = re.search(rf"^{section} \d+ ;", text, re.M)
        if not start:
            sys.exit(f"spare_plan: no {section} section in {path}")
        end = text.index(f"END {section}", start.end())
        for statement in text[start.end():end].split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1].replace("\\", "")
            head = statement.split("+", 1)[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            connections[(section, name)] = pins
    return connections


TAKEN_COLUMNS = ["spare", "tied", "function"]


def read_taken(path):
    """Spares that an ECO takes, by name, with the inputs that stay tied.
    Returns the entries and the problems found in the file."""
    entries = {}
    problems = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        return entries, [f"cannot read the list of taken spares: {error}"]
    with handle:
        rows = list(csv.reader(handle))
    if not rows or [word.strip() for word in rows[0]] != TAKEN_COLUMNS:
        return entries, [f"{path}: header is not {','.join(TAKEN_COLUMNS)}"]
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(TAKEN_COLUMNS):
            problems.append(f"{path} line {number}: {len(row)} fields, expected {len(TAKEN_COLUMNS)}")
            continue
        name, tied, function = (word.strip() for word in row)
        if not re.fullmatch(r"spare_\d+_\d+_[a-z0-9]+(_\d+)?", name):
            problems.append(f"{path} line {number}: {name!r} is not a spare name")
        elif name in entries:
            problems.append(f"{path} line {number}: {name} listed twice")
        elif not function:
            problems.append(f"{path} line {number}: {name} has no function")
        else:
            entries[name] = {"tied": tied.split(), "function": function, "line": number}
    if not entries and not problems:
        problems.append(f"{path}: lists no spare")
    return entries, problems


FLOP_OF = {"eco1_id_bit0": "u_ahb_slave/ahb_hrdata[0]$_SDFF_PP0_"}


def change_units(cells, nets, prefix):
    """Units of the change, each with its function, the flop it feeds and the
    places its input nets already reach. A counter's event inverter joins
    its AO31."""
    by_name = {c["name"]: c for c in cells}
    pins_of = {}
    for (section, net), pins in nets.items():
        if section == "NETS":
            for inst, pin in pins:
                pins_of[(inst, pin)] = net
    change = {c["name"]: c for c in cells if c["name"].startswith(prefix)}
    units = []
    for name, cell in sorted(change.items()):
        if name.endswith("_event_inverter"):
            continue
        function = re.match(r"([A-Z0-9]+?)x", cell["master"]).group(1)
        members = [name]
        counter = re.match(r"eco1_counter_(\d+)_", name)
        if counter:
            flop = f"u_cfg_regs/g_counter[{counter.group(1)}].value[0]$_SDFF_PP0_"
            inverter = f"eco1_counter_{counter.group(1)}_event_inverter"
            if inverter in change:
                function = "AO31N"
                members.append(inverter)
        else:
            flop = FLOP_OF.get(name, "u_ahb_slave/ahb_hrdata[1]$_SDFF_PP0_")
        if flop not in by_name:
            sys.exit(f"spare_plan: no flop {flop} for {name}")

        # input nets from outside the change, and where their pins and those
        # of their buffered copies stand
        inputs = []
        for member in members:
            for (inst, pin), net in pins_of.items():
                if inst != member or pin in ("Y", "VDD", "VSS"):
                    continue
                places = []
                queue, seen = [net], set()
                while queue:
                    current = queue.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for other, other_pin in nets[("NETS", current)]:
                        if other in change or other not in by_name:
                            continue
                        places.append(centre(by_name[other]))
                        if other_pin == "A" and re.match(r"(BUF|HB)", by_name[other]["master"]):
                            copy = pins_of.get((other, "Y"))
                            if copy:
                                queue.append(copy)
                if places:
                    inputs.append((net, places))
        units.append({"name": name, "members": members, "function": function,
                      "flop": by_name[flop], "inputs": inputs})
    return units


def map_change(points, units):
    """Each unit into the nearest group with the gates for one of its forms,
    the unit nearest its group first."""
    stock = {(p["column"], p["row"]): {kind: count for kind, _, count in GROUP} for p in points}
    mapping = []
    waiting = list(units)
    while waiting:
        best = None
        for unit in waiting:
            here = centre(unit["flop"])
            for point in sorted(points, key=lambda p: (manhattan(here, (p["x"], p["y"])), p["column"], p["row"])):
                left = stock[(point["column"], point["row"])]
                form = next((f for f in FORMS[unit["function"]] if all(left[k] >= n for k, n in f.items())), None)
                if form:
                    distance = manhattan(here, (point["x"], point["y"]))
                    if best is None or distance < best[3]:
                        best = (unit, point, form, distance)
                    break
        if best is None:
            sys.exit(f"spare_plan: no spares left for {waiting[0]['name']}")
        unit, point, form, distance = best
        for kind, count in form.items():
            stock[(point["column"], point["row"])][kind] -= count
        where = (point["x"], point["y"])
        reach = [min(manhattan(where, p) for p in places) for _, places in unit["inputs"] if places]
        mapping.append({"unit": unit, "point": point, "form": form, "distance": distance,
                        "input_reach": max(reach) if reach else 0.0, "new_wire": sum(reach) + distance})
        waiting.remove(unit)
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--grid", help="CSV of group points for the layout stage")
    parser.add_argument("--change-prefix", default="eco1_")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    die, cells, rows = read_def(args.def_file, sizes)
    macros = [c for c in cells if is_macro(c)]
    blocked = keepouts(macros)
    logic = [c for c in cells if not is_macro(c) and not is_physical(c) and not c["name"].startswith("spare_")]
    points, columns, group_rows, channels = grid(die, rows, macros, blocked)

    group_area = sum(sizes[master][0] * sizes[master][1] * count for _, master, count in GROUP)
    logic_area = sum((c["x1"] - c["x0"]) * (c["y1"] - c["y0"]) for c in logic)
    print(f"spare_plan: {len(rows)} rows from {rows[0]:.2f} um, {len(macros)} SRAMs, {len(channels)} channels")
    print(f"spare_plan: group rows every {GRID_ROWS} rows ({GRID_ROWS * ROW_PITCH:.2f} um) at y = "
          + ", ".join(f"{y:.2f}" for y in group_rows))
    print(f"spare_plan: {len(columns)} columns at x = " + ", ".join(f"{x:.2f}" for x in columns))
    pitches = [b - a for a, b in zip(columns, columns[1:])]
    print(f"spare_plan: column pitch {min(pitches):.2f} to {max(pitches):.2f} um")
    print(f"spare_plan: {len(points)} groups, {group_area:.3f} um2 each, {group_area * len(points):.1f} um2 "
          f"= {100 * group_area * len(points) / logic_area:.2f}% of {logic_area:.1f} um2 of standard cells")

    worst, over = cover(points, logic)
    print(f"spare_plan: {len(logic)} logic cells, farthest {worst[0]:.2f} um from a group point ({worst[1]})")
    for distance, name, here in sorted(over, reverse=True)[:10]:
        print(f"spare_plan: over {COVER:.0f} um: {name} at ({here[0]:.2f}, {here[1]:.2f}) {distance:.2f} um")

    # the change, unit by unit, with the flop it feeds
    units = change_units(cells, read_nets(args.def_file), args.change_prefix)
    mapping = map_change(points, units)
    farthest = max(m["distance"] for m in mapping)
    print(f"spare_plan: change of {sum(len(u['members']) for u in units)} cells in {len(units)} units mapped, "
          f"farthest group {farthest:.2f} um from its flop")
    for entry in sorted(mapping, key=lambda m: m["unit"]["name"]):
        unit, point = entry["unit"], entry["point"]
        used = " ".join(f"{k}x{n}" if n > 1 else k for k, n in entry["form"].items())
        print(f"spare_plan: map {'+'.join(unit['members'])} {unit['function']} -> group {point['column']}_{point['row']} "
              f"({point['x']:.2f}, {point['y']:.2f}) {used}, {entry['distance']:.2f} um from {unit['flop']['name']}, "
              f"inputs within {entry['input_reach']:.2f} um, about {entry['new_wire']:.0f} um of new wire")

    if args.grid:
        with open(args.grid, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["column", "row", "x_um", "y_um"])
            for p in points:
                writer.writerow([p["column"], p["row"], f"{p['x']:.3f}", f"{p['y']:.3f}"])
    status = 0
    if over:
        print(f"spare_plan: FAIL {len(over)} logic cells over {COVER:.0f} um from a group point")
        status = 1
    if farthest > REACH:
        print(f"spare_plan: FAIL the change reaches {farthest:.2f} um, over {REACH:.0f} um")
        status = 1
    inputs = max(m["input_reach"] for m in mapping)
    if inputs > REACH:
        print(f"spare_plan: FAIL an input of the change is {inputs:.2f} um from its group, over {REACH:.0f} um")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
