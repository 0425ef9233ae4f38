# Floorplan
# Core from the synthesized cell and SRAM area at 54%, 5 to 1. The hook
# places the SRAM row, keep-outs and pins, and swaps in the scan flops.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.2
export CORE_MARGIN = 0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Rows are cut 2 um around each SRAM.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
