# Floorplan of trf_slice: SRAM row along the north edge, pins by interface,
# then scan flops in place of the plain ones.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts "floorplan: core [format %.2f [expr {$core_ux - $core_lx}]] x [format %.2f [expr {$core_uy - $core_ly}]] um"

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Macros by master, in the order of the index in their instance names
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set stub_rams [macros_of $block fakeram7_256x34]
set const_rams [macros_of $block fakeram_256x64]
set queue_rams [macros_of $block fakeram7_128x64]
if {[llength $stub_rams] != 6 || [llength $const_rams] != 4 || [llength $queue_rams] != 1} {
    error "floorplan: expected 6 stub, 4 constant and 1 queue SRAM, found\
        [llength $stub_rams], [llength $const_rams] and [llength $queue_rams]"
}
lassign $stub_rams layer1 layer2 layer3 layer4 layer5 layer6
lassign $const_rams const0 const1 const2 const3
set queue [lindex $queue_rams 0]

# SRAM row
# The pins of every SRAM are on one M4 side edge. The west group is mirrored
# (MY) and the east group kept (R0), so that all pins face the centre. Each
# macro has its logic channel on its pin side. The west end is left free for
# the bus slave, registers and crossings, next to their pins.
set west_end 24.0
set west_group [list $layer1 $const0 $layer2 $const1 $layer3]
set east_group [list $layer4 $const2 $layer5 $const3 $layer6]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]

proc macro_width {inst} {
    return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDefUnits])}]
}
proc macro_height {inst} {
    return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDefUnits])}]
}
proc place_sram {inst x orientation top} {
    set dbu [[$inst getBlock] getDefUnits]
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    # The signal pins lie 0.012 um above a multiple of 0.048 in the macro, so
    # an origin on that grid puts them on the M4 tracks; off them the router
    # finds no access to any pin.
    set y [expr {floor(($top - [macro_height $inst]) / 0.048 + 1e-6) * 0.048}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
}

set queue_width [macro_width $queue]
set queue_x [expr {$centre_x - $queue_width / 2.0}]

# west group: macro, then its channel
set west_span [expr {$queue_x - ($core_lx + $west_end)}]
set west_width 0.0
foreach inst $west_group { set west_width [expr {$west_width + [macro_width $inst]}] }
set west_channel [expr {($west_span - $west_width) / [llength $west_group]}]
set x [expr {$core_lx + $west_end}]
foreach inst $west_group {
    place_sram $inst $x MY $core_uy
    set x [expr {$x + [macro_width $inst] + $west_channel}]
}

# queue: pins west, sharing the channel east of layer 3
place_sram $queue $queue_x R0 $core_uy

# east group: channel, then its macro; layer 6 ends at the core's east edge
set east_span [expr {$core_ux - ($queue_x + $queue_width)}]
set east_width 0.0
foreach inst $east_group { set east_width [expr {$east_width + [macro_width $inst]}] }
set east_channel [expr {($east_span - $east_width) / [llength $east_group]}]
set x [expr {$queue_x + $queue_width}]
foreach inst $east_group {
    set x [expr {$x + $east_channel}]
    if {$inst eq $layer6} { set x [expr {$core_ux - [macro_width $inst]}] }
    place_sram $inst $x R0 $core_uy
    set x [expr {$x + [macro_width $inst]}]
}
puts [format "floorplan: channels %.1f um west, %.1f um east" $west_channel $east_channel]
if {$west_channel < 8.0 || $east_channel < 8.0} {
    error "floorplan: SRAM channels under 8 um; the core is too narrow for the row"
}

# Keep-outs
# Rows are cut 2 um around each SRAM (tapcell halo). On the pin side a
# further 2 um, past the end cap of each cut row and one site for its
# snapping, is kept free of cells, so
# that the 70 to 130 M4 pins of each SRAM have room for their vias and hold
# buffers stand off the pin edge.
set pin_keepout 2.0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set row_end [expr {$::env(MACRO_ROWS_HALO_X) + ($tap_width + $site_width) / double($dbu)}]
set below [expr {$::env(MACRO_ROWS_HALO_Y)}]
foreach inst [concat $west_group [list $queue] $east_group] {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ly [expr {[$box yMin] / double($dbu) - $below}]
    set ux [expr {[$box xMax] / double($dbu)}]
    set uy [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$ux + $row_end}] $ly [expr {$ux + $row_end + $pin_keepout}] $uy]
    } else {
        set region [list [expr {$lx - $row_end - $pin_keepout}] $ly [expr {$lx - $row_end}] $uy]
    }
    create_blockage -region $region -inst [$inst getName]
}

