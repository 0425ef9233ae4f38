# After the tree: matched taps, SRAM clocks, constraints again, repair

source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Ungated nets of the core tree that drive registers, from the taps down
# through the tree's buffers
set leaves {}
set queue {}
foreach net [$block getNets] {
    if {[string match clock_tap_* [$net getName]]} { lappend queue $net }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend queue $next }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
}
if {![llength $leaves]} {
    error "clock: no leaf net of the core tree found"
}

proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    return {0 0}
}

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# driver, fed from that driver's input, so that it is clocked as the leaf's
# registers are and its long wire to the pin loads no register.
set sram_index 0
foreach pin $::sram_clock_pins {
    lassign $pin name mterm
    set iterm [[$block findInst $name] findITerm $mterm]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach net $leaves {
        lassign [driver_xy $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clock_sram_buffer_$sram_index]
    set net [odb::dbNet_create $block clock_sram_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}[$leaf_driver getLocation]
    $buffer setPlacementStatus PLACED
    incr sram_index
    puts [format "clock: %s/%s beside %s, %.1f um away" $name $mterm [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Constraints again: port delays now count from the mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
