# ECO 3 in metal on the spares of the routed release 1.6 layout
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
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT)
file mkdir $report_dir
set log [open $report_dir/eco3.rpt w]
proc note {text} {
    puts $::log $text
    puts "eco3: $text"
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
        error "eco3: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The one instance whose name matches, by glob
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco3: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Input pins that a net feeds
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Nets reached from a net through buffers and inverters, with the number of
# inversions on the way
proc repeated_copies {net} {
    set copies [list $net 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current parity]
        foreach iterm [loads_of $current] {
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

# The copy with the given parity whose driver is nearest to a point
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
    if {$best eq ""} { error "eco3: no copy with $parity inversions" }
    return $best
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# The taken spares and the inputs that stay on their group's tie come from
# the committed list, which the spare check reads as well.
set taken {}
set channel [open $::env(ECO_TAKEN)]
gets $channel header
if {$header ne "spare,tied,function"} { error "eco3: unexpected header '$header' in $::env(ECO_TAKEN)" }
while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lassign [split $line ,] name tied
    dict set taken $name $tied
}
close $channel

set touched {}
proc touch {net} {
    if {[lsearch {POWER GROUND} [$net getSigType]] < 0} { dict set ::touched [$net getName] $net }
}

proc take {name} {
    if {![dict exists $::taken $name]} { error "eco3: $name is not in the list of taken spares" }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco3: no spare $name" }
    $inst setDoNotTouch 0
    return $inst
}

# An input of a taken spare, moved from its tie to a net
proc drive {spare pin net} {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![regexp {^TIELO} [master_of [[driver_of $old] getInst]]]} {
        error "eco3: [$spare getName]/$pin is not on a tie"
    }
    if {[lsearch [dict get $::taken [$spare getName]] $pin] >= 0} {
        error "eco3: [$spare getName]/$pin is listed as tied"
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# The output of a taken spare, on a new net
proc output {spare name} {
    set net [odb::dbNet_create $::block $name]
    [$spare findITerm Y] connect $net
    touch $net
    return $net
}

# A load moved from its net to a new one
proc move_load {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}



# Manhattan distance from a spare to the furthest pin on its signal nets
proc reach {inst} {
    lassign [$inst getLocation] x y
    set furthest 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} continue
        foreach other [$net getITerms] {
            lassign [[$other getInst] getLocation] ox oy
            set furthest [expr {max($furthest, abs($ox - $x) + abs($oy - $y))}]
        }
    }
    return [format %.1f [expr {$furthest / 1000.0}]]
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Signals of the slot claim
# ---------------------------------------------------------------------------
# The registers give their inverted outputs. target_valid's D gate is
# AOI21 of the two inverted valid bits and the asserted-high reset, and its
# QN meets the reset again in an OR2 whose output, !(rst_n & target_valid),
# reaches a NAND2 in front of each of the twelve seen_valid registers.
set valid_flop [register {u_stub_store/target_valid$_SDFF_PP0_}]
set invalid_0 [pin_net [register "u_stub_store/lane_oldest_valid??0??\$_SDFF_PP0_"] QN]
set invalid_1 [pin_net [register "u_stub_store/lane_oldest_valid??1??\$_SDFF_PP0_"] QN]
set odd_0_n [pin_net [register "u_stub_store/lane_oldest??0????0??\$_SDFF_PP0_"] QN]
set odd_1_n [pin_net [register "u_stub_store/lane_oldest??1????0??\$_SDFF_PP0_"] QN]
set valid_clock [pin_net $valid_flop CLK]

set old_d [pin_net $valid_flop D]
set old_gate [[driver_of $old_d] getInst]
if {![regexp {^AOI21} [master_of $old_gate]]} { error "eco3: target_valid is fed by [master_of $old_gate]" }

set valid_n [pin_net $valid_flop QN]
set gates {}
foreach load [loads_of $valid_n] {
    if {[regexp {^OR2} [master_of [$load getInst]]]} { lappend gates [$load getInst] }
}
if {[llength $gates] != 1} { error "eco3: [llength $gates] OR2 gates on target_valid" }
set or_gate [lindex $gates 0]
set claim_n [pin_net $or_gate Y]
set reset [pin_net $or_gate [expr {[pin_net $or_gate A] eq $valid_n ? "B" : "A"}]]
note "target_valid: D [$old_d getName] from [$old_gate getName], reset [$reset getName], claim [$claim_n getName]"

# The NAND2 loads of the claim, through the repeaters, by the slot of the
# seen_valid register that each feeds
set odd_loads {}
set even_count 0
foreach {net parity} [repeated_copies $claim_n] {
    foreach load [loads_of $net] {
        set gate [$load getInst]
        if {![regexp {^NAND2} [master_of $gate]]} continue
        set sinks [loads_of [pin_net $gate Y]]
        if {[llength $sinks] != 1} { error "eco3: [$gate getName] has [llength $sinks] loads" }
        set sink [lindex $sinks 0]
        set flop [[$sink getInst] getName]
        if {![string match {u_stub_store/g_layer*.u_buffer.seen_valid*} $flop] || [[$sink getMTerm] getName] ne "D"} {
            error "eco3: [$gate getName] feeds [pin_name $sink]"
        }
        if {$parity != 0} { error "eco3: [$gate getName] takes an inverted copy of the claim" }
        if {[string match {*seen_valid??1??*} $flop]} {
            lappend odd_loads $load
        } else {
            incr even_count
        }
    }
}
if {[llength $odd_loads] != 6 || $even_count != 6} {
    error "eco3: [llength $odd_loads] odd and $even_count even seen_valid loads of the claim"
}

# ---------------------------------------------------------------------------
# The slot claim
# ---------------------------------------------------------------------------
# The claim of slot s is rst_n & (v0 & v1 | v0 & (o0 == s) | v1 & (o1 == s)),
# with v the lanes' oldest-valid bits and o bit 0 of their oldest events.
# The existing register, target_valid, keeps the even slot, and the spare
# flop of group 14_4 takes the odd one, target_odd_valid.
set gate [take spare_14_4_inv_0]
drive $gate A $invalid_0
set valid_0 [output $gate eco3_valid_0]

set gate [take spare_14_4_inv_1]
drive $gate A $invalid_1
set valid_1 [output $gate eco3_valid_1]

set gate [take spare_14_4_inv_2]
drive $gate A $odd_1_n
set odd_1 [output $gate eco3_odd_1]

# lane_oldest[0][0] sits 128 um west, so inverters of the groups on the way
# carry it, and its own net stays short
set odd_0_far $odd_0_n
foreach {name label} {spare_6_4_inv_0 eco3_odd_0_1 spare_8_4_inv_0 eco3_odd_0_n_2
                      spare_10_4_inv_0 eco3_odd_0_3 spare_12_4_inv_0 eco3_odd_0_n} {
    set gate [take $name]
    drive $gate A $odd_0_far
    set odd_0_far [output $gate $label]
}

set gate [take spare_14_4_inv_3]
drive $gate A $odd_0_far
set odd_0 [output $gate eco3_odd_0]

set gate [take spare_14_4_nand2_0]
drive $gate A $invalid_1
drive $gate B $odd_0_far
set valid_1_or_odd_0 [output $gate eco3_valid_1_or_odd_0]

set gate [take spare_14_4_nand2_1]
drive $gate A $invalid_1
drive $gate B $odd_0
set valid_1_or_even_0 [output $gate eco3_valid_1_or_even_0]

set gate [take spare_14_4_aoi22]
drive $gate A1 $valid_0
drive $gate A2 $valid_1_or_odd_0
drive $gate B1 $valid_1
drive $gate B2 $odd_1
set odd_claim_n [output $gate eco3_odd_claim_n]

set gate [take spare_12_4_aoi22]
drive $gate A1 $valid_0
drive $gate A2 $valid_1_or_even_0
drive $gate B1 $valid_1
drive $gate B2 $odd_1_n
set even_claim_n [output $gate eco3_even_claim_n]

set gate [take spare_14_4_nor2_0]
drive $gate A $reset
drive $gate B $odd_claim_n
set odd_d [output $gate eco3_odd_d]

set gate [take spare_14_4_nor2_1]
drive $gate A $reset
drive $gate B $even_claim_n
move_load [$valid_flop findITerm D] [output $gate eco3_even_d]

# The old D gate is left with its output open and its inputs on their nets
[$old_gate findITerm Y] disconnect
dict unset touched [$old_d getName]
odb::dbNet_destroy $old_d

# the odd slot's register, on target_valid's clock net, out of scan
set flop [take spare_14_4_sdff]
set tie [[$flop findITerm CLK] getNet]
touch $tie
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $valid_clock
touch $valid_clock
drive $flop D $odd_d
if {[[$flop findITerm QN] getNet] ne "NULL"} { error "eco3: the spare flop's QN is on a net" }
set odd_valid_n [odb::dbNet_create $block eco3_odd_valid_n]
[$flop findITerm QN] connect $odd_valid_n
touch $odd_valid_n

# !(rst_n & target_odd_valid) is made beside each side's odd loads, from
# the nearest copy of the reset. The reset tree reaches the middle of the
# row late, so target_odd_valid travels and the reset is taken locally.
set reset_copies [repeated_copies [pin_net [register {u_core_reset.stage3_n$_DFF_P_}] QN]]
if {[lsearch -exact [lmap {net parity} $reset_copies {set net}] $reset] < 0} {
    error "eco3: [$reset getName] is not a copy of the core reset"
}

set gate [take spare_14_4_buf]
drive $gate A $odd_valid_n
set odd_root [output $gate eco3_odd_valid_n_root]

set odd_left $odd_root
foreach {name label} {spare_12_4_buf eco3_odd_valid_n_left_1 spare_10_4_buf eco3_odd_valid_n_left_2
                      spare_8_4_buf eco3_odd_valid_n_left_3 spare_6_4_buf eco3_odd_valid_n_left} {
    set gate [take $name]
    drive $gate A $odd_left
    set odd_left [output $gate $label]
}

foreach {side group source} [list right 16_4 $odd_root left 4_4 $odd_left] {
    set gate [take spare_${group}_nor2_0]
    lassign [$gate getLocation] x y
    set local_reset [nearest_copy $reset_copies 0 $x $y]
    drive $gate A $local_reset
    drive $gate B $source
    set valid [output $gate eco3_odd_valid_$side]
    note "odd slot: $side reset [$local_reset getName]"

    set gate [take spare_${group}_inv_0]
    drive $gate A $valid
    set odd_claim($side) [output $gate eco3_odd_claim_$side]
}

foreach load $odd_loads {
    lassign [[$load getInst] getLocation] x y
    set target $odd_claim([expr {$x < 150000 ? "left" : "right"}])
    note "odd slot: [pin_name $load] at [place_of [$load getInst]] from [$target getName]"
    move_load $load $target
}

# ---------------------------------------------------------------------------
# ID bit 0
# ---------------------------------------------------------------------------
# ahb_hrdata[0] loads AO32(haddr[2], rst_n & ~core_read_done, ~core_in_reset;
# rst_n & core_read_done, response bit 0). An ID read, rst_n &
# ~core_read_done & ~haddr[2], now loads 1 as well.
set bit0 [register {u_ahb_slave/ahb_hrdata??0??$_SDFF_PP0_}]
set d0_old [pin_net $bit0 D]
set data_gate [[driver_of $d0_old] getInst]
if {![regexp {^AO32} [master_of $data_gate]]} { error "eco3: ID bit 0 is fed by [master_of $data_gate]" }
set address_bit [pin_net $data_gate A1]
set local_read [pin_net $data_gate A2]
set local_driver [[driver_of $local_read] getInst]
if {![regexp {^NOR2} [master_of $local_driver]]} { error "eco3: rst_n & ~core_read_done comes from [master_of $local_driver]" }
# A1 reaches the port through its input and hold buffers
set port_net [[$block findBTerm {ahb_haddr[2]}] getNet]
set net $address_bit
while {$net ne $port_net} {
    set source [driver_of $net]
    if {$source eq "" || ![regexp {^BUF} [master_of [$source getInst]]]} {
        error "eco3: AO32 A1 of ID bit 0 is not a buffered haddr[2]"
    }
    set net [pin_net [$source getInst] A]
}
note "ID: bit 0 D [$d0_old getName], haddr[2] [$address_bit getName], local read [$local_read getName]"

set gate [take spare_0_2_inv_0]
drive $gate A $address_bit
set address_n [output $gate eco3_haddr_2_n]

set gate [take spare_0_2_aoi22]
drive $gate A1 $d0_old
drive $gate A2 $d0_old
drive $gate B1 $local_read
drive $gate B2 $address_n
set d0_n [output $gate eco3_id_d0_n]

set gate [take spare_0_2_inv_1]
drive $gate A $d0_n
move_load [$bit0 findITerm D] [output $gate eco3_id_d0]

# every taken spare used
foreach name [dict keys $taken] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} { error "eco3: $name is listed but not taken" }
    note "took $name [master_of $inst] at [place_of $inst], furthest pin [reach $inst] um"
}

