# ECO 1 on the routed release 1.1 layout: event counters keep the event of a
# clearing write's cycle, and ID reads 0x54524602 (release 1.2)
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/trf_slice.v"
def = "build/eco1/final/trf_slice.def"
gds = "build/eco1/final/trf_slice.gds"

# Hand-off views of release 1.2: the committed abstract and Liberty views
# must equal the ones that make eco1-handoff has just built from the ECO layout
[[rebuilt]]
committed = "views/eco1/trf_slice.lef"
built = "build/eco1/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/eco1/trf_slice_*.lib"
built = "build/eco1/handoff/trf_slice_*.lib"

# The start is the routed 1.1 layout as make rebuilds it from the released
# scripts. Filler and decap cells are taken out only under a new cell and
# the gaps beside it are filled again. The comparison leaves fill cells out,
# so they need no except entry.
[frozen]
start = "build/final/trf_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds gates in front of eleven flops, in free sites, and moves no cell of the release"

# Bounds of the ECO plan (runs/eco1.rst): an AO31 and at most two inverters
# for each of the ten counters, three gates for ID, no logic cell removed,
# no cell moved, and at most 70 nets with new pins, with room for wires of
# neighbours that the router moves aside
[[goal]]
figure = "cells_added"
max = 35

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
