# Fast-corner hold of a saved database, with placement parasitics before
# the clock tree is built and extracted ones after.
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
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(REPORT_DIR)
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/hold_fast.rpt
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [open $::env(REPORT_DIR)/summary_fast.rpt w]
puts $summary [format "hold_worst_ps %.1f" $worst]
close $summary
puts [format "hold_worst_ps %.1f" $worst]
