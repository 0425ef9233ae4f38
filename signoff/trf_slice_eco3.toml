# ECO 3 on the spare cells of the routed release 1.6 layout, in metal alone:
# while one stub lane alone is synchronized, the stub store claims only the
# slot of that lane's oldest event, and ID reads 0x54524605 (release 1.8).
# The design is the 1.6 RTL with the patches of eco/eco3.
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/trf_slice.v"
def = "build/eco3/final/trf_slice.def"
gds = "build/eco3/final/trf_slice.gds"

# Hand-off views of release 1.8: the committed abstract and Liberty views
# must equal the ones that make eco3-handoff has just built
[[rebuilt]]
committed = "views/eco3/trf_slice.lef"
built = "build/eco3/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/eco3/trf_slice_*.lib"
built = "build/eco3/handoff/trf_slice_*.lib"

# The start is the routed 1.6 layout as make rebuilds it. The change takes
# spare cells and moves pins between nets, so every cell, fill included,
# stays where it is, and only wires and vias differ.
[frozen]
start = "build/r16/final/trf_slice.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_14_4_sdff"]
reason = "a metal-only change on the spares of release 1.6: no cell is added, removed, moved or resized; the one taken spare flop holds target_odd_valid and moves from its tie to the clock leaf of target_valid, so the tree gains that sink"

# Bounds of the ECO plan (runs/eco3.rst): no cell added, removed, moved or
# resized, and at most 250 rerouted nets. 54 nets change pins, among them
# three copies of the core reset and a clock leaf, and two spare chains
# cross the track queue along the group row, so the router moves about 150
# neighbours aside. The first bound, 100, was ECO 2's pattern and was missed
# at 207 on the first run of this stage.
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
max = 250
