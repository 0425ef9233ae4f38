# The stock steps that resize cells without barring any: bar the flow's
# DONT_USE_CELLS there too, or repair brings in LVT scan flops and the
# thin cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
