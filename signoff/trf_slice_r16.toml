# Release 1.6: the 1.4 RTL with the patches of eco/r16 (event framing and
# dispatch repairs, ID 0x54524604), laid out in a new run in the outline,
# pins and power grid of release 1.4
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "build/r16/design.json"

[files]
synth = "build/r16/synth/trf_slice.v"
def = "build/r16/final/trf_slice.def"
gds = "build/r16/final/trf_slice.gds"

# Hand-off views of release 1.6: the committed abstract and Liberty views
# must equal the ones that make r16-handoff has just built
[[rebuilt]]
committed = "views/r16/trf_slice.lef"
built = "build/r16/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/r16/trf_slice_*.lib"
built = "build/r16/handoff/trf_slice_*.lib"

# The start is the routed 1.4 layout as make rebuilds it. The new run keeps
# its outline, ports and pins, so the block drops into the slot of 1.4.
[frozen]
start = "build/eco2/final/trf_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout run of the repaired RTL in the slot of release 1.4: cells, clock tree and wires are new, the outline and every pin stay"
