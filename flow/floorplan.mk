# Floorplan
# The outline was set at RTL freeze from the synthesized cell and SRAM area
# at 54%, 5 to 1, and never grows (runs/rtl-freeze.rst). The hook places the
# SRAM row, keep-outs and pins, and swaps in the scan flops.
export DIE_AREA = 0 0 376.127 75.225

# Core inside the die
# Shapes reach past the rows. The M1 and M2 rails stand out by half their
# 0.018 um width, and the PDN vias and M5 strap ends on them by up to
# 0.023 um. The kit's cells draw P_SUB labels up to 0.105 um below a row,
# or above it once the row is flipped. Rows must start on the 0.27 um grid
# from the die's origin, because the kit's M2 tracks repeat every 0.27 um
# from it, so the core starts one row up (0.27 um) and ends at 75.06 um,
# 0.165 um below the north edge. In x, every row ends in an end cap, which
# draws nothing past its sides (some logic cells draw labels 0.048 um past
# one side), so the core keeps the die's west edge and ends 0.017 um short
# of the east one, on the 0.054 um site grid.
export CORE_AREA = 0 0.27 376.11 75.06
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Rows are cut 2 um around each SRAM.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
