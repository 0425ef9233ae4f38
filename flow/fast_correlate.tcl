# Slack of three reference paths in the layout session, for correlation
# with sign-off on the same database
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners $::env(CORR_CORNERS)

define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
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
read_db $::env(CORR_DB)

source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]

# Parasitics: the layout session's own extraction, or sign-off's SPEF of
# each corner
if {$::env(CORR_SPEF) eq ""} {
    if {$::env(CORR_VIA)} {
        foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CORR_OUT).spef
    foreach corner $corners { read_spef -corner $corner $::env(CORR_OUT).spef }
} elseif {[file isfile $::env(CORR_SPEF)]} {
    foreach corner $corners { read_spef -corner $corner $::env(CORR_SPEF) }
} else {
    foreach corner $corners {
        set tag [dict get {slow SS fast FF} $corner]
        read_spef -corner $corner $::env(CORR_SPEF)/$tag.spef
    }
}

set out [open $::env(CORR_OUT) w]
foreach {label from to} {
    alias_decode u_crossing/held_address[10]$_DFF_P_/CLK u_crossing/held_read_data[20]$_DFF_P_/D
    multiplier u_fit_engine/g_lane[6].g_used.u_lane.u_multiplier.sum[1]$_DFF_P_/CLK u_fit_engine/g_lane[6].g_used.u_lane.weighted_q[9]$_DFF_P_/D
    multiplier_worst u_stub_fetch/coord_valid$_SDFF_PP0_/CLK u_fit_engine/g_lane[10].g_used.u_lane.u_multiplier.sum[17]$_DFF_P_/D
    sram_read u_const_store/g_sram[3].u_const_ram.u_sram/clk u_const_store/bus_read_data[59]$_DFF_P_/D
} {
    set path [find_timing_paths -path_delay max -corner slow -from [get_pins $from] -to [get_pins $to]]
    puts $out [format "%-18s setup %8.1f ps" $label [get_property $path slack]]
    report_checks -path_delay max -corner slow -from [get_pins $from] -to [get_pins $to] \
        -format full_clock_expanded -fields {slew cap} -digits 1 > $::env(CORR_OUT).$label.rpt
}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {input_pins} -digits 1 > $::env(CORR_OUT).paths.rpt
puts $out [format "%-18s setup %8.1f ps" worst [sta::time_sta_ui [sta::worst_slack_cmd max]]]
if {[llength $corners] > 1} {
    puts $out [format "%-18s hold  %8.1f ps" worst [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $out
