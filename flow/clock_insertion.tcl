# Clock insertion delay of the routed block at one corner, from the clock
# pin to the register and SRAM clock pins
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(REPORT_CORNER)

foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] { read_liberty $lib }
    }
    foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] { read_liberty $lib }
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

proc is_macro {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Latency of each sink midway between its early and late arrival, which
# leaves out the SDC's on-chip variation; the earliest early and the latest
# late arrival keep it.
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-8s %-8s %-9s %6s %8s %8s %8s %9s %9s" corner clock sinks count "min ps" "mean ps" "max ps" "early ps" "late ps"]
foreach clock {clk_core clk_fab} {
    set sinks {registers {} SRAMs {}}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        dict lappend sinks [expr {[is_macro $pin] ? "SRAMs" : "registers"}] $pin
    }
    dict for {kind pins} $sinks {
        if {![llength $pins]} continue
        set middle {}
        set early {}
        set late {}
        foreach pin $pins {
            set max [get_property $pin arrival_max_rise]
            set min [get_property $pin arrival_min_rise]
            if {![string is double -strict $max] || ![string is double -strict $min]} {
                error "clock_insertion: no arrival at [get_full_name $pin]"
            }
            lappend middle [expr {($max + $min) / 2.0}]
            lappend early $min
            lappend late $max
        }
        puts $report [format "%-8s %-8s %-9s %6d %8.1f %8.1f %8.1f %9.1f %9.1f" $corner $clock $kind [llength $pins] \
            [tcl::mathfunc::min {*}$middle] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
            [tcl::mathfunc::max {*}$middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
}
close $report
