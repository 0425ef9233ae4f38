# Scan enable and test mode held again, as the functional constraints hold them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# SRAM clock pins back to the constraints' hold uncertainty
unset_clock_uncertainty -hold $::sram_clock_pins

# Slew and capacitance once more after the hold repair. Its buffers on the
# constant SRAMs' shared write bus drove the long wire to the four SRAMs at
# 448 ps of slew against the 320 ps limit (signoff-7).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
