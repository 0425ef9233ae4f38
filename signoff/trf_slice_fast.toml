# Faster speed grade, release 1.5: the function of release 1.4 (the 1.2 RTL
# with the patches of eco/eco1 and eco/eco2) with the core clock at
# 921.9 MHz, in the same outline, pins, bumps and supply straps.
# `-D layout=build/eco2/final` times the release 1.4 layout against this
# grade's constraints (runs/fast-1.rst).
include = ["signoff/trf_slice_fast.limits.toml", "signoff/trf_slice.common.toml"]
design = "build/eco2/design.json"

[vars]
layout = "build/fast/final"

[files]
synth = "build/eco2/synth/trf_slice.v"
def = "$layout/trf_slice.def"
gds = "$layout/trf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/trf_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_slice_fast.shift.sdc"]
