# Hold margin at the SRAM clock pins for the repair at global routing
#
# The SRAM clock pins hang on buffers below the leaves, so an SRAM captures
# up to 60 ps after the flops that feed it at the fast corner. On route-10
# the constant SRAMs' write data lost 19 ps of hold between the global
# route's estimate and the routed extraction (+10 ps repaired, -9.1 ps
# routed at SRAM 3). The repair therefore sees 20 ps more hold uncertainty
# at these pins than the constraints give (8 ps); grt_scan_held.tcl takes
# it off again.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [get_pins [$inst getName]/clk]
    }
}
set_clock_uncertainty -hold 28 $::sram_clock_pins
puts "grt_sram_hold: [llength $::sram_clock_pins] SRAM clock pins with 28 ps of hold uncertainty"
