# Floorplan
# The outline was set at RTL freeze from the synthesized cell and SRAM area
# at 54%, 5 to 1, and never grows (runs/rtl-freeze.rst). The hook places the
# SRAM row, keep-outs and pins, and swaps in the scan flops.
export DIE_AREA = 0 0 376.127 75.225
export CORE_AREA = 0 0 376.11 75.06
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Rows are cut 2 um around each SRAM.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
