# Holds a placed trf_slice and the flow settings to the floorplan and scan
# targets
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc result {name passed detail} {
    puts [format "%-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} { incr ::failures }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# Settings of the flow, from the configuration and the files it includes
proc read_settings {path} {
    set settings {}
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        } elseif {[regexp {^\s*include\s+\$\(FLOW_DIR\)/(\S+)} $line -> file]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $path] $file]]]
        }
    }
    return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
proc setting {name} {
    if {[dict exists $::settings $name]} { return [dict get $::settings $name] }
    return ""
}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]

# Outline and utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline frozen at RTL freeze, and the core inside it, in um
set frozen_die {0 0 376.127 75.225}
set frozen_core {0 0.27 376.11 75.06}
proc same_box {box values} {
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] expected $values {
        if {abs([um $value] - $expected) > 0.001} { return 0 }
    }
    return 1
}
set frozen [expr {[same_box $die $frozen_die] && [same_box $core $frozen_core]
                  && [setting DIE_AREA] eq $frozen_die && [setting CORE_AREA] eq $frozen_core}]
result outline [expr {$frozen && $aspect >= 4.5 && $aspect <= 5.5}] \
    [format "die %.3f x %.3f um, %.2f to 1, frozen outline %s" [um [$die dx]] [um [$die dy]] $aspect [expr {$frozen ? "kept" : "NOT kept"}]]
result utilization [expr {$utilization <= 75}] \
    [format "placed %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# Shapes inside the die
# Rows, supply wires and vias, and pins must lie inside the die. The kit's
# cells draw P_SUB labels up to 0.105 um below a row, or above a flipped
# one, so a row keeps that much from the south and north edges. Some logic
# cells draw labels up to 0.048 um past a side, so a row that ends nearer
# than that to the west or east edge must end in an end cap (a tap cell,
# which draws nothing past its sides).
set overhang_y [expr {round(0.105 * $dbu)}]
set overhang_x [expr {round(0.048 * $dbu)}]
set outside {}
proc inside_die {box lx ly ux uy} {
    return [expr {$lx >= [$box xMin] && $ly >= [$box yMin] && $ux <= [$box xMax] && $uy <= [$box yMax]}]
}
set end_caps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        dict set end_caps "[$box xMin] [$box yMin]" 1
        dict set end_caps "[$box xMax] [$box yMin]" 1
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![inside_die $die [$box xMin] [expr {[$box yMin] - $overhang_y}] [$box xMax] [expr {[$box yMax] + $overhang_y}]]} {
        lappend outside "row [$row getName]"
    }
    if {[$box xMin] - [$die xMin] < $overhang_x && ![dict exists $end_caps "[$box xMin] [$box yMin]"]} {
        lappend outside "row [$row getName] without a west end cap"
    }
    if {[$die xMax] - [$box xMax] < $overhang_x && ![dict exists $end_caps "[$box xMax] [$box yMin]"]} {
        lappend outside "row [$row getName] without an east end cap"
    }
}
set supply_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            incr supply_shapes
            if {![inside_die $die [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
                lappend outside "[$net getName] $layer at [um [$sbox xMin]] [um [$sbox yMin]]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![inside_die $die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend outside "pin [$bterm getName]"
            }
        }
    }
}
result die_edge [expr {![llength $outside] && $supply_shapes > 0 && [llength [$block getRows]] > 0}] \
    [format "%d rows, %d supply shapes and the pins, %d outside the die %s" \
        [llength [$block getRows]] $supply_shapes [llength $outside] [lrange $outside 0 2]]

# Starting utilization: cells and SRAMs of the first synthesis over the core.
# A miss passes only while signoff/pending lists it with its figure.
set channel [open $::env(SYNTH_AREA_FILE) r]
set synth_text [read $channel]
close $channel
if {![regexp {area\s+([0-9.]+)} $synth_text -> synth_area]} {
    result starting_util 0 "no area in $::env(SYNTH_AREA_FILE)"
} else {
    set starting [expr {100.0 * $synth_area / $core_area}]
    set detail [format "%.1f%% at synthesis (%.0f um2 of %.0f um2), target 54%%" $starting $synth_area $core_area]
    set listed 0
    if {[file exists $::env(PENDING_FILE)]} {
        set channel [open $::env(PENDING_FILE) r]
        foreach line [split [read $channel] \n] {
            if {[regexp {^starting_utilization\s} $line]} { set listed 1 }
        }
        close $channel
    }
    if {[format %.0f $starting] <= 54} {
        result starting_util 1 $detail
    } elseif {$listed} {
        puts [format "%-14s %s  %s" starting_util pending "$detail, missed and listed in $::env(PENDING_FILE)"]
    } else {
        result starting_util 0 "$detail, missed and not listed in $::env(PENDING_FILE)"
    }
}

# SRAM row: order, orientation and the north edge, to within one M4 track
proc by_master {macros master} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
lassign [by_master $macros fakeram7_256x34] layer1 layer2 layer3 layer4 layer5 layer6
lassign [by_master $macros fakeram_256x64] const0 const1 const2 const3
set queue [lindex [by_master $macros fakeram7_128x64] 0]
set row [list $layer1 $const0 $layer2 $const1 $layer3 $queue $layer4 $const2 $layer5 $const3 $layer6]
set orientations {MY MY MY MY MY R0 R0 R0 R0 R0 R0}
if {[llength $macros] != 11 || "" in $row} {
    result sram_row 0 "[llength $macros] macros, 11 expected"
} else {
    set problems {}
    set previous_x -1
    foreach inst $row orientation $orientations {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} { lappend problems "[$inst getName] is [$inst getOrient], not $orientation" }
        if {abs([um [$box yMax]] - $core_uy) > 0.05} { lappend problems "[$inst getName] is off the north edge" }
        if {[$box xMin] <= $previous_x} { lappend problems "[$inst getName] is out of order" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] is not fixed" }
        set previous_x [$box xMin]
    }
    result sram_row [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "11 SRAMs west to east, pins toward the centre"}]
}

