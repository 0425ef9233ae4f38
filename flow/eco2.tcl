# ECO 2 in metal on the spares of the routed release 1.3 layout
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
set log [open $report_dir/eco2.rpt w]
proc note {text} {
    puts $::log $text
    puts "eco2: $text"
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
        error "eco2: [$inst getName] has no net on $pin"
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
        error "eco2: [llength $found] instances match $pattern"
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

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# The taken spares and the inputs that stay on their group's tie come from
# the committed list, which the spare check reads as well.
set taken {}
set channel [open $::env(ECO_TAKEN)]
gets $channel header
if {$header ne "spare,tied,function"} { error "eco2: unexpected header '$header' in $::env(ECO_TAKEN)" }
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
    if {![dict exists $::taken $name]} { error "eco2: $name is not in the list of taken spares" }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no spare $name" }
    $inst setDoNotTouch 0
    return $inst
}

# An input of a taken spare, moved from its tie to a net
proc drive {spare pin net} {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![regexp {^TIELO} [master_of [[driver_of $old] getInst]]]} {
        error "eco2: [$spare getName]/$pin is not on a tie"
    }
    if {[lsearch [dict get $::taken [$spare getName]] $pin] >= 0} {
        error "eco2: [$spare getName]/$pin is listed as tied"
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
# Signals of the access
# ---------------------------------------------------------------------------
# The crossing holds the access's address in fabric registers through the
# access. The alias decode takes their QN outputs, the inverted bits.
foreach bit {6 7 8 9 10 11 12 13 14 15} {
    set address_inverted($bit) [pin_net [register "u_crossing/held_address??${bit}??\$_DFF_P_"] QN]
}

# The write strobe is the NOR3 of the inverted stage, write and mapped
# copies, and an inverter takes it to the register enables
set stage_inverted [pin_net [register "u_cfg_regs/stage\$_SDFF_PP0_"] QN]
set strobe {}
foreach load [loads_of $stage_inverted] {
    if {[regexp {^NOR3} [master_of [$load getInst]]]} { lappend strobe [$load getInst] }
}
if {[llength $strobe] != 1} { error "eco2: [llength $strobe] NOR3 gates on the inverted stage" }
set strobe_gate [lindex $strobe 0]
set strobe [pin_net $strobe_gate Y]
set strobe_loads [loads_of $strobe]
if {[llength $strobe_loads] != 1} { error "eco2: the write strobe has [llength $strobe_loads] loads" }
set strobe_load [lindex $strobe_loads 0]

# access_mapped reaches the read multiplexer through an inverter whose
# input is the inverted copy that also feeds the strobe
set mapped_inverted ""
foreach pin {A B C} {
    set net [pin_net $strobe_gate $pin]
    if {$net eq $stage_inverted} continue
    foreach load [loads_of $net] {
        if {[regexp {^INV} [master_of [$load getInst]]]} {
            set mapped_inverted $net
            set mapped_load $load
        }
    }
}
if {$mapped_inverted eq ""} { error "eco2: no inverter beside the write strobe" }
set mapped_copy [pin_net [$mapped_load getInst] Y]

# The response logic (the constant store's start) takes the strobe and
# access_mapped from the same copies as the register enables and the read
# multiplexer. Its gate is the one with an input on the mapped copy and
# another behind a gate on a strobe copy.
set strobe_copies [lmap {net parity} [repeated_copies $strobe] {set net}]
set response {}
foreach load [loads_of $mapped_copy] {
    set gate [$load getInst]
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $load} continue
        set source [driver_of [$iterm getNet]]
        if {$source eq ""} continue
        foreach input [[$source getInst] getITerms] {
            if {[$input isInputSignal] && [lsearch $strobe_copies [$input getNet]] >= 0} {
                lappend response [list $load $input]
            }
        }
    }
}
if {[llength $response] != 1} { error "eco2: [llength $response] response gates" }
lassign [lindex $response 0] response_mapped response_strobe
note "response: [pin_name $response_mapped] and [pin_name $response_strobe]"
note "strobe: [$strobe getName] into [pin_name $strobe_load], mapped: [pin_name $mapped_load] on [$mapped_inverted getName]"

# ---------------------------------------------------------------------------
# The edits
# ---------------------------------------------------------------------------
# alias = haddr[15:6] == 0x007, from the registers' inverted outputs. The
# high half goes to the nearest group and the low half, with index bits 5
# and 4, to the one above it.
set gate [take spare_0_1_nand2_0]
drive $gate A $address_inverted(9)
drive $gate B $address_inverted(11)
set pair_9_11 [output $gate eco2_address_9_11]

