# ECO 1 on the routed release 1.1 layout: event counters keep the event of a
# clearing write's cycle, and ID reads 0x54524602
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
# The router's thread count is pinned, so that the stage repeats exactly.
# It has always run at one thread, which this keeps.
set_thread_count 1
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT)
file mkdir $report_dir
set log [open $report_dir/eco1.rpt w]
proc note {text} {
    puts $::log $text
    puts "eco1: $text"
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

# The one register whose name matches, by glob
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

# Nets reached from a net through buffers and inverters, with the number of
# inversions on the way
proc repeated_copies {net} {
    set copies [list $net 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current parity]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [master_of $inst]
            if {[regexp {^(BUF|INV)} $master kind] && ![string match *clk* [$inst getName]]} {
                set out [pin_net $inst Y]
                set next [expr {$kind eq "INV" ? 1 - $parity : $parity}]
                lappend copies $out $next
                lappend queue $out $next
            }
        }
    }
    return $copies
}

# Of the copies of a reset with the given inversion count, the one whose
# driver lies nearest to a point
proc nearest_copy {copies parity x y} {
    set best ""
    set best_distance 1e12
    foreach {net inversions} $copies {
        if {$inversions != $parity} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco1: no copy of the reset with $parity inversions" }
    return $best
}

# The net on the other side of an inverter that the net drives or is
# driven by, if there is one
proc inverted_copy {net} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^INV} [master_of [$driver getInst]]]} {
        return [pin_net [$driver getInst] A]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^INV} [master_of [$iterm getInst]]]} {
            return [pin_net [$iterm getInst] Y]
        }
    }
    return ""
}