# Keep-outs: no cell within the row cut of an SRAM, nor on its pin side
# within the cut, the end cap, one site and a further 2 um, but for the end
# caps. This is the floorplan's blockage, 4.162 um from the pin edge, which
# the spare stage keeps as well.
set halo [setting MACRO_ROWS_HALO_X]
set keepouts {}
if {$halo eq ""} {
    result keepouts 0 "MACRO_ROWS_HALO_X is not set in $::env(FLOW_CONFIG)"
} else {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
    set pin_side [expr {$halo + [um [expr {$tap_width + $site_width}]] + 2.0}]
    foreach inst $macros {
        set box [$inst getBBox]
        set lx [expr {[um [$box xMin]] - $halo}]
        set ux [expr {[um [$box xMax]] + $halo}]
        if {[$inst getOrient] eq "MY"} { set ux [expr {[um [$box xMax]] + $pin_side}] } else { set lx [expr {[um [$box xMin]] - $pin_side}] }
        lappend keepouts [list $lx [expr {[um [$box yMin]] - $halo}] $ux [um [$box yMax]] [$inst getName]]
    }
}
set intruders {}
foreach inst $cells {
    if {![$inst isPlaced] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    foreach keepout $keepouts {
        lassign $keepout klx kly kux kuy name
        if {$lx < $kux - 0.001 && $ux > $klx + 0.001 && $ly < $kuy - 0.001 && $uy > $kly + 0.001} {
            lappend intruders "[$inst getName] at $name"
            break
        }
    }
}
if {$halo ne ""} {
    result keepouts [expr {![llength $intruders]}] [format "%d cells in SRAM keep-outs (%.3f um on the pin side) %s" \
        [llength $intruders] $pin_side [lrange $intruders 0 2]]
}

# Pins by edge and span
proc pin_box {bterm} {
    set box [$bterm getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
proc span_of {insts} {
    set lx [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]]
    set ux [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]]
    return [list [um $lx] [um $ux]]
}
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set half_width [expr {($core_ux - $core_lx) / 2.0}]
set rules [list \
    {stub_a_*} north [expr {"" in $row ? {0 0} : [span_of [list $layer1 $layer3]]}] \
    {stub_b_*} north [expr {"" in $row ? {0 0} : [span_of [list $layer4 $layer6]]}] \
    {trk_in_*} north [list [expr {$centre_x - 0.15 * $half_width}] [expr {$centre_x + 0.15 * $half_width}]] \
    {trk_out_*} south [list [expr {$centre_x - 0.25 * $half_width}] [expr {$centre_x + 0.25 * $half_width}]] \
    {ahb_*} west {} {clk_*} west {} {rst_*} west {} {scan_*} west {}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern edge span} $rules {
        if {![string match $pattern $name]} continue
        incr checked
        set found [edge_of $bterm]
        lassign [pin_box $bterm] lx ly ux uy
        if {$found ne $edge} {
            lappend misplaced "$name on $found"
        } elseif {[llength $span] && ($lx < [lindex $span 0] - 0.5 || $ux > [lindex $span 1] + 0.5)} {
            lappend misplaced "$name outside its span"
        }
        break
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
result pins [expr {![llength $misplaced] && $checked == $ports && $ports > 0}] \
    "$checked of $ports signal pins by edge and span, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Scan: 16 chains, one clock each, no chain ending on a synchronizer's first
# stage, and only the reset synchronizers left without scan
source [file join [file dirname [info script]] clock_port.tcl]

# What a net drives, through the buffers and inverters that repair put in
proc sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] { lappend found $bterm }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend found {*}[sinks $out] }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set chain_lengths {}
set chain_problems {}
for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_problems "no scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set last ""
    set reaches_out 0
    while {$net ne "NULL" && $length < 100000} {
        set next ""
        foreach sink [sinks $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$index\]"} { set reaches_out 1 }
            } elseif {[[$sink getMTerm] getName] eq "SI"} {
                set next [$sink getInst]
            }
        }
        if {$next eq "" || $reaches_out} break
        incr length
        set last $next
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} { lappend chain_problems "chain $index is empty" }
    if {[dict size $clocks] > 1} { lappend chain_problems "chain $index mixes [dict keys $clocks]" }
    if {$last ne "" && [string match *stage1* [$last getName]]} { lappend chain_problems "chain $index ends on [$last getName]" }
    if {!$reaches_out} { lappend chain_problems "chain $index does not reach scan_out\[$index\]" }
    lappend chain_lengths $length
}
set plain {}
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain] != 4 || [llength [lsearch -all -inline -not $plain *_reset.*]]} {
    lappend chain_problems "flops without scan: $plain"
}
result scan [expr {![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] "; "] : "16 chains of $chain_lengths flops"}]

# Layers: signals M2 to M7, supply mesh up to M9 and nothing else there
set layer_problems {}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    lappend layer_problems "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} { dict set supply_layers [[$sbox getTechLayer] getName] 1 }
            }
        }
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in {M1 M8 M9}} { lappend layer_problems "pin [$bterm getName] on $layer" }
            }
        }
    }
}
foreach layer {M8 M9} {
    if {![info exists supply_layers] || ![dict exists $supply_layers $layer]} {
        lappend layer_problems "no supply mesh on $layer"
    }
}
result layers [expr {![llength $layer_problems]}] \
    [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 3] "; "] : "signals M2 to M7, supply straps on [lsort [dict keys $supply_layers]]"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks pass"
