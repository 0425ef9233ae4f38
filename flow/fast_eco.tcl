# Metal change of the fast grade: the duplicate window's gate enables take
# trk_out_ready ahead of the port's hold buffers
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
read_db $::env(ECO_DB)

# The router's thread count is pinned, so that the stage repeats exactly
set_thread_count $::env(ECO_THREADS)

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT)
file mkdir $report_dir
set log [open $report_dir/fast_eco.rpt w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts "fast_eco: $text"
}
proc slacks {label} {
    note [format "%s: setup %.1f ps, hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
slacks start

# Chain of buffers from the port
# Hold repair put a string of buffers between trk_out_ready and its input
# buffer, for the track output's registers. Each link has one load, a
# buffer, until the input buffer's net fans out.
set chain [list [[$block findBTerm trk_out_ready] getNet]]
while 1 {
    set loads [lmap iterm [[lindex $chain end] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    lappend chain [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
}
# The window's loads move to the output of the port's first buffer. Their
# cone ends at clock gates that take the clock 115 ps before the mean
# register, so it needs no hold delay, while the track output's loads keep
# the whole chain. A layout whose port has no chain needs no move.
set target [lindex $chain 1]
if {[llength $chain] < 3} {
    note "trk_out_ready passes [expr {[llength $chain] - 1}] buffers, no hold chain: nothing to move"
} else {
    note "trk_out_ready passes [expr {[llength $chain] - 1}] buffers: [lmap net $chain {$net getName}]"
    global_route -start_incremental
    set touched [list [lindex $chain end] $target]
    set moved 0
    foreach iterm [[lindex $chain end] getITerms] {
        if {![$iterm isInputSignal] || ![string match u_dup_window/* [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $target
        note "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$target getName]"
        incr moved
    }
    if {!$moved} { error "fast_eco: no duplicate window load on [[lindex $chain end] getName]" }

    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt -verbose 1
    check_placement -verbose
}

# Timing on the routed change, extracted once and read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/fast_eco.spef
read_spef -corner slow $report_dir/fast_eco.spef
read_spef -corner fast $report_dir/fast_eco.spef
slacks routed
report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_nets [$target getName]]] \
    -group_path_count 3 -fields {slew cap} -digits 1 > $report_dir/paths_window.rpt
report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_nets [$target getName]]] \
    -group_path_count 3 -fields {slew cap} -digits 1 >> $report_dir/paths_window.rpt

if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)} {
    error "fast_eco: hold under $::env(ECO_HOLD_MARGIN) ps"
}
close $log
write_db $::env(ECO_OUT)
