# Modes of the base grade (841.7 MHz), for its four levels
[[mode]]
name = "func"
sdc = ["constraints/trf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trf_slice.shift.sdc"]
