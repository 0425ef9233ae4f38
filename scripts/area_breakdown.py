#!/usr/bin/env python3
"""Cell area of a synthesized netlist by unit, lane or layer, and cell class."""
import argparse
import collections
import glob
import gzip
import re
import sys

CLASSES = ["flops", "clock gates", "logic", "buffers, inverters", "ties", "SRAMs"]


def cell_class(master):
    if master.startswith("fakeram"):
        return "SRAMs"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffers, inverters"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def read_areas(lib_dir):
    areas = {}
    for path in glob.glob(f"{lib_dir}/*.lib") + glob.glob(f"{lib_dir}/*.lib.gz"):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def read_netlist(path):
    """Module name to a list of (master, instance name, {pin: net})."""
    modules = {}
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        body = match.group(0)
        instances = []
        for inst in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body, re.M | re.S):
            master, name = inst.group(1), inst.group(2)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", inst.group(3)):
                nets = [net.strip() for net in pin.group(2).strip().strip("{}").split(",")]
                pins[pin.group(1)] = [net for net in nets if net]
            instances.append((master, name.lstrip("\\"), pins))
        modules[match.group(1)] = instances
    return modules


def cone_owners(instances, modules):
    """Each combinational cell to the first register whose input cone holds it."""
    driver = {}
    for index, (master, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or master in modules:
                for net in nets:
                    driver.setdefault(net, []).append(index)
    owner = {}
    for index, (master, name, pins) in enumerate(instances):
        if master in modules or cell_class(master) not in ("flops", "clock gates", "SRAMs"):
            continue
        stack = [net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets]
        while stack:
            net = stack.pop()
            for source in driver.get(net, []):
                source_master, _, source_pins = instances[source]
                if source in owner or source_master in modules:
                    continue
                if cell_class(source_master) in ("flops", "clock gates", "SRAMs"):
                    continue
                owner[source] = name
                stack.extend(n for p, nets in source_pins.items() if p not in OUTPUT_PINS for n in nets)
    return owner


def group_of(path):
    """Unit, and within it the lane or layer that a cell belongs to."""
    unit = path[0] if len(path) > 1 else "top level"
    leaf = path[-1]
    match = re.search(r"g_(lane|layer)\[(\d+)\]", leaf)
    if match:
        return unit, f"{match.group(1)} {match.group(2)}"
    return unit, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lib_dir")
    parser.add_argument("--top", default="trf_slice")
    parser.add_argument("--core-area", type=float, default=376.11 * 74.79)
    parser.add_argument("--depth", type=int, default=3, help="name levels of a register group")
    parser.add_argument("--blocks", type=float, default=0.0, help="also list register groups of at least this area")
    args = parser.parse_args()

    areas = read_areas(args.lib_dir)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"area_breakdown: no module {args.top} in {args.netlist}")

    totals = collections.defaultdict(lambda: collections.Counter())
    counts = collections.defaultdict(lambda: collections.Counter())
    missing = set()

    blocks = collections.defaultdict(lambda: collections.Counter())

    def walk(module, path):
        owner = cone_owners(modules[module], modules)
        for index, (master, name, pins) in enumerate(modules[module]):
            if master in modules:
                walk(master, path + [name])
                continue
            if master not in areas:
                missing.add(master)
                continue
            key = group_of(path + [owner.get(index, name)])
            if index in owner or cell_class(master) in ("flops", "clock gates", "SRAMs"):
                block = re.sub(r"\[\d+\]", "[*]", ".".join(owner.get(index, name).split(".")[:args.depth]))
            else:
                block = "(cones of the unit's outputs)"
            block = re.sub(r"\$.*", "", block)
            blocks[(path[0] if path else "top level", block)][cell_class(master)] += areas[master]
            kind = cell_class(master)
            totals[key][kind] += areas[master]
            counts[key][kind] += 1

    walk(args.top, [])
    if missing:
        sys.exit(f"area_breakdown: no Liberty area for {' '.join(sorted(missing))}")

    units = collections.OrderedDict()
    for (unit, part) in sorted(totals, key=lambda k: (k[0], k[1])):
        units.setdefault(unit, []).append(part)

    header = ["unit", "part", "cells"] + CLASSES + ["total um2", "share"]
    grand = collections.Counter()
    grand_cells = 0
    rows = []
    for unit, parts in units.items():
        unit_area = collections.Counter()
        unit_cells = 0
        for part in parts:
            unit_area.update(totals[(unit, part)])
            unit_cells += sum(counts[(unit, part)].values())
        grand.update(unit_area)
        grand_cells += unit_cells
        rows.append((unit, "all", unit_cells, unit_area))
        if len(parts) > 1:
            for part in parts:
                if part:
                    rows.append(("", part, sum(counts[(unit, part)].values()), totals[(unit, part)]))
            shared = [p for p in parts if not p]
            if shared:
                rows.append(("", "shared", sum(counts[(unit, "")].values()), totals[(unit, "")]))
    total_area = sum(grand.values())
    rows.append(("total", "", grand_cells, grand))

    print(" | ".join(header))
    for unit, part, cells, area in rows:
        values = [f"{area[c]:.1f}" for c in CLASSES]
        unit_total = sum(area.values())
        print(" | ".join([unit, part, str(cells)] + values + [f"{unit_total:.1f}", f"{100 * unit_total / total_area:.1f}%"]))
    print(f"core {args.core_area:.1f} um2, utilization {100 * total_area / args.core_area:.2f}%")
    for kind in CLASSES:
        print(f"{kind}: {grand[kind]:.1f} um2")

    if args.blocks:
        print()
        print("unit | block | " + " | ".join(CLASSES) + " | total um2")
        for (unit, block), area in sorted(blocks.items(), key=lambda item: -sum(item[1].values())):
            if sum(area.values()) < args.blocks:
                continue
            print(" | ".join([unit, block] + [f"{area[c]:.1f}" for c in CLASSES] + [f"{sum(area.values()):.1f}"]))


if __name__ == "__main__":
    main()
