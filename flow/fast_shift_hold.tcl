# Hold at FF in scan shift, for each register, on a routed database
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz] { read_liberty $lib }
    }
    foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib] { read_liberty $lib }
}
foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# Instance names hold brackets, which a pattern would take as a class.
proc pin_pattern {inst iterm} {
    string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]
}

# A register's figure is the least hold slack of the paths that it starts
# or ends, so a faster clock-to-output or a changed hold time shows on it.
set out [open $::env(HOLD_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set least ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        set pin [get_pins -quiet [pin_pattern $inst $iterm]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "INF" || $slack eq "inf"} continue
        if {$least eq "" || $slack < $least} { set least $slack }
    }
    if {$least ne ""} { puts $out "[$inst getName] $least" }
}
close $out
puts [format "shift_hold: worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
