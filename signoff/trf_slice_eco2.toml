# ECO 2 on the spare cells of the routed release 1.3 layout, in metal alone:
# read-and-clear aliases of the event counters at their offsets plus 0x100,
# and ID reads 0x54524603 (release 1.4). The design is the 1.2 RTL with the
# patches of eco/eco2.
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/trf_slice.v"
def = "build/eco2/final/trf_slice.def"
gds = "build/eco2/final/trf_slice.gds"

# Hand-off views of release 1.4: the committed abstract and Liberty views
# must equal the ones that make eco2-handoff has just built
[[rebuilt]]
committed = "views/eco2/trf_slice.lef"
built = "build/eco2/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/eco2/trf_slice_*.lib"
built = "build/eco2/handoff/trf_slice_*.lib"

# The start is the routed 1.3 layout as make rebuilds it. The change takes
# spare cells and moves pins between nets, so every cell, fill included,
# stays where it is, and only wires and vias differ.
[frozen]
start = "build/spares/final/trf_slice.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the spares of release 1.3: no cell is added, removed, moved or resized, and no spare flop is taken"

# Bounds of the ECO plan (runs/eco2.rst): no cell added, removed, moved or
# resized, and at most 120 rerouted nets, for the 46 nets whose pins change
# and the wires of neighbours that the router moves aside
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
