# Routing
# Clock nets above the leaves, the trunk and branches among them, route on
# M6 and M7. Signals keep to M2 to M7 (config.mk).
export MIN_CLK_ROUTING_LAYER = M6

# Global routing repairs slew, setup and hold once more on its own wires,
# with the cts margins, then antennas. Its hook sets the capacity of each
# layer and frees the scan enable for its repairs, so that the slew of its
# tree is repaired too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_layers.tcl

# The routed wires extract slower than the global route's estimate. A hold
# buffer on the constant SRAMs' shared write bus read 348 ps of slew against
# the 320 ps limit after routing (signoff-5), so this repair keeps a fifth of
# slew and capacitance in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_scan_held.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# Filler cells, also in the SRAM pin keep-outs
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill_keepouts.tcl
