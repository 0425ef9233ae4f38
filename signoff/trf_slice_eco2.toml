# ECO 2 on the spare cells of the routed release 1.3 layout, in metal alone:
# read-and-clear aliases of the event counters at their offsets plus 0x100,
# and ID reads 0x54524603 (release 1.4). The design is the 1.2 RTL with the
# patches of eco/eco2.
include = ["signoff/trf_slice.limits.toml", "signoff/trf_slice.common.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/trf_slice.v"
def = "build/eco2/final/trf_slice.def"
gds = "build/eco2/final/trf_slice.gds"
