# Scan enable and test mode held again, as the functional constraints hold them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# SRAM clock pins back to the constraints' hold uncertainty
unset_clock_uncertainty -hold $::sram_clock_pins
