# LVT cells with setup slack back to RVT on the routed design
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
read_db $::env(STAGE_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
set min_rvt $::env(VT_MIN_RVT)

proc vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr counts $flavour }
    }
    return $counts
}
proc rvt_share {counts} {
    return [expr {100.0 * [dict get $counts R] / ([dict get $counts R] + [dict get $counts L] + [dict get $counts SL])}]
}

set counts [vt_counts]
set share [rvt_share $counts]
set start_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "vt: RVT %d, LVT %d, SLVT %d, RVT share %.1f%%, worst setup %.1f ps" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $start_slack]
if {[dict get $counts SL]} {
    error "vt: [dict get $counts SL] SLVT instances"
}

# Until RVT is VT_MIN_RVT percent of the standard cells (filler, tap and
# decap left out), LVT cells go by the setup slack at their outputs, most
# first, and each batch stays only if the worst setup slack holds. RVT and
# LVT cells of one function share their layout, so the wires stay.
set keep_slack [expr {min(0.0, $start_slack)}]
set batch 500
set margin 60.0
if {$share < $min_rvt} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> function]} continue
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || [$inst isDontTouch]} continue
        if {[[ord::get_db] findMaster ${function}_ASAP7_75t_R] eq "NULL"} continue
        set slack ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set pin_slack [get_property $pin slack_max]
            if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
        }
        if {$slack ne "" && $slack > $margin} {
            lappend candidates [list $slack [$inst getName] ${function}_ASAP7_75t_R $master]
        }
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "vt: [llength $candidates] LVT cells with over $margin ps of setup slack"

    set swapped 0
    while {$share < $min_rvt && [llength $candidates]} {
        set group [lrange $candidates 0 [expr {$batch - 1}]]
        set candidates [lrange $candidates $batch end]
        foreach entry $group {
            replace_cell [lindex $entry 1] [lindex $entry 2]
        }
        set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {$slack < $keep_slack} {
            foreach entry $group {
                replace_cell [lindex $entry 1] [lindex $entry 3]
            }
            puts [format "vt: batch taken back, worst setup %.1f ps" $slack]
            set batch [expr {$batch / 2}]
            if {$batch < 10} break
            continue
        }
        incr swapped [llength $group]
        set share [rvt_share [vt_counts]]
    }
    puts [format "vt: %d cells swapped to RVT, RVT share %.1f%%" $swapped $share]
} else {
    puts [format "vt: RVT share %.1f%% meets %s%%, no cell swapped" $share $min_rvt]
}

if {$share < $min_rvt} {
    error [format "vt: RVT share %.1f%% stays under %s%%" $share $min_rvt]
}
write_db $::env(STAGE_OUT)