# Signals that enter a cone of counter logic from another unit. The walk
# goes back through the register file's gates and the top level's repair
# buffers and stops at registers and at cells of other units.
proc foreign_inputs {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        set driver [driver_of $current]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set name [$inst getName]
        set master [master_of $inst]
        if {[regexp {^u_[a-z_]+/} $name] && ![string match u_cfg_regs/* $name]} {
            lappend found $current
            continue
        }
        if {[regexp {^(SDF|DFF|ICG)} $master]} continue
        if {![string match u_cfg_regs/* $name] && [string first / $name] >= 0} continue
        foreach {pin input} [input_nets $inst] { lappend queue $input }
    }
    return [lsort -unique $found]
}

# ---------------------------------------------------------------------------
# Placement in free sites
# ---------------------------------------------------------------------------
# Filler and decap cells by row, so that a new cell can take the place of
# the ones beside its load. A span next to an SRAM is left alone, because
# those channels keep the SRAM pins reachable.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macro_clearance 2000

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [master_of $inst]]
}

proc near_macro {x0 y x1} {
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 - $::macro_clearance && $x0 < $mx1 + $::macro_clearance
            && $y > $my0 - $::macro_clearance && $y < $my1 + $::macro_clearance} {
            return 1
        }
    }
    return 0
}

# placed row cells by row, sorted by x
set row_cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach y [dict keys $row_cells] {
    dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}
proc cached_row {y} {
    if {![dict exists $::row_cells $y]} { return {} }
    return [dict get $::row_cells $y]
}

# Nearest run of fill cells that can hold the width, within eight rows of
# the point; returns row y, x and the fill cells under it
proc free_span {width x y} {
    set best {}
    set best_cost 1e12
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    foreach row_y [dict keys $::rows] {
        if {abs($row_y - $y) > 8 * $row_height} continue
        set run {}
        set run_start -1
        set run_end -1
        foreach cell [concat [cached_row $row_y] [list {1e12 1e12 {}}]] {
            lassign $cell cx0 cx1 inst
            if {$inst ne "" && [is_fill $inst] && ($run_start < 0 || $cx0 == $run_end)} {
                if {$run_start < 0} { set run_start $cx0 }
                set run_end $cx1
                lappend run $cell
                continue
            }
            if {$run_start >= 0 && $run_end - $run_start >= $width} {
                set sx [expr {$x - $width / 2}]
                set sx [expr {$run_start + (($sx - $run_start) / $::site_width) * $::site_width}]
                set sx [expr {max($run_start, min($sx, $run_end - $width))}]
                set cost [expr {abs($sx + $width / 2 - $x) + abs($row_y - $y)}]
                if {$cost < $best_cost && ![near_macro $sx $row_y [expr {$sx + $width}]]} {
                    set under {}
                    foreach item $run {
                        lassign $item fx0 fx1 fill
                        if {$fx1 > $sx && $fx0 < $sx + $width} { lappend under $fill }
                    }
                    set best [list $row_y $sx $under]
                    set best_cost $cost
                }
            }
            set run {}
            set run_start -1
            set run_end -1
            if {$inst ne "" && [is_fill $inst]} {
                set run_start $cx0
                set run_end $cx1
                lappend run $cell
            }
        }
    }
    if {$best eq ""} { error "eco1: no free span of $width near $x $y" }
    return $best
}

set removed_fill {}
set added_cells {}

# A new cell beside a point, in place of the fill cells under it
proc place_beside {inst x y} {
    set width [[$inst getMaster] getWidth]
    lassign [free_span $width $x $y] row_y sx under
    set kept {}
    foreach cell [cached_row $row_y] {
        if {[lsearch -exact $under [lindex $cell 2]] < 0} { lappend kept $cell }
    }
    foreach fill $under {
        lappend ::removed_fill "[$fill getName] [master_of $fill]"
        odb::dbInst_destroy $fill
    }
    lassign [dict get $::rows $row_y] row
    $inst setOrient [$row getOrient]
    $inst setLocation $sx $row_y
    $inst setPlacementStatus PLACED
    lappend kept [list $sx [expr {$sx + $width}] $inst]
    dict set ::row_cells $row_y [lsort -integer -index 0 $kept]
    lappend ::added_cells $inst
    note [format "placed %s %s at %.3f %.3f over %d fill cells" [$inst getName] [master_of $inst] \
        [expr {$sx / 1000.0}] [expr {$row_y / 1000.0}] [llength $under]]
}

proc new_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco1: no master $master" }
    return [odb::dbInst_create $::block $cell $name]
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# ---------------------------------------------------------------------------
# The edits
# ---------------------------------------------------------------------------
global_route -start_incremental

# Core reset of the register file, from its synchronizer's last flop. QN is
# the asserted-high reset, so a copy with one inversion is rst_n.
set core_reset [pin_net [register {u_core_reset.stage3_n*}] QN]
set core_reset_copies [repeated_copies $core_reset]

# Event counters. Bit 0 of each loads, in 1.1, the gate d0 = ~q0 & ~cr with
# cr = clear | ~rst_n, as AND2(QN, keep) or NOR2(q0, cr). In 1.2 a clear in
# an event's cycle loads 1, so d0 becomes d0 | (cr & rst_n & event), one
# AO31 in front of the flop. The event is the one signal that reaches the
# counter's clock gate enable from another unit.
for {set k 0} {$k < 10} {incr k} {
    set flop [register "u_cfg_regs/g_counter??$k??.value??0??\$_SDFF_PP0_"]
    set gate [register "u_cfg_regs/g_counter??$k??.u_counter_gate.u_icg"]
    set q_inverted [pin_net $flop QN]
    set d_old [pin_net $flop D]
    set driver [driver_of $d_old]
    set logic [$driver getInst]
    set function [master_of $logic]

    # the input of the D gate that is not the counter bit
    set other {}
    foreach {pin input} [input_nets $logic] {
        set source [driver_of $input]
        if {$input eq $q_inverted} continue
        if {$source ne "" && [regexp {^INV} [master_of [$source getInst]]]
            && [pin_net [$source getInst] A] eq $q_inverted} continue
        lappend other $input
    }
    if {[llength $other] != 1} { error "eco1: counter $k bit 0 gate $function has [llength $other] other inputs" }
    set other [lindex $other 0]
    lassign [$flop getLocation] fx fy
    if {[regexp {^AND2} $function]} {
        set clear_or_reset [inverted_copy $other]
        if {$clear_or_reset eq ""} {
            set inverter [new_cell INVx1_ASAP7_75t_R eco1_counter_${k}_clear_inverter]
            set clear_or_reset [new_net eco1_counter_${k}_clear]
            connect $inverter A $other
            connect $inverter Y $clear_or_reset
            place_beside $inverter $fx $fy
        }
    } elseif {[regexp {^NOR2} $function]} {
        set clear_or_reset $other
    } else {
        error "eco1: counter $k bit 0 gate is $function"
    }

    set events [foreign_inputs [pin_net $gate ENA]]
    if {[llength $events] != 1} { error "eco1: counter $k has [llength $events] event inputs: [lmap n $events {$n getName}]" }
    set event [lindex $events 0]

    # An event that comes straight from a register of the other unit is its
    # QN, so the AO31 takes an inverted copy of it, or a new inverter.
    set event_driver [driver_of $event]
    if {[[$event_driver getMTerm] getName] eq "QN"} {
        set copies [repeated_copies $event]
        set positive {}
        foreach {net inversions} $copies {
            if {$inversions == 1} { lappend positive $net 1 }
        }
        if {[llength $positive]} {
            set event [nearest_copy $copies 1 $fx $fy]
        } else {
            set inverter [new_cell INVx1_ASAP7_75t_R eco1_counter_${k}_event_inverter]
            set inverted [new_net eco1_counter_${k}_event]
            connect $inverter A $event
            connect $inverter Y $inverted
            place_beside $inverter $fx $fy
            set event $inverted
        }
    }
    set rst_n [nearest_copy $core_reset_copies 1 $fx $fy]
    set cell [new_cell AO31x2_ASAP7_75t_R eco1_counter_${k}_clear_event]
    set d_new [new_net eco1_counter_${k}_d0]
    connect $cell A1 $clear_or_reset
    connect $cell A2 $rst_n
    connect $cell A3 $event
    connect $cell B $d_old
    connect $cell Y $d_new
    connect $flop D $d_new
    place_beside $cell $fx $fy
    note "counter $k: $function [$logic getName], clear or reset [$clear_or_reset getName], rst_n [$rst_n getName], event [$event getName] from [[[driver_of $event] getInst] getName]"
}

# ID bits 0 and 1. The read data register loads ID when the bus reads a
# local address with haddr[2] low and no core read is done; that select is
# rst_n & ~core_read_done & ~haddr[2]. Bit 0 now loads 0 there and bit 1
# loads 1: d0 & (core_read_done | haddr[2]), and d1 | (rst_n & ~(core_read_done | haddr[2])).
set waiting [pin_net [register {u_ahb_slave/core_waiting$*}] QN]
set write [pin_net [register {u_ahb_slave/access_write$*}] QN]
set read_done {}
foreach inst [$block getInsts] {
    if {![string match u_ahb_slave/* [$inst getName]] || ![regexp {^AND3} [master_of $inst]]} continue
    set polarity {}
    foreach {pin input} [input_nets $inst] {
        set source [driver_of $input]
        if {$input eq $write} { dict set polarity write 0 }
        if {$source ne "" && [regexp {^INV} [master_of [$source getInst]]] && [pin_net [$source getInst] A] eq $waiting} {
            dict set polarity waiting 1
        }
    }
    if {[dict size $polarity] == 2} { lappend read_done [pin_net $inst Y] }
}
if {[llength $read_done] != 1} { error "eco1: [llength $read_done] core read done gates" }
set read_done [lindex $read_done 0]

set address_port [$block findBTerm {ahb_haddr[2]}]
set address_buffers {}
foreach iterm [[$address_port getNet] getITerms] {
    if {[regexp {^BUF} [master_of [$iterm getInst]]]} { lappend address_buffers [$iterm getInst] }
}
if {[llength $address_buffers] != 1} { error "eco1: haddr[2] has [llength $address_buffers] input buffers" }
set address_bit [pin_net [lindex $address_buffers 0] Y]

set fab_reset [pin_net [register {u_fab_reset.stage3_n*}] QN]
set fab_reset_copies [repeated_copies $fab_reset]

set bit0 [register {u_ahb_slave/ahb_hrdata??0??$_SDFF_PP0_}]
set bit1 [register {u_ahb_slave/ahb_hrdata??1??$_SDFF_PP0_}]

lassign [$bit0 getLocation] fx fy
set d0_old [pin_net $bit0 D]
set cell [new_cell OA21x2_ASAP7_75t_R eco1_id_bit0]
set d0_new [new_net eco1_id_d0]
connect $cell A1 $read_done
connect $cell A2 $address_bit
connect $cell B $d0_old
connect $cell Y $d0_new
connect $bit0 D $d0_new
place_beside $cell $fx $fy

lassign [$bit1 getLocation] fx fy
set d1_old [pin_net $bit1 D]
set select [new_cell NOR2x1_ASAP7_75t_R eco1_id_select_gate]
set select_net [new_net eco1_id_select]
connect $select A $read_done
connect $select B $address_bit
connect $select Y $select_net
place_beside $select $fx $fy
set cell [new_cell AO21x1_ASAP7_75t_R eco1_id_bit1]
set d1_new [new_net eco1_id_d1]
connect $cell A1 [nearest_copy $fab_reset_copies 1 $fx $fy]
connect $cell A2 $select_net
connect $cell B $d1_old
connect $cell Y $d1_new
connect $bit1 D $d1_new
place_beside $cell $fx $fy
note "ID: core read done [$read_done getName], haddr[2] [$address_bit getName]"

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Wires of the nets whose pins changed are routed again
set touched {}
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} { dict set touched [$net getName] $net }
    }
}
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets touched: [dict size $touched]"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental

# ---------------------------------------------------------------------------
# Timing of the changed paths at global route
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
proc endpoint_slacks {label} {
    set failing 0
    foreach inst $::added_cells {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        note [format "%s %s setup %s hold %s" $label [$inst getName] $setup $hold]
        if {$setup < 0 || $hold < 0} { incr failing }
    }
    return $failing
}
endpoint_slacks "global route:"

# ---------------------------------------------------------------------------
# Detailed routing, fill and the database
# ---------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt -verbose 1
filler_placement -prefix ECO1_FILLER_ {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose
set antennas [check_antennas]
note "antenna violations: $antennas"

# The paths through the new cells are all that the change touches. Where
# one fails, the stage stops, so that no repair reaches the release's cells.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set failing [endpoint_slacks "routed:"]
if {$failing} { error "eco1: $failing new cells on paths with negative slack" }
report_worst_slack -max
report_worst_slack -min

foreach line $removed_fill { puts $log "removed $line" }
note "cells added [llength $added_cells], fill cells removed [llength $removed_fill]"
close $log
write_db $::env(ECO_OUT)
