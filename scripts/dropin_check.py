#!/usr/bin/env python3
"""Holds a new abstract of the block to the outline and pins of the slot it replaces."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
# read but not compared, because antenna figures and the like follow the
# implementation rather than the slot
MACRO_IGNORED = ("PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK", "POWER")
PIN_IGNORED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY")
DIRECTIONS = ("INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU")
USES = ("SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK")


def decimal(word):
    if not NUMBER.fullmatch(word):
        raise ValueError(word)
    return Decimal(word)


def text(value):
    if isinstance(value, Decimal):
        return format(value.normalize(), "f")
    return value


def shape_text(shape):
    layer, kind, mask, values = shape
    mask = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask} {' '.join(text(value) for value in values)}"


class Abstract:
    def __init__(self, path):
        self.path = path
        self.found = False
        self.outline = {}
        self.pins = {}
        self.obstructions = []
        self.unparsed = []
        self.problems = []

    def obstruction_layers(self):
        return sorted({shape[0] for shape in self.obstructions})

    def shape_count(self):
        return sum(len(port) for pin in self.pins.values() for port in pin["ports"])


def read_shape(words):
    kind = words[0]
    rest = words[1:]
    mask = ""
    if rest[:1] == ["MASK"]:
        if len(rest) < 2 or not rest[1].isdigit():
            raise ValueError("MASK")
        mask = rest[1]
        rest = rest[2:]
    values = tuple(decimal(word) for word in rest)
    if kind == "RECT" and len(values) != 4:
        raise ValueError("RECT")
    if kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise ValueError("POLYGON")
    return kind, mask, values


def read_lef(path, macro):
    """Outline, pins and obstructions of one macro, with every line it could not read."""
    lef = Abstract(path)
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        lef.problems.append(f"cannot read: {error}")
        return lef

    state = "outside"
    pin = None
    pin_name = None
    port = None
    layer = None
    pending = ""
    start = 0

    def statement(words):
        nonlocal layer
        keyword = words[0]
        if state == "macro":
            if keyword in OUTLINE:
                if keyword in lef.outline:
                    return False
                if keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        return False
                    lef.outline[keyword] = (decimal(words[1]), "BY", decimal(words[3]))
                elif keyword == "ORIGIN":
                    if len(words) != 3:
                        return False
                    lef.outline[keyword] = (decimal(words[1]), decimal(words[2]))
                elif keyword == "SYMMETRY":
                    lef.outline[keyword] = tuple(sorted(words[1:]))
                else:
                    lef.outline[keyword] = tuple(decimal(word) if NUMBER.fullmatch(word) else word
                                                 for word in words[1:])
                return len(words) > 1
            return keyword in MACRO_IGNORED
        if state == "pin":
            if keyword == "DIRECTION":
                if pin["direction"] or " ".join(words[1:]) not in DIRECTIONS:
                    return False
                pin["direction"] = " ".join(words[1:])
                return True
            if keyword == "USE":
                if pin["use"] or len(words) != 2 or words[1] not in USES:
                    return False
                pin["use"] = words[1]
                return True
            return keyword in PIN_IGNORED or keyword.startswith("ANTENNA")
        if state in ("port", "obs"):
            if keyword == "LAYER":
                if len(words) != 2:
                    return False
                layer = words[1]
                return True
            if keyword in ("RECT", "POLYGON") and layer is not None:
                kind, mask, values = read_shape(words)
                target = port if state == "port" else lef.obstructions
                target.append((layer, kind, mask, values))
                return True
        return False

    for line_number, line in enumerate(lines, 1):
        content = line.split("#", 1)[0].strip()
        if not content:
            continue
        words = content.split()

        # everything outside the macro is left alone
        if state == "outside":
            if words[0] == "MACRO" and len(words) == 2 and words[1] == macro:
                if lef.found:
                    lef.problems.append(f"second MACRO {macro} at line {line_number}")
                lef.found = True
                state = "macro"
            continue

        # block lines, which end a statement left without its semicolon
        if words[0] in ("PIN", "PORT", "OBS", "END"):
            if pending:
                lef.unparsed.append((start, pending))
                pending = ""
            layer = None
            if state == "macro" and words[0] == "PIN" and len(words) == 2:
                if words[1] in lef.pins:
                    lef.problems.append(f"pin {words[1]} twice, again at line {line_number}")
                pin_name = words[1]
                pin = {"direction": None, "use": None, "ports": []}
                lef.pins[pin_name] = pin
                state = "pin"
            elif state == "macro" and words == ["OBS"]:
                state = "obs"
            elif state == "macro" and words == ["END", macro]:
                state = "outside"
            elif state == "pin" and words == ["PORT"]:
                port = []
                pin["ports"].append(port)
                state = "port"
            elif state == "pin" and words == ["END", pin_name]:
                state = "macro"
            elif state == "port" and words == ["END"]:
                state = "pin"
            elif state == "obs" and words == ["END"]:
                state = "macro"
            else:
                lef.unparsed.append((line_number, content))
            continue

        # statements up to their semicolon, over several lines or several on a line
        if not pending:
            start = line_number
        pending += " " + content
        *complete, pending = pending.split(";")
        for part in complete:
            part_words = part.split()
            try:
                understood = bool(part_words) and statement(part_words)
            except (ValueError, IndexError):
                understood = False
            if not understood:
                lef.unparsed.append((start, part.strip() + " ;"))
            start = line_number
        pending = pending.strip()

    if pending:
        lef.unparsed.append((start, pending))
    if not lef.found:
        lef.problems.append(f"no MACRO {macro}")
    elif state != "outside":
        lef.problems.append(f"MACRO {macro} has no END {macro}")
    if lef.found:
        if "SIZE" not in lef.outline:
            lef.problems.append("no SIZE")
        if not lef.pins:
            lef.problems.append("no pins")
        for name, pin in lef.pins.items():
            if not any(pin["ports"]):
                lef.problems.append(f"pin {name} has no shapes")
    return lef


def report(name, failures, summary, details=()):
    status = "FAIL" if failures else "pass"
    print(f"{name:<14} {status}  {summary}")
    for line in details:
        print(f"  {line}")
    return failures


def check_read(role, lef):
    details = [f"line {line_number}: {content}" for line_number, content in lef.unparsed]
    failures = [f"{role}: {problem}" for problem in lef.problems]
    if lef.unparsed:
        failures.append(f"{role}: {len(lef.unparsed)} lines not understood")
    if lef.problems or not lef.found:
        summary = f"{lef.path}: {', '.join(lef.problems)}"
    else:
        summary = (f"{lef.path}: {len(lef.pins)} pins, {lef.shape_count()} pin shapes, "
                   f"{len(lef.obstruction_layers())} obstruction layers")
        if lef.unparsed:
            summary += f", {len(lef.unparsed)} lines not understood"
    return report(role, failures, summary, details)


def outline_text(outline):
    return ", ".join(f"{keyword} {' '.join(text(value) for value in outline[keyword])}"
                     for keyword in OUTLINE if keyword in outline)


def check_outline(reference, candidate):
    details = []
    for keyword in OUTLINE:
        old = reference.outline.get(keyword)
        new = candidate.outline.get(keyword)
        if old != new:
            old = " ".join(text(value) for value in old) if old else "none"
            new = " ".join(text(value) for value in new) if new else "none"
            details.append(f"{keyword} {old} in reference, {new} in candidate")
    summary = outline_text(reference.outline) if not details else f"{len(details)} of {', '.join(OUTLINE)} differ"
    return report("size", details, summary, details)


def check_pins(reference, candidate):
    missing = sorted(set(reference.pins) - set(candidate.pins))
    extra = sorted(set(candidate.pins) - set(reference.pins))
    details = [f"pin {name} missing from candidate" for name in missing]
    details += [f"pin {name} only in candidate" for name in extra]
    if details:
        summary = (f"{len(reference.pins)} in reference, {len(candidate.pins)} in candidate, "
                   f"missing: {' '.join(missing) or 'none'}, extra: {' '.join(extra) or 'none'}")
    else:
        supply = sum(pin["use"] in ("POWER", "GROUND") for pin in reference.pins.values())
        summary = f"{len(reference.pins)} pins, {supply} of them supply"
    return report("pins", details, summary, details)


def check_pin_types(reference, candidate, common):
    details = []
    for name in common:
        for field in ("direction", "use"):
            old = reference.pins[name][field]
            new = candidate.pins[name][field]
            if old != new:
                details.append(f"pin {name} {field.upper()} {old or 'none'} in reference, {new or 'none'} in candidate")
    names = sorted({line.split()[1] for line in details})
    summary = (f"DIRECTION or USE differs on {len(names)} pins: {' '.join(names)}" if details
               else f"DIRECTION and USE of {len(common)} pins")
    return report("pin_types", details, summary, details)


def ports(pin):
    return sorted(tuple(sorted(port)) for port in pin["ports"])


def check_pin_shapes(reference, candidate, common):
    details = []
    names = []
    for name in common:
        old_pin = reference.pins[name]
        new_pin = candidate.pins[name]
        old = Counter(shape for port in old_pin["ports"] for shape in port)
        new = Counter(shape for port in new_pin["ports"] for shape in port)
        if old == new:
            if ports(old_pin) != ports(new_pin):
                names.append(name)
                details.append(f"pin {name}: same shapes, grouped into other PORTs "
                               f"({len(old_pin['ports'])} in reference, {len(new_pin['ports'])} in candidate)")
            continue
        names.append(name)
        details += [f"pin {name}: {shape_text(shape)} only in reference" for shape in sorted((old - new).elements())]
        details += [f"pin {name}: {shape_text(shape)} only in candidate" for shape in sorted((new - old).elements())]
    count = sum(len(port) for name in common for port in reference.pins[name]["ports"])
    summary = (f"{len(names)} of {len(common)} pins differ: {' '.join(names)}" if names
               else f"{count} shapes on {len(common)} pins")
    return report("pin_shapes", details, summary, details)


def check_obstruction_layers(reference, candidate):
    old = reference.obstruction_layers()
    new = candidate.obstruction_layers()
    details = [f"obstruction on {layer} missing from candidate" for layer in old if layer not in new]
    details += [f"obstruction on {layer} only in candidate" for layer in new if layer not in old]
    summary = f"{len(old)} layers: {' '.join(old)}" if not details else f"{len(details)} layers differ"
    return report("obs_layers", details, summary, details)


# The hand-off bloats the obstructions into a full cover of every occupied
# layer, so a new layout in the same outline gives the same shapes as long as
# it occupies the same layers. Obstructions drawn from the wires would follow
# each layout's routing and could differ without harm to the slot, so the
# shapes are compared only with --obs.
def check_obstruction_shapes(reference, candidate, enabled):
    old = Counter(reference.obstructions)
    new = Counter(candidate.obstructions)
    if not enabled:
        print(f"{'obs_shapes':<14} off   {sum(old.values())} shapes in reference not compared (--obs compares them)")
        return []
    details = [f"obstruction {shape_text(shape)} only in reference" for shape in sorted((old - new).elements())]
    details += [f"obstruction {shape_text(shape)} only in candidate" for shape in sorted((new - old).elements())]
    summary = f"{len(details)} shapes differ" if details else f"{sum(old.values())} shapes"
    return report("obs_shapes", details, summary, details)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract of the release whose slot is kept")
    parser.add_argument("--candidate", required=True, help="abstract that must drop into that slot")
    parser.add_argument("--macro", default="trf_slice")
    parser.add_argument("--obs", action="store_true", help="hold the obstruction shapes equal as well")
    args = parser.parse_args(argv)

    reference = read_lef(args.reference, args.macro)
    candidate = read_lef(args.candidate, args.macro)
    failures = check_read("reference", reference)
    failures += check_read("candidate", candidate)
    if reference.problems or candidate.problems:
        print(f"dropin_check: FAIL, {len(failures)} problems, abstracts not compared")
        return 1

    common = sorted(set(reference.pins) & set(candidate.pins))
    failures += check_outline(reference, candidate)
    failures += check_pins(reference, candidate)
    failures += check_pin_types(reference, candidate, common)
    failures += check_pin_shapes(reference, candidate, common)
    failures += check_obstruction_layers(reference, candidate)
    failures += check_obstruction_shapes(reference, candidate, args.obs)
    if failures:
        print(f"dropin_check: FAIL, {len(failures)} problems")
        return 1
    print(f"dropin_check: {args.candidate} drops into the slot of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
