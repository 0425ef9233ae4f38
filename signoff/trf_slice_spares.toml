# Spare-cell groups on the routed release 1.2 layout (release 1.3). Spares
# add no function, so the design and its synthesis are those of 1.2.
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/trf_slice.v"
def = "build/spares/final/trf_slice.def"
gds = "build/spares/final/trf_slice.gds"

# Hand-off views of release 1.3: the committed abstract and Liberty views
# must equal the ones that make spares-handoff has just built
[[rebuilt]]
committed = "views/spares/trf_slice.lef"
built = "build/spares/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/spares/trf_slice_*.lib"
built = "build/spares/handoff/trf_slice_*.lib"

# The start is the routed 1.2 layout as make rebuilds it. Spares go only
# into sites that filler and decap cells held, and the comparison leaves
# fill cells out.
# The clock_tree and logic items list the 78 spare flops as added: their
# clock pins are tied low, so they are sinks of no clock and registers that
# feed nothing. They are the only entries under except.
[frozen]
start = "build/eco1/final/trf_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline", "logic"]
except = ["spare_*_sdff"]
reason = "spare groups go into free sites and no cell, net or pin of release 1.2 may change; the spare flops (spare_*_sdff) are excepted because their tied clocks and open outputs make them new registers outside the function and the clock tree"

# Bounds of the spare plan (runs/spares.rst): 78 groups of 16 cells, no
# cell removed or moved, 234 new tie nets, and room for wires of
# neighbours that the router moves aside
[[goal]]
figure = "cells_added"
max = 1248

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
