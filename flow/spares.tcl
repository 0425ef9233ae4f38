# Spare-cell groups in the free sites of the routed release 1.2 layout
read_db $::env(SPARES_DB)
# The router's thread count is pinned, so that the stage repeats exactly.
# It has always run at one thread, which this keeps.
set_thread_count 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir $::env(SPARES_REPORT)
file mkdir $report_dir
set log [open $report_dir/spares.rpt w]
proc note {text} {
    puts $::log $text
    puts "spares: $text"
}

# Group content, as in scripts/spare_plan.py. Each tie drives at most 12
# inputs, and the flip-flop has a tie of its own, clock included.
set content {
    inv   INVx1_ASAP7_75t_R   4
    buf   BUFx2_ASAP7_75t_R   1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2  XOR2x1_ASAP7_75t_R  1
    sdff  SDFHx1_ASAP7_75t_R  1
    tie   TIELOx1_ASAP7_75t_R 3
}
set tie_of {inv 0 buf 0 nand2 0 xor2 0 nor2 1 aoi22 1 oai22 1 sdff 2}

# Group points
set points {}
set grid [open $::env(SPARES_GRID)]
gets $grid header
if {$header ne "column,row,x_um,y_um"} { error "spares: unexpected grid header '$header'" }
while {[gets $grid line] >= 0} {
    lassign [split $line ,] column row x y
    lappend points [list $column $row [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $grid
note "[llength $points] group points"

# Rows, and fill and decap cells by row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] $row
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [master_of $inst]]
}

set row_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $row_cells] {
    dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}

# SRAM halos and pin-side keep-outs, as the floorplan made them: rows cut
# 2 um from an SRAM, and on the pin side the end cap, one site and 2 um more
set halo [expr {2 * $dbu}]
set pin_side [expr {2 * $dbu + [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] + $site_width}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    if {[$inst getOrient] eq "MY"} { set x1 [expr {$x1 + $pin_side}] } else { set x0 [expr {$x0 - $pin_side}] }
    lappend keepouts [list $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
}

proc in_keepout {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return 1 }
    }
    return 0
}

# Signal wires on M1 and M2, by row, so that groups go where the router
# has to move few neighbours
set wires {}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ne "M1" && $layer ne "M2"} continue
        set first [expr {([$shape yMin] - 270) / $row_height}]
        set last [expr {([$shape yMax] - 270 - 1) / $row_height}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend wires $index [list [$shape xMin] [$shape xMax]]
        }
    }
}

proc wire_overlap {row_y x0 x1} {
    set index [expr {($row_y - 270) / $::row_height}]
    if {![dict exists $::wires $index]} { return 0 }
    set total 0
    foreach span [dict get $::wires $index] {
        lassign $span wx0 wx1
        set overlap [expr {min($x1, $wx1) - max($x0, $wx0)}]
        if {$overlap > 0} { incr total $overlap }
    }
    return $total
}

# Best free site for a width near a point, within a window, on fill cells
# only and outside the keep-outs. Cost is the distance plus twice the length
# of M1 and M2 signal wire over the cell. The window is 3 um and six rows,
# and twice that where the first finds no run wide enough (a flop in a
# crowded channel).
set windows [list [list [expr {3 * $dbu}] 6] [list [expr {6 * $dbu}] 12]]

proc free_site {width x y} {
    foreach window $::windows {
        lassign $window ::window_x ::window_rows
        set site [free_site_within $width $x $y]
        if {$site ne ""} { return $site }
    }
    return ""
}

