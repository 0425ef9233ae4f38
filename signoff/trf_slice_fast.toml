# Faster speed grade, release 1.11: the function of release 1.10 (the 1.8 RTL
# with the patches of eco/eco4) with the core clock at 921.9 MHz, in the same
# outline, pins, bumps and supply straps. `-D layout=build/eco4/final` times
# the release 1.10 layout against this grade's constraints.
include = ["signoff/trf_slice_fast.limits.toml", "signoff/trf_slice.common.toml"]
design = "build/fast/design.json"

[vars]
layout = "build/fast/final"

[files]
synth = "build/eco4/synth/trf_slice.v"
def = "$layout/trf_slice.def"
gds = "$layout/trf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/trf_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_slice_fast.shift.sdc"]

# Hand-off views of release 1.11: the committed abstract and Liberty views
# must equal the ones that make fast-handoff has just built
[[rebuilt]]
committed = "views/fast/trf_slice.lef"
built = "build/fast/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/fast/trf_slice_*.lib"
built = "build/fast/handoff/trf_slice_*.lib"

# The start is the routed 1.10 layout as make rebuilds it. Vt swaps keep every
# cell in its place with the same pins, so placement, tree and wires stay;
# the implant layers change, so base_layers is not kept.
[frozen]
start = "build/eco4/final/trf_slice.def"
keep = ["ports", "placement", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the 1.10 layout with Vt swaps only, plus hold cells in free sites where paths need them"

# Bounds of the plan (runs/fast-2.rst): no cell moved or removed, and at
# most 40 hold cells added
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
