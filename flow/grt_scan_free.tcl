# The scan enable is held by case analysis in the functional constraints,
# which hides its slew from repair. Its tree is repaired with the enable
# free, and the case analysis comes back after global routing
# (grt_scan_held.tcl).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
