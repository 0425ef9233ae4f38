# Clock tree
# The first hook builds the core clock's trunk and branches down to one tap
# for each slice and copies the clock gates by slice, and the tree builder
# works below the taps. The second matches the taps' delays, hangs the SRAM
# clocks on the register tree and repairs timing, once the constraints have
# been read again with the built tree, so that the port budgets count from
# the mean clock arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(PROJECT_ROOT)/constraints/trf_slice.func.sdc

# 16 slices of 23.5 um. The port registers of the lanes and of the track
# ports span the strip and must arrive within 30 ps of the mean.
export CLOCK_SLICES = 16
export CLOCK_TRUNK_STEP = 95
export CLOCK_BRANCH_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_MAX_SKEW = 20
export CLOCK_GATE_FANOUT = 16

# Hold is repaired at both corners. The SRAM inputs need 50 ps of hold,
# which the Liberty views carry.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
