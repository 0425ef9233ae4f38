# Placement
# The scan chains are stitched by location after a first placement, ahead of
# the timing-driven one. After legal placement, the flow's post-placement
# repair sizes and buffers the late paths once more; its result is the
# placed design.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
