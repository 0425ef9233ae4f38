# Delay matching at the taps

set block [ord::get_db_block]
set ::delay_cell BUFx2_ASAP7_75t_R
set ::scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]

# Register clock pins below a tap, through the tree's buffers and the clock
# gates
proc registers_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[string match ICG* $master]} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc late_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene $::scene -digits 2 [get_pins $pin] }
    if {[regexp "\\($clock \\^\\)\\s+r\\s+(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return $late
    }
    return ""
}

# Mean latency of a tap, from at most 24 of its registers
proc root_latency {pins clock} {
    set step [expr {max(1, [llength $pins] / 24)}]
    set times {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set time [late_arrival [lindex $pins $index] $clock]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A delay buffer between a tap's buffer and its loads. The chain grows at
# the loads' end, so the tap net stays on the tap buffer. Where all loads
# lie in one module, the buffer's name takes that module's path.
set ::delay_count 0
proc delay_root {net} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set index $::delay_count
    incr ::delay_count
    insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $loads] \
        -buffer_name clock_delay_$index -net_name clock_delayed_$index
}

# The trunk and tap cells may change size here, so legalization may move
# them until the end.
foreach inst $::clock_tree_cells {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
set roots {}
foreach net [$block getNets] {
    if {![string match clock_tap_* [$net getName]]} continue
    set pins [registers_below $net]
    if {[llength $pins]} { lappend roots [list clk_core $net $pins] }
}

# The tree builder balances each tap's tree alone, so the taps' registers
# end at different times. Each tap that ends early gets a chain of delay
# buffers after its buffer, up to the latest tap at the slow corner, in two
# rounds: most of the delay by a first guess of a buffer's delay, then the
# rest by the delay that the first round measured.
set guess 16.0
foreach round {1 2} {
    set latencies {}
    set targets {}
    foreach root $roots {
        lassign $root clock net pins
        set latency [root_latency $pins $clock]
        lappend latencies $latency
        if {$latency ne "" && (![dict exists $targets $clock] || $latency > [dict get $targets $clock])} {
            dict set targets $clock $latency
        }
    }
    set added 0
    foreach root $roots latency $latencies {
        lassign $root clock net pins
        if {$latency eq ""} continue
        set short [expr {[dict get $targets $clock] - $latency}]
        set count [expr {$round == 1 ? int($short / $guess) - 1 : int(round($short / $guess))}]
        for {set index 0} {$index < $count} {incr index} {
            delay_root $net
        }
        incr added [expr {max(0, $count)}]
    }
    puts "clock: round $round, [dict map {clock time} $targets {format %.1f $time}] ps targets, $added delay buffers"
    detailed_placement
    estimate_parasitics -placement
    if {$round == 1 && $added} {
        set before 0.0
        set after 0.0
        set buffers 0
        foreach root $roots latency $latencies {
            lassign $root clock net pins
            if {$latency eq ""} continue
            set count [expr {int(([dict get $targets $clock] - $latency) / $guess) - 1}]
            if {$count < 1} continue
            set before [expr {$before + $latency}]
            set after [expr {$after + [root_latency $pins $clock]}]
            incr buffers $count
        }
        if {$buffers} { set guess [expr {($after - $before) / $buffers}] }
        puts [format "clock: a delay buffer adds %.1f ps" $guess]
    }
}

# Last round: the sizes of the tap buffer and its delay buffers trim what
# is left toward the median tap, in steps far finer than a delay buffer.
set sizes {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R
    BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set latencies [lmap root $roots {root_latency [lindex $root 2] clk_core}]
set target [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
puts [format "clock: taps toward %.1f ps" $target]
foreach root $roots {
    lassign $root clock net pins
    set chain {}
    set inst [[$net getFirstOutput] getInst]
    while {1} {
        lappend chain [$inst getName]
        set loads [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? "" : [[$iterm getInst] getName]}}] ""]
        if {[llength $loads] != 1 || ![string match *clock_delay_* [lindex $loads 0]]} break
        set inst [$block findInst [lindex $loads 0]]
    }
    set start [root_latency $pins $clock]
    set best_miss [expr {abs($target - $start)}]
    foreach name $chain {
        set cell [get_cells $name]
        unset_dont_touch $cell
        set best [get_property [get_lib_cells -of_objects $cell] name]
        foreach size $sizes {
            replace_cell $cell $size
            set miss [expr {abs($target - [root_latency $pins $clock])}]
            if {$miss < $best_miss} {
                set best $size
                set best_miss $miss
            }
        }
        replace_cell $cell $best
        set_dont_touch $cell
    }
    puts [format "clock: %s from %.1f to %.1f ps, %d cells" [$net getName] $start [root_latency $pins $clock] [llength $chain]]
}
detailed_placement
estimate_parasitics -placement

set spread {}
foreach root $roots {
    lassign $root clock net pins
    dict lappend spread $clock [root_latency $pins $clock]
}
dict for {clock times} $spread {
    puts [format "clock: %s taps end between %.1f and %.1f ps" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set_dont_touch [get_cells -hierarchical *clock_delay_*]
foreach inst $::clock_tree_cells {
    $inst setPlacementStatus FIRM
}
