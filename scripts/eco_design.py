#!/usr/bin/env python3
"""Design file of an ECO level: the patched copy's design.json with its RTL,
bench and model paths pointing into the copy."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("design", help="patched design.json inside the copy")
parser.add_argument("copy", help="folder of the patched copy, from the project root")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    copied = os.path.join(args.copy, path)
    if not os.path.exists(copied):
        raise SystemExit(f"eco_design: {copied} is missing")
    return copied


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
