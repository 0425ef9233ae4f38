# Vt swaps on the routed release 1.4 layout for the 921.9 MHz grade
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
read_db $::env(FAST_DB)

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FAST_SDC)
set_propagated_clock [all_clocks]

# Vt swaps keep every wire, so the start's extracted parasitics hold for
# both corners, as in sign-off.
read_spef -corner slow $::env(FAST_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(FAST_REPORT)
file mkdir $report_dir
set log [open $report_dir/fast_vt.rpt w]
proc note {text} {
    puts $::log $text
    flush $::log
    puts "fast: $text"
}

# Instance names hold brackets, which a pattern would take as a class.
proc pin_pattern {inst iterm} {
    string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]
}

proc swap {name master} {
    set inst [[ord::get_db_block] findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $master]
}

proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }
proc total_setup {} { sta::time_sta_ui [sta::total_negative_slack_cmd max] }

# Cells that may change Vt: standard cells outside the clock network and
# the spares. Clock gates and clock buffers keep RVT, so that the tree
# stays as released. A register may go to LVT only where
# its paths in scan shift keep the hold floor at FF, since its faster
# clock-to-output eats into the hold slack of the next register on its
# chain.
set register_hold {}
set hold_file [open $::env(FAST_SHIFT_HOLD)]
while {[gets $hold_file line] >= 0} {
    lassign [split $line " "] name slack
    dict set register_hold $name $slack
}
close $hold_file
set register_floor $::env(FAST_REGISTER_HOLD)

proc swappable {inst} {
    if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch]} { return 0 }
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP|ICG|DHL|DLL|TIE)} $master]} { return 0 }
    if {![regexp {_ASAP7_75t_[RL]$} $master]} { return 0 }
    if {[regexp {^(DFF|SDF)} $master]} {
        set name [$inst getName]
        if {![dict exists $::register_hold $name] || [dict get $::register_hold $name] < $::register_floor} { return 0 }
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc twin {master flavour} {
    regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_$flavour name
    return $name
}

# A register counts its data input too, for the paths that it ends.
proc output_slack {inst} {
    set slack ""
    set register [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {!([$iterm isOutputSignal] || ($register && $pin_name eq "D"))} continue
        set pin [get_pins -quiet [pin_pattern $inst $iterm]]
        if {$pin eq ""} continue
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack eq "INF" || $pin_slack eq "inf"} continue
        if {$slack eq "" || $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

proc vt_counts {} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr counts $flavour }
    }
    return $counts
}

proc vt_note {label} {
    set counts [vt_counts]
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    note [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, RVT %d, LVT %d, SLVT %d, RVT share %.1f%%" \
        $label [worst_setup] [total_setup] [worst_hold] [dict get $counts R] [dict get $counts L] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts R] / $total}]]
}

proc path_report {file} {
    report_checks -path_delay max -group_path_count 10 -corner slow -fields {slew cap input_pins} -digits 1 > $file
    report_checks -path_delay min -group_path_count 10 -corner fast -fields {slew cap input_pins} -digits 1 >> $file
}

vt_note start
path_report $report_dir/paths_start.rpt

# Swaps to LVT
# Every RVT cell whose output lies on a path with less than the margin goes
# to LVT. Paths only get faster, so a second round picks up the few that the
# larger LVT input pins slowed.
set margin $::env(FAST_SETUP_MARGIN)
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set found 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master] || ![swappable $inst]} continue
        set slack [output_slack $inst]
        if {$slack eq "" || $slack >= $margin} continue
        set target [twin $master L]
        if {[$db findMaster $target] eq "NULL"} continue
        swap [$inst getName] $target
        dict set swapped [$inst getName] $master
        incr found
    }
    vt_note "round $round, $found cells to LVT"
    if {!$found} break
}

# Cells of this stage on a path under the hold floor go back to RVT.
set hold_floor $::env(FAST_HOLD_MARGIN)
if {[worst_hold] < $hold_floor} {
    set returned 0
    dict for {name master} $swapped {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set slack [get_property [get_pins [pin_pattern $inst $iterm]] slack_min]
            if {$slack < $hold_floor} {
                swap $name $master
                incr returned
                break
            }
        }
    }
    vt_note "hold, $returned cells back to RVT"
}

# Recovery
# LVT cells with slack to spare go back to RVT in batches, most slack first,
# and a batch stays only if no path falls under the margin and hold holds.
set keep_setup [expr {min($margin, [worst_setup])}]
set keep_hold [expr {min($hold_floor, [worst_hold])}]
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || ![swappable $inst]} continue
    set slack [output_slack $inst]
    if {$slack eq "" || $slack < $margin + $::env(FAST_RECOVER_BAND)} continue
    lappend candidates [list $slack [$inst getName] [twin $master R] $master]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
note "[llength $candidates] LVT cells with over [expr {$margin + $::env(FAST_RECOVER_BAND)}] ps of setup slack"
set batch 400
set recovered 0
while {[llength $candidates] && $batch >= 10} {
    set group [lrange $candidates 0 [expr {$batch - 1}]]
    foreach entry $group { swap [lindex $entry 1] [lindex $entry 2] }
    if {[worst_setup] < $keep_setup || [worst_hold] < $keep_hold} {
        foreach entry $group { swap [lindex $entry 1] [lindex $entry 3] }
        set batch [expr {$batch / 2}]
        continue
    }
    set candidates [lrange $candidates $batch end]
    incr recovered [llength $group]
}
vt_note "recovery, $recovered cells back to RVT"

# Fill follows the Vt of its neighbours
# A run of fill cells in a row takes LVT when a cell at either end of it is
# LVT, so that the LVT implant has no gap or notch between two LVT cells.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set fill_changed 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    set index 0
    while {$index < $count} {
        set master [[[lindex $cells $index 2] getMaster] getName]
        if {![regexp {^(FILLER|DECAP)} $master]} { incr index; continue }
        set first $index
        while {$index < $count && [regexp {^(FILLER|DECAP)} [[[lindex $cells $index 2] getMaster] getName]]} { incr index }
        set flavour R
        foreach neighbour [list [expr {$first - 1}] $index] {
            if {$neighbour < 0 || $neighbour >= $count} continue
            set cell [lindex $cells $neighbour]
            set touching [expr {$neighbour < $first ? [lindex $cell 1] == [lindex $cells $first 0] : [lindex $cell 0] == [lindex $cells [expr {$index - 1}] 1]}]
            if {$touching && [string match *_ASAP7_75t_L [[[lindex $cell 2] getMaster] getName]]} { set flavour L }
        }
        for {set k $first} {$k < $index} {incr k} {
            set inst [lindex $cells $k 2]
            set master [[$inst getMaster] getName]
            set target [twin $master $flavour]
            if {$target ne $master} {
                $inst swapMaster [$db findMaster $target]
                incr fill_changed
            }
        }
    }
}
note "$fill_changed fill cells changed Vt"

set lvt_out [open $report_dir/lvt_cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_L $master] && ![regexp {^(FILLER|DECAP)} $master]} {
        puts $lvt_out "[$inst getName] $master"
    }
}
close $lvt_out

vt_note end
path_report $report_dir/paths_end.rpt
write_sdc $::env(FAST_SDC_OUT)
write_db $::env(FAST_OUT)
