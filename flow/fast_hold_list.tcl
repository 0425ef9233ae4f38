# Hold slack of every timed endpoint at FF, in the layout session, for
# comparison with sign-off's figures on the same database and parasitics.
# One corner per session, as for the views. Slacks are in ps, the
# library's unit.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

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

set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                  -slack_max $::env(HOLD_LIMIT)] {
    set pin [get_property $path endpoint]
    puts $out [format "%s\t%.2f" [get_full_name $pin] [get_property $path slack]]
    incr count
}
close $out
puts "hold_list: $count endpoints under $::env(HOLD_LIMIT) ps"
puts [format "hold_list: worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