# Pins
# North (M5): lane A above layers 1 to 3, track input above the queue, lane B
# above layers 4 to 6. South (M5): track output at the centre. West (M4):
# test, bus, clocks and resets.
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# An M5 pin on the long edges must keep clear of the M5 supply straps,
# whose VSS and VDD pair covers 0.24 to 0.552 um of every 5.4 um (pdn.tcl):
# a pin in line with a strap end breaks the M5 spacing. The pin's centre
# keeps 0.096 um from the pair, which leaves room for the snap to a track.
proc clear_of_straps {x} {
    set base [expr {$x - fmod($x, 5.4)}]
    set phase [expr {$x - $base}]
    if {$phase > 0.144 && $phase < 0.648} {
        if {$phase < 0.396} {
            set x [expr {floor(($base + 0.144) / 0.048) * 0.048}]
        } else {
            set x [expr {ceil(($base + 0.648) / 0.048) * 0.048}]
        }
    }
    return $x
}

proc spread_pins {pins layer edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set die_lx [expr {[$die xMin] / double($dbu)}]
    set die_ly [expr {[$die yMin] / double($dbu)}]
    set die_uy [expr {[$die yMax] / double($dbu)}]
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list [clear_of_straps [snap $along 0.048]] $die_uy] }
            south { set location [list [clear_of_straps [snap $along 0.048]] $die_ly] }
            west  { set location [list $die_lx [snap $along 0.048]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc x_span {insts} {
    set lx {}
    set ux {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend lx [$box xMin]
        lappend ux [$box xMax]
    }
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[tcl::mathfunc::min {*}$lx] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ux] / double($dbu)}]]
}

set lane_a [concat stub_a_valid [bus_bits stub_a_data 40]]
set lane_b [concat stub_b_valid [bus_bits stub_b_data 40]]
set track_in [concat trk_in_valid trk_in_ready [bus_bits trk_in_data 64]]
set track_out [concat trk_out_valid trk_out_ready [bus_bits trk_out_data 96]]

spread_pins $lane_a M5 north {*}[x_span [list $layer1 $layer3]]
spread_pins $lane_b M5 north {*}[x_span [list $layer4 $layer6]]
set track_in_half [expr {max($queue_width, 0.25 * [llength $track_in]) / 2.0}]
spread_pins $track_in M5 north [expr {$centre_x - $track_in_half}] [expr {$centre_x + $track_in_half}]
set track_out_half [expr {0.5 * [llength $track_out] / 2.0}]
spread_pins $track_out M5 south [expr {$centre_x - $track_out_half}] [expr {$centre_x + $track_out_half}]

# West edge, south to north. Scan chain k keeps its input and output side by
# side, so that the chain can leave and return at its own band.
set scan_south {}
set scan_north {}
for {set chain 1} {$chain <= 15} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain <= 7} { lappend scan_south {*}$pair } else { lappend scan_north {*}$pair }
}
set bus_in [concat ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] \
    [bus_bits ahb_hburst 3] [bus_bits ahb_hprot 4] ahb_hready [bus_bits ahb_haddr 16] \
    [bus_bits ahb_hwdata 32]]
set bus_out [concat ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32]]
set west [concat scan_mode scan_en $scan_south $bus_in \
    clk_fab rst_fab_n "scan_in\[0\]" "scan_out\[0\]" clk_core rst_core_n \
    $bus_out $scan_north]
# West pins from the die's south edge to the core's top
set die_ly [expr {[[$block getDieArea] yMin] / double($dbu)}]
spread_pins $west M4 west $die_ly $core_uy

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}

source [file join [file dirname [info script]] scan_swap.tcl]
