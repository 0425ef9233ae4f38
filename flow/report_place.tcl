# Slow-corner timing of the placed design, with the checks that hold the
# flow: no unconstrained endpoint, legal placement, every supply pin joined.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] { read_liberty $lib }
    }
    foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] { read_liberty $lib }
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out
set failures {}

# paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/timing_slow.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_slow.rpt

# Worst setup slack by unit, from the 2000 worst core endpoints
with_output_to_variable ends { report_checks -path_delay max -group_path_count 2000 -format end }
set units {}
foreach line [split $ends \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} continue
    set unit [expr {[string first / $pin] > 0 && [string first / $pin] < [string last / $pin] ? [lindex [split $pin /] 0] : "top"}]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        set count [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] : 0}]
        dict set units $unit [list $slack $pin $count]
    }
    if {$slack < 0} {
        dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]]
    }
}
set unit_report [open $out/units_slow.rpt w]
puts $unit_report [format "%-20s %10s %10s  %s" unit "worst ps" failing "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] slack pin count
    puts $unit_report [format "%-20s %10.1f %10d  %s" $unit $slack $count $pin]
}
close $unit_report
file delete $out/unit_paths_slow.rpt
foreach unit [dict keys $units] {
    lassign [dict get $units $unit] slack pin count
    if {$slack < 0} {
        report_checks -path_delay max -to [get_pins $pin] -format full -fields {fanout cap slew} -digits 1 >> $out/unit_paths_slow.rpt
    }
}

# constraints
check_setup -verbose > $out/check_setup.rpt
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    lappend failures "$count unconstrained endpoints"
}

# placement and supplies
with_output_to_variable legal { check_placement -verbose }
if {[regexp -nocase {fail|violation} $legal]} {
    lappend failures "placement is not legal"
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins not joined"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

# summary
set summary [open $out/summary_slow.rpt w]
puts $summary [format "setup_worst_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_worst_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set area 0.0
set dbu [[ord::get_db_block] getDefUnits]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}
puts $summary [format "cell_area_um2 %.0f" $area]
puts $summary "checks [expr {[llength $failures] ? [join $failures {; }] : {pass}}]"
close $summary

if {[llength $failures]} {
    puts "report_place: [join $failures {; }]"
    exit 1
}
