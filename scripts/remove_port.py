#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header_end = text.index(");", text.index("module ")) + 2
    header = text[:header_end]
    header, listed = re.subn(rf"\s*\b{re.escape(port)}\s*,", "", header, count=1)
    if not listed:
        header, listed = re.subn(rf",\s*\b{re.escape(port)}\s*\)", ")", header, count=1)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?{re.escape(port)}\s*;)",
                             r"\1wire\2", text[header_end:], count=1, flags=re.M)
    if not listed or not declared:
        sys.exit(f"remove_port: no output port {port} in {source}")

    with open(target, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()