proc free_site_within {width x y} {
    set best {}
    set best_cost 1e18
    foreach row_y [dict keys $::rows] {
        if {abs($row_y + $::row_height / 2 - $y) > $::window_rows * $::row_height} continue
        if {![dict exists $::row_cells $row_y]} continue
        set run_start -1
        set run_end -1
        set runs {}
        foreach cell [concat [dict get $::row_cells $row_y] [list {1e18 1e18 {}}]] {
            lassign $cell cx0 cx1 inst
            if {$inst ne "" && [is_fill $inst] && $cx0 == $run_end} {
                set run_end $cx1
                continue
            }
            if {$run_start >= 0 && $run_end - $run_start >= $width} { lappend runs [list $run_start $run_end] }
            set run_start -1
            set run_end -1
            if {$inst ne "" && [is_fill $inst]} {
                set run_start $cx0
                set run_end $cx1
            }
        }
        foreach run $runs {
            lassign $run start end
            set low [expr {max($start, $x - $::window_x)}]
            set high [expr {min($end - $width, $x + $::window_x - $width)}]
            for {set sx [expr {$start + (($low - $start + $::site_width - 1) / $::site_width) * $::site_width}]} {$sx <= $high} {incr sx $::site_width} {
                if {[in_keepout $sx $row_y [expr {$sx + $width}] [expr {$row_y + $::row_height}]]} continue
                set cost [expr {abs($sx + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)
                                + 2 * [wire_overlap $row_y $sx [expr {$sx + $width}]]}]
                if {$cost < $best_cost} {
                    set best [list $row_y $sx]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# A new cell in place of the fill cells under it
set removed_fill {}
proc place_at {inst row_y sx} {
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach cell [dict get $::row_cells $row_y] {
        lassign $cell cx0 cx1 other
        if {$other ne "" && $cx1 > $sx && $cx0 < $sx + $width} {
            if {![is_fill $other]} { error "spares: [$other getName] under [$inst getName]" }
            lappend ::removed_fill [master_of $other]
            odb::dbInst_destroy $other
            continue
        }
        lappend kept $cell
    }
    $inst setOrient [[dict get $::rows $row_y] getOrient]
    $inst setLocation $sx $row_y
    $inst setPlacementStatus FIRM
    lappend kept [list $sx [expr {$sx + $width}] $inst]
    dict set ::row_cells $row_y [lsort -integer -index 0 $kept]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spares: [master_of $inst] has no pin $pin" }
    $iterm connect $net
}

# Groups, largest cells first
set order {}
set counts {}
foreach {kind master count} $content {
    dict set counts $kind $count
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set i 0} {$i < $count} {incr i} { lappend order [list $width $kind $i $master] }
}
set order [lsort -integer -decreasing -index 0 $order]

set added 0
set failed {}
set spread_worst 0
foreach point $points {
    lassign $point column row px py
    set prefix spare_${column}_${row}
    set group {}
    foreach item $order {
        lassign $item width kind i master
        set name [expr {[dict get $counts $kind] > 1 ? "${prefix}_${kind}_$i" : "${prefix}_$kind"}]
        set site [free_site $width $px $py]
        if {$site eq ""} {
            lappend failed [format "%s %s at (%.2f, %.2f) um: no free site of %.3f um" $prefix $kind \
                [expr {$px / double($::dbu)}] [expr {$py / double($::dbu)}] [expr {$width / double($::dbu)}]]
            break
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        lassign $site row_y sx
        place_at $inst $row_y $sx
        dict set group $kind.$i $inst
        incr added
    }
    if {[dict size $group] != [llength $order]} continue

    # ties: every input of the group low through its own tie cells
    for {set t 0} {$t < 3} {incr t} {
        set net [odb::dbNet_create $block ${prefix}_low_$t]
        connect [dict get $group tie.$t] L $net
        dict set tie_nets $t $net
    }
    dict for {key inst} $group {
        lassign [split $key .] kind i
        if {$kind eq "tie"} continue
        set net [dict get $tie_nets [dict get $tie_of $kind]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} { $iterm connect $net }
        }
        foreach iterm [$inst getITerms] {
            set pin [$iterm getMTerm]
            if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "spares: [$inst getName]/[$pin getName] floats"
            }
        }
    }

    # A later ECO clears dont_touch on the cells that it takes, since
    # nothing connects to a dont_touch cell.
    dict for {key inst} $group { $inst setDoNotTouch 1 }

    # group spread about its point
    set xs {}
    set ys {}
    dict for {key inst} $group {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set offset [expr {abs($cx - $px) + abs($cy - $py)}]
    set spread_worst [expr {max($spread_worst, $offset)}]
    note [format "group %s at (%.2f, %.2f) um, box %.2f x %.2f um, centre %.2f um from its point" $prefix \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] \
        [expr {$offset / double($dbu)}]]
}
if {[llength $failed]} {
    foreach line $failed { note "FAIL $line" }
    error "spares: [llength $failed] groups could not be placed whole"
}
note [format "cells added %d, fill cells removed %d, worst group centre %.2f um from its point" \
    $added [llength $removed_fill] [expr {$spread_worst / double($dbu)}]]
foreach master [lsort -unique $removed_fill] {
    note "removed [llength [lsearch -all -exact $removed_fill $master]] $master"
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# tie nets, routed incrementally
global_route -start_incremental
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt -verbose 1

# fill of both flavours, since gaps beside LVT cells take LVT fill
set fill_cells {}
foreach flavour {R L} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${kind}_ASAP7_75t_$flavour }
}
filler_placement -prefix SPARES_FILLER_ $fill_cells
global_connect
check_placement -verbose
note "antenna violations: [check_antennas]"
close $log
write_db $::env(SPARES_OUT)
