# ECO 4 in metal on the spares of the routed release 1.8 layout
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
set log [open $report_dir/eco4.rpt w]
proc note {text} {
    puts $::log $text
    puts "eco4: $text"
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
        error "eco4: [$inst getName] has no net on $pin"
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
        error "eco4: [llength $found] instances match $pattern"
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
    if {$best eq ""} { error "eco4: no copy with $parity inversions" }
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
if {$header ne "spare,tied,function"} { error "eco4: unexpected header '$header' in $::env(ECO_TAKEN)" }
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
    if {![dict exists $::taken $name]} { error "eco4: $name is not in the list of taken spares" }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco4: no spare $name" }
    $inst setDoNotTouch 0
    return $inst
}

# An input of a taken spare, moved from its tie to a net
proc drive {spare pin net} {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![regexp {^TIELO} [master_of [[driver_of $old] getInst]]]} {
        error "eco4: [$spare getName]/$pin is not on a tie"
    }
    if {[lsearch [dict get $::taken [$spare getName]] $pin] >= 0} {
        error "eco4: [$spare getName]/$pin is listed as tied"
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# An input of a spare that ECO 3 took, moved to another net
proc rewire {spare pin net} {
    if {![dict exists $::taken [$spare getName]]} { error "eco4: [$spare getName] is not in the list of taken spares" }
    move_load [$spare findITerm $pin] $net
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
# ECO 3 left each claim register with a D gate NOR2(reset, claim_n), the
# claims of both slots from AOI22 spares, and target_odd_valid in the spare
# flop of group 14_4. Both registers give their inverted outputs.
set even_flop [register {u_stub_store/target_valid$_SDFF_PP0_}]
set odd_flop [$block findInst spare_14_4_sdff]
set even_valid_n [pin_net $even_flop QN]
set odd_valid_n [pin_net $odd_flop QN]
set invalid_0 [pin_net [register "u_stub_store/lane_oldest_valid??0??\$_SDFF_PP0_"] QN]
set invalid_1 [pin_net [register "u_stub_store/lane_oldest_valid??1??\$_SDFF_PP0_"] QN]

set even_d_gate [$block findInst spare_14_4_nor2_1]
set odd_d_gate [$block findInst spare_14_4_nor2_0]
if {[pin_net $even_flop D] ne [pin_net $even_d_gate Y] || [pin_net $odd_flop D] ne [pin_net $odd_d_gate Y]} {
    error "eco4: the claim registers are not fed by the D gates of ECO 3"
}
set even_claim_n [pin_net $even_d_gate B]
set odd_claim_n [pin_net $odd_d_gate B]
foreach {net name} [list $even_claim_n eco3_even_claim_n $odd_claim_n eco3_odd_claim_n] {
    if {[$net getName] ne $name} { error "eco4: claim input [$net getName], expected $name" }
}
note "claims: even [$even_claim_n getName] into [$even_flop getName], odd [$odd_claim_n getName] into [$odd_flop getName]"

# ---------------------------------------------------------------------------
# The claim of each slot
# ---------------------------------------------------------------------------
# Slot s takes its claim when both lanes are valid, or when it holds it
# already, or when it would claim alone and the other slot holds none:
# valid_s <= rst_n & (valid_s | claim_s & (!valid_other | both)). Group 14_3
# sits 15 um below the registers and gives most of the gates.
set gate [take spare_14_3_nor2_0]
drive $gate A $invalid_0
drive $gate B $invalid_1
set both [output $gate eco4_both_valid]

set gate [take spare_14_3_nor2_1]
drive $gate A $odd_valid_n
drive $gate B $both
set odd_held_alone [output $gate eco4_odd_held_alone]

# the AOI22 as a NOR2, both inputs of each pair on one net
set gate [take spare_14_3_aoi22]
drive $gate A1 $even_valid_n
drive $gate A2 $even_valid_n
drive $gate B1 $both
drive $gate B2 $both
set even_held_alone [output $gate eco4_even_held_alone]

set gate [take spare_14_4_oai22]
drive $gate A1 $even_claim_n
drive $gate A2 $odd_held_alone
drive $gate B1 $even_valid_n
drive $gate B2 $even_valid_n
set even_claim [output $gate eco4_even_claim]

set gate [take spare_14_3_oai22]
drive $gate A1 $odd_claim_n
drive $gate A2 $even_held_alone
drive $gate B1 $odd_valid_n
drive $gate B2 $odd_valid_n
set odd_claim [output $gate eco4_odd_claim]

set gate [take spare_14_3_inv_0]
drive $gate A $even_claim
rewire $even_d_gate B [output $gate eco4_even_claim_n]

set gate [take spare_14_3_inv_1]
drive $gate A $odd_claim
rewire $odd_d_gate B [output $gate eco4_odd_claim_n]

# ---------------------------------------------------------------------------
# ID bits 0 and 1
# ---------------------------------------------------------------------------
# ECO 3 set bit 0 with an AOI22 and an inverter of group 0_2 behind the
# AO32 of ahb_hrdata[0]. Bit 0 returns to its AO32, and the two spares move
# behind the AO32 of ahb_hrdata[1], which has the same address bit and
# local read: ID 0x54524606.
set bit0 [register {u_ahb_slave/ahb_hrdata??0??$_SDFF_PP0_}]
set bit1 [register {u_ahb_slave/ahb_hrdata??1??$_SDFF_PP0_}]
set id_gate [$block findInst spare_0_2_aoi22]
set id_inverter [$block findInst spare_0_2_inv_1]
set d0_old [pin_net $id_gate A1]
set d1_old [pin_net $bit1 D]
if {[pin_net $bit0 D] ne [pin_net $id_inverter Y]} { error "eco4: ahb_hrdata[0] is not fed by spare_0_2_inv_1" }
foreach {net bit} [list $d0_old 0 $d1_old 1] {
    set gate [[driver_of $net] getInst]
    if {![regexp {^AO32} [master_of $gate]]} { error "eco4: ID bit $bit is fed by [master_of $gate]" }
    set data_gate($bit) $gate
}
foreach pin {A1 A2} {
    if {[pin_net $data_gate(0) $pin] ne [pin_net $data_gate(1) $pin]} {
        error "eco4: the AO32 gates of bits 0 and 1 differ on $pin"
    }
}
if {[pin_net $id_gate B1] ne [pin_net $data_gate(1) A2]} { error "eco4: the ID gate's local read differs from bit 1's" }
note "ID: bit 0 D back to [$d0_old getName], bit 1 D [$d1_old getName]"

set old_d0 [pin_net $bit0 D]
move_load [$bit0 findITerm D] $d0_old

set old_d0_n [pin_net $id_gate Y]
foreach iterm [list [$id_gate findITerm Y] [$id_inverter findITerm A] [$id_inverter findITerm Y]] { $iterm disconnect }
foreach net [list $old_d0 $old_d0_n] {
    if {[llength [$net getITerms]]} { error "eco4: [$net getName] still has pins" }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
rewire $id_gate A1 $d1_old
rewire $id_gate A2 $d1_old
set d1_n [output $id_gate eco4_id_d1_n]
set net [odb::dbNet_create $block eco4_id_d1]
[$id_inverter findITerm A] connect $d1_n
[$id_inverter findITerm Y] connect $net
touch $net
move_load [$bit1 findITerm D] $net

# every taken spare used
foreach name [dict keys $taken] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} { error "eco4: $name is listed but not taken" }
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
if {$failing} { error "eco4: $failing taken spares on paths with negative slack" }
if {[touched_slacks "routed:"]} { error "eco4: a path through a touched net has negative slack" }
report_worst_slack -max
report_worst_slack -min

close $log
write_db $::env(ECO_OUT)
