# ECO 4 on the spare cells of the routed release 1.8 layout, in metal alone:
# while one stub lane alone is synchronized, the stub store claims only the
# slot of that lane's first event, and ID reads 0x54524606 (release 1.10).
# The design is the 1.8 RTL with the patches of eco/eco4.
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/trf_slice.v"
def = "build/eco4/final/trf_slice.def"
gds = "build/eco4/final/trf_slice.gds"

# Hand-off views of release 1.10: the committed abstract and Liberty views
# must equal the ones that make eco4-handoff has just built
[[rebuilt]]
committed = "views/eco4/trf_slice.lef"
built = "build/eco4/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/eco4/trf_slice_*.lib"
built = "build/eco4/handoff/trf_slice_*.lib"

# The start is the routed 1.8 layout as make rebuilds it. The change takes
# spare gates and moves pins between nets, so every cell, fill included,
# stays where it is, the clock tree keeps its sinks, and only wires and
# vias differ.
[frozen]
start = "build/eco3/final/trf_slice.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on the spare gates of release 1.8: no cell is added, removed, moved or resized, and no flop is taken"

# Bounds of the ECO plan (runs/eco4.rst): no cell added, removed, moved or
# resized, and at most 150 rerouted nets. About 20 nets change pins, all in
# the spare groups beside the slot claim registers and the AHB read data.
# ECO 3 rerouted about four nets for each net whose pins changed.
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
max = 150