set gate [take spare_0_1_nand2_1]
drive $gate A $address_inverted(13)
drive $gate B $address_inverted(15)
set pair_13_15 [output $gate eco2_address_13_15]

set gate [take spare_0_1_nor2_0]
drive $gate A $pair_9_11
drive $gate B $pair_13_15
set odd_high [output $gate eco2_address_odd]

# the AOI22 with its B inputs tied is a NAND2
set gate [take spare_0_1_aoi22]
drive $gate A1 $odd_high
drive $gate A2 $address_inverted(14)
set high_n [output $gate eco2_alias_high_n]

set gate [take spare_0_2_nand2_0]
drive $gate A $address_inverted(10)
drive $gate B $address_inverted(12)
set pair_10_12 [output $gate eco2_address_10_12]

set gate [take spare_0_2_nor2_0]
drive $gate A $pair_10_12
drive $gate B $address_inverted(8)
set low_three [output $gate eco2_address_low]

set gate [take spare_0_2_nor2_1]
drive $gate A $address_inverted(7)
drive $gate B $address_inverted(6)
set index_high [output $gate eco2_index_high]

set gate [take spare_0_2_nand2_1]
drive $gate A $low_three
drive $gate B $index_high
set low_n [output $gate eco2_alias_low_n]

set gate [take spare_0_1_nor2_1]
drive $gate A $low_n
drive $gate B $high_n
set alias [output $gate eco2_alias]

# repeaters along the row of groups toward the register enables
set repeaters {spare_2_1_buf eco2_alias_1 spare_4_1_buf eco2_alias_2 spare_6_1_buf eco2_alias_3 spare_8_1_buf eco2_alias_4}
foreach {name label} $repeaters {
    set gate [take $name]
    drive $gate A $alias
    set alias [output $gate $label]
}

# strobe | stage & alias into the enable inverter
set gate [take spare_9_1_inv_0]
drive $gate A $stage_inverted
set stage [output $gate eco2_stage]

set gate [take spare_10_1_nand2_0]
drive $gate A $stage
drive $gate B $alias
set stage_alias_n [output $gate eco2_stage_alias_n]

set gate [take spare_10_1_inv_0]
drive $gate A $strobe
set strobe_n [output $gate eco2_strobe_n]

set gate [take spare_10_1_nand2_1]
drive $gate A $strobe_n
drive $gate B $stage_alias_n
move_load $strobe_load [output $gate eco2_strobe]

# The response logic keeps the strobe without the alias. An alias access
# has an index above the constant registers, so the response is the same,
# and its paths, the longest of the access, stay as they were.
move_load $response_strobe $strobe_n

# ~(access_mapped | alias) into the read multiplexer's inverter
set gate [take spare_10_1_inv_1]
drive $gate A $mapped_inverted
set mapped [output $gate eco2_mapped]

set gate [take spare_10_1_nor2_0]
drive $gate A $mapped
drive $gate B $alias
move_load $mapped_load [output $gate eco2_mapped_n]
move_load $response_mapped $mapped

# ID bit 0 loads 1 again on an ID read, which is what its 1.1 gate did
# before ECO 1 put an OA21 in front of it. The flop takes that gate back,
# and the OA21 is left with its output open and its inputs on their nets.
set bit0 [register {u_ahb_slave/ahb_hrdata??0??$_SDFF_PP0_}]
set id_gate [[driver_of [pin_net $bit0 D]] getInst]
if {[master_of $id_gate] ne "OA21x2_ASAP7_75t_R"} { error "eco2: ID bit 0 is fed by [master_of $id_gate]" }
set id_output [pin_net $id_gate Y]
move_load [$bit0 findITerm D] [pin_net $id_gate B]
[$id_gate findITerm Y] disconnect
dict unset touched [$id_output getName]
odb::dbNet_destroy $id_output
note "ID: bit 0 on [[pin_net $bit0 D] getName], [$id_gate getName] output open"

# every taken spare used
foreach name [dict keys $taken] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} { error "eco2: $name is listed but not taken" }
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
proc spare_slacks {label} {
    set failing 0
    foreach name [dict keys $::taken] {
        set pin [get_pins $name/Y]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        note [format "%s %s setup %s hold %s" $label $name $setup $hold]
        if {$setup < 0 || $hold < 0} { incr failing }
    }
    return $failing
}
estimate_parasitics -global_routing
spare_slacks "global route:"
report_checks -through [get_pins [lmap name [dict keys $taken] {string cat $name /Y}]] -path_delay max -fields {cap slew} -digits 1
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
if {$failing} { error "eco2: $failing taken spares on paths with negative slack" }
report_worst_slack -max
report_worst_slack -min

close $log
write_db $::env(ECO_OUT)
