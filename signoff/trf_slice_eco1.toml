# ECO 1 on the routed release 1.1 layout: event counters keep the event of a
# clearing write's cycle, and ID reads 0x54524602 (release 1.2)
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/trf_slice.v"
def = "build/eco1/final/trf_slice.def"
gds = "build/eco1/final/trf_slice.gds"

# The start is the routed 1.1 layout as make rebuilds it from the released
# scripts. Removed filler and decap cells are those under a new cell.
[frozen]
start = "build/final/trf_slice.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "filler and decap cells are taken out only where an ECO cell is placed, and the gaps beside it are filled again"
