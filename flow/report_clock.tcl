# Clock insertion, skew and port register spread of a layout, both corners
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz] { read_liberty -corner $corner $lib }
        }
        foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] { read_liberty -corner $corner $lib }
    }
    foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$sram.lib
    }
}
read_db $::env(REPORT_DB)
if {[info exists ::env(REPORT_EDIT)] && $::env(REPORT_EDIT) ne ""} {
    source $::env(REPORT_EDIT)
}

source $platform/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(REPORT_SPEF) }
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set out $::env(REPORT_DIR)
file mkdir $out
set failures {}

# The specification's bound on the port registers around the mean, in ps
set budget 30.0

# Clock arrival at a register pin, midway between early and late, in ps
proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp "\\($clock \\^\\)\\s+r\\s+(-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc is_macro {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Port registers: those that capture the stub and track inputs, and those
# that launch the track outputs
set port_pins {}
foreach pin [get_fanout -from [get_ports {stub_* trk_in_valid trk_in_data[*] trk_out_ready}] -endpoints_only -flat] {
    if {[catch {get_property $pin instance} inst]} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $clock_pin is_register_clock]} { dict set port_pins [get_full_name $clock_pin] 1 }
    }
}
foreach pin [get_fanin -to [get_ports {trk_in_ready trk_out_valid trk_out_data[*]}] -startpoints_only -flat] {
    if {![catch {get_property $pin is_register_clock} clocked] && $clocked} {
        dict set port_pins [get_full_name $pin] 1
    }
}

set report [open $out/clock.rpt w]
puts $report [format "%-9s %-6s %9s %9s %9s %9s %9s %9s" clock corner registers "min ps" "mean ps" "max ps" "skew ps" "ports ps"]
foreach clock {clk_core clk_fab} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![is_macro $pin]} { lappend pins $pin }
    }
    if {![llength $pins]} {
        lappend failures "$clock reaches no register"
        continue
    }
    foreach corner {slow fast} {
        set times {}
        set port_times {}
        foreach pin $pins {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                lappend failures "$clock has no arrival at [get_full_name $pin] ($corner)"
                continue
            }
            lappend times $time
            if {[dict exists $port_pins [get_full_name $pin]]} {
                lappend port_times [list $time [get_full_name $pin]]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set spread "-"
        if {[llength $port_times]} {
            set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $port_times {
                list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
            }]] 0]
            set spread [format %.1f [lindex $worst 0]]
            if {[lindex $worst 0] > $budget} {
                lappend failures [format "%s %s: port register %s is %.1f ps from the mean, over %.0f ps" \
                    $clock $corner [lindex $worst 1] [lindex $worst 0] $budget]
            }
        }
        puts $report [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9s" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}] $spread]
    }
}
puts $report "port registers: [dict size $port_pins], budget ${budget} ps from the mean at each corner"
close $report

report_clock_skew -digits 1 > $out/clock_skew.rpt
report_clock_latency -digits 1 >> $out/clock_skew.rpt

# Timing summary
proc worst_slack {side corner} {
    with_output_to_variable ends { report_checks -path_delay $side -scene $corner -group_path_count 1 -format end -digits 1 }
    set worst ""
    foreach line [split $ends \n] {
        if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
    puts $summary [format "%-5s setup_worst_ps %8s  hold_worst_ps %8s" $corner [worst_slack max $corner] [worst_slack min $corner]]
}
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "checks [expr {[llength $failures] ? [join $failures {; }] : {pass}}]"
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $out/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $out/timing.rpt

if {[llength $failures]} {
    puts "report_clock: [join $failures {; }]"
    exit 1
}
