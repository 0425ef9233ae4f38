#!/usr/bin/env python3
"""Hold endpoints under a bound in the layout session and in sign-off.

Reads, for each mode, the layout session's list of endpoint hold slacks
(flow/fast_hold_list.tcl: endpoint, slack in ps) and the timing table that
sign-off wrote for the same mode at FF (rows 'slack min <check> <flag>
<slack in ns> <endpoint> <startpoint>'). Prints an RST summary: how many
endpoints lie under the bound in each timer and in both, the spread of
the difference on the shared endpoints, and the worst endpoints with both
figures. Any missing file, empty list or line that does not parse is an
error (exit 1).
"""
import argparse
import statistics
import sys


def fail(message):
    print(f"hold_compare: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: expected 'endpoint<TAB>slack': {line!r}")
        try:
            slacks[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line!r}")
    if not slacks:
        fail(f"{path}: no endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: a min slack row with {len(fields)} fields")
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line!r}")
        endpoint = fields[5]
        slacks[endpoint] = min(value, slacks.get(endpoint, value))
    if not slacks:
        fail(f"{path}: no min slack row")
    return slacks


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", action="append", nargs=3, metavar=("NAME", "LAYOUT", "SIGNOFF"),
                        required=True, help="mode name, layout list, sign-off timing table")
    parser.add_argument("--bound", type=float, default=20.0, help="ps")
    parser.add_argument("--listed", type=float, required=True,
                        help="ps: the layout list holds every endpoint under this")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    if args.listed < args.bound:
        fail("the layout list must reach past the bound")

    summary = []
    worst_tables = []
    for name, layout_path, signoff_path in args.mode:
        layout = read_layout(layout_path)
        signoff = read_signoff(signoff_path)
        above = [e for e, s in layout.items() if s > args.listed]
        if above:
            fail(f"{layout_path}: {len(above)} endpoints above the listed bound")
        missing = [e for e in layout if e not in signoff]
        if missing:
            fail(f"{layout_path}: {len(missing)} endpoints that sign-off does not time, first {missing[0]}")
        sign_under = {e for e, s in signoff.items() if s < args.bound}
        layout_under = {e for e, s in layout.items() if s < args.bound}
        # difference wherever both timers have a figure: every sign-off
        # endpoint under the bound whose layout slack was listed
        shared = sorted(e for e in sign_under | layout_under if e in layout and e in signoff)
        diffs = [layout[e] - signoff[e] for e in shared]
        not_listed = len([e for e in sign_under if e not in layout])
        summary.append([
            name, len(sign_under), len(layout_under), len(sign_under & layout_under),
            len(sign_under - layout_under), len(layout_under - sign_under),
            f"{min(diffs):+.1f}" if diffs else "-",
            f"{statistics.median(diffs):+.1f}" if diffs else "-",
            f"{max(diffs):+.1f}" if diffs else "-",
            not_listed,
        ])
        worst = sorted(sign_under, key=lambda e: signoff[e])[: args.worst]
        rows = [[f"{signoff[e]:+.1f}", f"{layout[e]:+.1f}" if e in layout else f">= {args.listed:.0f}",
                 f"``{e}``"] for e in worst]
        worst_tables.append((name, table(rows, ["sign-off", "layout", "endpoint"])))

    print(table(summary, ["mode", "sign-off", "layout", "both", "sign-off only", "layout only",
                          "diff min", "diff median", "diff max", "unlisted"]))
    for name, text in worst_tables:
        print()
        print(f"The {args.worst} worst hold endpoints in ``{name}`` at FF (ps):")
        print()
        print(text)


if __name__ == "__main__":
    main()
