# Scan flops in place of plain ones
# Every plain flop becomes the scan flop of the same drive, with its scan
# enable on scan_en. The reset synchronizer flops have an asynchronous reset,
# for which the kit has no scan flop, and stay as they are. Scan inputs are
# joined after the first placement, by location.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L)$} $master -> edge drive vt]} {
        if {[string match DFF* $master]} { lappend kept [$inst getName] }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_R]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept: $kept"
