# Scan chains by location, after a first global placement
# Chain 0 holds the fabric registers. The core registers are split into 15
# horizontal bands of equal count; each chain runs east along the lower half
# of its band and back west along the upper half, so that both ends lie at
# the west edge next to its pins. No chain ends on a synchronizer's first
# stage.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

global_placement -density [place_density_with_lb_addon]

source [file join [file dirname [info script]] clock_port.tcl]

set flops(clk_core) {}
set flops(clk_fab) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists flops($port)]} {
        error "scan: [$inst getName] is clocked from '$port', not from a clock port"
    }
    set box [$inst getBBox]
    lappend flops($port) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# East along the lower half, west along the upper half
proc loop_order {entries} {
    set by_y [lsort -integer -index 2 $entries]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    set chain [lmap entry [concat $lower $upper] {lindex $entry 0}]

    # A synchronizer's first stage may sit anywhere but at the end.
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match *stage1* [[lindex $chain $last] getName]]} break
    }
    if {$last < 0} { error "scan: a chain holds only synchronizer first stages" }
    return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# scan_out ports are tied low in the netlist; the chain's last flop drives them
# through a buffer of their own.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc stitch {chain index buffer_master} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set location [[lindex $chain end] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

stitch [loop_order $flops(clk_fab)] 0 $buffer_master

# Core bands, lowest first, go to the core chains by the height of their pins
set core_chains {}
for {set index 1} {$index <= 15} {incr index} {
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend core_chains [list $index [$pin yMin]]
}
set core_chains [lmap entry [lsort -integer -index 1 $core_chains] {lindex $entry 0}]

set core_flops [lsort -integer -index 2 $flops(clk_core)]
set count [llength $core_flops]
set lengths {}
for {set band 0} {$band < 15} {incr band} {
    set first [expr {$band * $count / 15}]
    set last [expr {($band + 1) * $count / 15 - 1}]
    set chain [loop_order [lrange $core_flops $first $last]]
    stitch $chain [lindex $core_chains $band] $buffer_master
    lappend lengths [llength $chain]
}
puts "scan: chain 0 (clk_fab) [llength $flops(clk_fab)] flops, chains 1 to 15 (clk_core) $lengths flops"
