# Core clock trunk, branches and taps of trf_slice, ahead of the tree builder

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set row_height 0.27

# Clock wires are estimated at M5's values, not the platform's mean.
set_wire_rc -clock -layer M5

set clock_port [$block findBTerm clk_core]
set core_clock [$clock_port getNet]

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. They come off the clock here and are hung on the
# register tree after it is built.
set ::sram_clock_pins {}
foreach iterm [$core_clock getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
}
foreach pin $::sram_clock_pins {
    lassign $pin name mterm
    [[$block findInst $name] findITerm $mterm] disconnect
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins taken off clk_core"

# Registers and clock gates on the core clock, and the height of the trunk
set sinks [$core_clock getITerms]
set y_sum 0.0
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set y_sum [expr {$y_sum + $y / double($dbu)}]
}
set trunk_y [expr {$core_ly + round(($y_sum / [llength $sinks] - $core_ly) / $row_height) * $row_height}]

# Doubled width and spacing for the trunk and the branches
create_ndr -name clock_trunk -width *2 -spacing *2

set ::buffer_master [$db findMaster $::env(CLOCK_BRANCH_CELL)]
set ::clock_tree_cells {}
proc clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block $::buffer_master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_tree_cells $inst
    return $output
}

# Trunk: a buffer at the pin, then equal steps to the centre, untapped
set pin_box [$clock_port getBBox]
set pin_y [expr {$core_ly + round((([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu - $core_ly) / $row_height) * $row_height}]
set net [clock_buffer clock_trunk_0 [expr {$core_lx + 0.5}] $pin_y $core_clock]
set ndr_nets [list $net]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set steps [expr {int(ceil(($centre_x - $core_lx) / $::env(CLOCK_TRUNK_STEP)))}]
for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$core_lx + $step * ($centre_x - $core_lx) / $steps}]
    set net [clock_buffer clock_trunk_$step $x $trunk_y $net]
    lappend ndr_nets $net
}

# Branches: each level halves the span, east and west, down to one tap at
# the centre of each slice. Every tap sees the same cells and the same
# length of wire.
set slices $::env(CLOCK_SLICES)
set levels [expr {int(round(log($slices) / log(2)))}]
if {(1 << $levels) != $slices} {
    error "clock: CLOCK_SLICES must be a power of two, not $slices"
}
set width [expr {$core_ux - $core_lx}]
set parents [list $net]
for {set level 1} {$level <= $levels} {incr level} {
    set children {}
    set count [expr {1 << $level}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$core_lx + (2 * $index + 1) * $width / (2 * $count)}]
        set name [expr {$level == $levels ? "clock_tap_$index" : "clock_branch_${level}_$index"}]
        lappend children [clock_buffer $name $x $trunk_y [lindex $parents [expr {$index / 2}]]]
    }
    if {$level < $levels} { lappend ndr_nets {*}$children }
    set parents $children
}
set tap_nets $parents
foreach net $ndr_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Slices
# Registers move to the tap of their slice. Each clock gate is copied for
# every group of at most CLOCK_GATE_FANOUT of its registers in a slice, and
# the copy drives them without a tree. The tree builder then sees every
# register within one slice of its tap, and counts the gates' own delay
# when it balances the tap's tree.
set ::slice_width [expr {$width / $slices}]
set ::core_lx $core_lx
set ::slices $slices
proc slice_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    set slice [expr {int(($x / double([[ord::get_db_block] getDefUnits]) - $::core_lx) / $::slice_width)}]
    return [expr {max(0, min($::slices - 1, $slice))}]
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc move_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Sinks of a root net to the taps, each slice's registers of a clock gate
# in groups from south to north
proc split_by_slice {root taps} {
    set block [ord::get_db_block]
    set fanout $::env(CLOCK_GATE_FANOUT)
    set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
    set gates {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        } else {
            move_pins [list $iterm] [lindex $taps [slice_of $iterm]]
        }
    }
    set copies 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set by_slice {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} { dict lappend by_slice [slice_of $iterm] $iterm }
        }
        set groups {}
        dict for {slice iterms} $by_slice {
            set ordered [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [$iterm getAvgXY] 2]}]]
            set count [expr {int(ceil([llength $ordered] / double($fanout)))}]
            for {set index 0} {$index < $count} {incr index} {
                set first [expr {$index * [llength $ordered] / $count}]
                set last [expr {($index + 1) * [llength $ordered] / $count - 1}]
                lappend groups [list $slice [lmap entry [lrange $ordered $first $last] {lindex $entry 0}]]
            }
        }
        set name [$gate getName]
        foreach group [lrange $groups 1 end] {
            lassign $group slice iterms
            set copy [odb::dbInst_create $block $gate_master "${name}_copy_$copies"]
            set net [odb::dbNet_create $block "${name}_copy_${copies}_clock"]
            $net setSigType CLOCK
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect [lindex $taps $slice]
            [$copy findITerm GCLK] connect $net
            move_pins $iterms $net
            $copy setLocation {*}[centre_of $iterms]
            $copy setPlacementStatus PLACED
            incr copies
        }
        lassign [lindex $groups 0] slice iterms
        move_pins [list [$gate findITerm CLK]] [lindex $taps $slice]
        $gate setLocation {*}[centre_of $iterms]
    }
    puts "clock: [$root getName] drives [llength $gates] clock gates and $copies copies"
}

set stem [odb::dbNet_create $block clock_sinks]
move_pins $sinks $stem
split_by_slice $stem $tap_nets
odb::dbNet_destroy $stem

set fabric_clock [[$block findBTerm clk_fab] getNet]
split_by_slice $fabric_clock [lrepeat $slices $fabric_clock]

# Clock gates and their copies find their rows here; the cells of the
# trunk and branches stand where they were put.
detailed_placement
foreach inst $::clock_tree_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap net $ndr_nets {get_nets [$net getName]}]
set_dont_touch [lmap inst $::clock_tree_cells {get_cells [$inst getName]}]

# The tree builder works on the taps and the fabric clock.
set tree_nets [concat $tap_nets [list $fabric_clock]]
puts "clock: trunk at y [format %.2f $trunk_y] um in $steps steps, [llength $tap_nets] taps"

# The DC clock gates need about 200 ps of enable setup at the slow corner.
set_dont_use {ICGx*DC_ASAP7_75t_R}

set ::env(CTS_ARGS) [list \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R \
    -sink_clustering_enable \
    -repair_clock_nets \
    -max_skew $::env(CLOCK_MAX_SKEW)]
