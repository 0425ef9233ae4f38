include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml", "signoff/trf_slice.modes.toml"]
design = "design.json"

[files]
synth = "build/synth/trf_slice.v"
def = "build/final/trf_slice.def"
gds = "build/final/trf_slice.gds"

# Hand-off views: the committed abstract and Liberty views must equal the
# ones that make handoff has just built from the layout
[[rebuilt]]
committed = "views/trf_slice.lef"
built = "build/handoff/trf_slice.lef"

[[rebuilt]]
committed = "views/trf_slice_*.lib"
built = "build/handoff/trf_slice_*.lib"
