# Final report and GDS
# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis. The hook sets the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
