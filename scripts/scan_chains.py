#!/usr/bin/env python3
"""Scan chain lengths and inversion counts of a flat netlist, from scan_out back to scan_in."""
import argparse
import fnmatch
import re
import sys

import spare_plan

CHAINS = 16
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def output_pins(model_files):
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                words = re.findall(r"[A-Za-z_]\w*", line)
                if not words:
                    continue
                if words[0] == "module":
                    module = words[1]
                    outputs.setdefault(module, set())
                elif words[0] == "output" and module:
                    outputs[module].add(words[-1])
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            sys.exit(f"scan chains: assignments are not traced: {statement[:80]}")
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"scan chains: unparsed statement: {statement[:80]}")
        cell, name, pins = match.groups()
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--spares", help="name pattern of spare cells, whose flops must stay off the chains")
    parser.add_argument("--taken", help="CSV of the spares that an ECO takes, whose flops may be on a chain")
    arguments = parser.parse_args()
    if arguments.taken and not arguments.spares:
        parser.error("--taken needs --spares")

    outputs = output_pins(arguments.models)
    instances = read_netlist(arguments.netlist)

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"scan chains: no model of {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, cell, pin)

    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
    spare_flops = set()
    if arguments.spares:
        spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, arguments.spares)}
        scan_flops -= spare_flops
        if not spare_flops:
            sys.exit(f"scan chains: no scan flop matches {arguments.spares}")
    taken_flops = set()
    if arguments.taken:
        entries, listed = spare_plan.read_taken(arguments.taken)
        if listed:
            sys.exit("scan chains: " + "; ".join(listed))
        for name in sorted(entries):
            if name.endswith("_sdff") and name not in spare_flops:
                sys.exit(f"scan chains: {name} of {arguments.taken} is not a spare scan flop of the netlist")
        taken_flops = spare_flops & set(entries)
        spare_flops -= taken_flops
    chain_of = {}
    chained = set()
    rows = []
    problems = []
    for index in range(CHAINS):
        net = f"scan_out[{index}]"
        source = f"scan_in[{index}]"
        length = 0
        inversions = 0
        while net != source:
            if net not in drivers:
                problems.append(f"chain {index}: net {net} has no driver after {length} flops")
                break
            name, cell, pin = drivers[net]
            if cell.startswith("SDF") and pin == "QN":
                if name in spare_flops:
                    problems.append(f"chain {index}: spare flop {name} is on the chain")
                    break
                if name in chained:
                    problems.append(f"chain {index}: {name} is already on a chain")
                    break
                chained.add(name)
                chain_of[name] = index
                length += 1
                inversions += 1
                net = instances[name][1]["SI"]
            elif cell.startswith(("BUF", "HB")) and pin == "Y":
                net = instances[name][1]["A"]
            elif cell.startswith(("INV", "CKINV")) and pin == "Y":
                inversions += 1
                net = instances[name][1]["A"]
            else:
                problems.append(f"chain {index}: net {net} comes from {cell} {name} pin {pin}")
                break
        rows.append((length, inversions))
        print(f"chain {index:2d}: {length:5d} flops, {inversions:5d} inversions")

    left = scan_flops - chained
    if left:
        problems.append(f"{len(left)} scan flops on no chain, first {sorted(left)[0]}")
    for problem in problems:
        print(f"scan chains: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)

    with open(arguments.table, "w") as handle:
        for length, inversions in rows:
            handle.write(f"{length:08x} {inversions:08x}\n")
    print(f"{len(chained)} scan flops on {CHAINS} chains")
    if spare_flops:
        print(f"{len(spare_flops)} spare scan flops, on no chain")
    for name in sorted(taken_flops):
        if name in chain_of:
            print(f"taken spare flop {name} on chain {chain_of[name]}, now {rows[chain_of[name]][0]} flops")
        else:
            print(f"taken spare flop {name} on no chain")


if __name__ == "__main__":
    main()