# Wires of the nets whose pins changed are routed again
foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "nets touched: [dict size $touched]"
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental

# ---------------------------------------------------------------------------
# Timing of the changed paths
# ---------------------------------------------------------------------------
proc output_pin {name} {
    return [expr {[string match *_sdff $name] ? "$name/QN" : "$name/Y"}]
}

proc spare_slacks {label} {
    set failing 0
    foreach name [dict keys $::taken] {
        set pin [get_pins [output_pin $name]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        note [format "%s %s setup %s hold %s" $label $name $setup $hold]
        if {$setup < 0 || $hold < 0} { incr failing }
    }
    return $failing
}
# Worst slack through every pin of the touched nets, which catches paths
# of the existing logic that the new loads slow down
proc touched_slacks {label} {
    set setup 1e9
    set hold 1e9
    set worst ""
    foreach {name net} $::touched {
        if {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} continue
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [pin_name $iterm]]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $setup} { set setup $slack; set worst [pin_name $iterm] }
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $hold} { set hold $slack }
        }
    }
    note [format "%s touched nets: worst setup %.1f ps at %s, worst hold %.1f ps" $label $setup $worst $hold]
    return [expr {$setup < 0 || $hold < 0}]
}

estimate_parasitics -global_routing
spare_slacks "global route:"
touched_slacks "global route:"
report_checks -through [get_pins [lmap name [dict keys $taken] {output_pin $name}]] -path_delay max -fields {cap slew} -digits 1
report_checks -through [get_pins [lmap name [dict keys $taken] {output_pin $name}]] -path_delay min -fields {cap slew} -digits 1
if {[info exists ::env(ECO_TRIAL)]} {
    close $log
    exit
}

# ---------------------------------------------------------------------------
# Detailed routing and the database
# ---------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_drc.rpt -verbose 1
check_placement -verbose
note "antenna violations: [check_antennas]"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set failing [spare_slacks "routed:"]
if {$failing} { error "eco3: $failing taken spares on paths with negative slack" }
if {[touched_slacks "routed:"]} { error "eco3: a path through a touched net has negative slack" }
report_worst_slack -max
report_worst_slack -min

close $log
write_db $::env(ECO_OUT)
