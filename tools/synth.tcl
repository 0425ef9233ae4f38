# Synthesis of trf_slice on the RVT/LVT platform copy.
# Words: PLATFORM_DIR FILE_LIST SDC RESULTS_DIR THREADS
lassign $argv platform file_list sdc results threads
file mkdir $results

# libraries: slow corner, RVT first so that it sets the units
set lib_dir $platform/lib/NLDM
set libs {}
foreach vt {RVT LVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    lappend libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, clock
# gates are instantiated only, and registers stay RVT. The thin cells (xp,
# x1p5) stay allowed here, although the layout's repair may not use them.
# The platform bars them against congestion, but the routed block had less
# overflow with them, and barring them cost 740 um2 at synthesis.
set dont_use {
    DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    DFF*_ASAP7_75t_L DHL*_ASAP7_75t_L DLL*_ASAP7_75t_L
}
set_thread_count $threads
read_liberty -dont_use $dont_use {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written and keep their polarity, so that the RTL checks
# and the equivalence proof pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Each unit keeps its own level, so that cells and paths can be traced to it.
set units {
    ahb_slave cdc_handshake cfg_regs stub_store track_queue stub_fetch
    const_store fit_engine track_quality dup_window track_output
}
set files [split [string trim [read [open $file_list]]] \n]
set present {}
foreach unit $units {
    if {[lsearch -glob $files */$unit.sv] >= 0} { lappend present $unit }
}
if {[llength $present]} { set_keep_hierarchy $present }

read_rtl -top trf_slice {*}$files
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $results/stages

report_results > $results/synth_results.txt
report_estimate -path_count 4 > $results/synth_estimate.txt
report_cell_usage > $results/synth_cells.txt
report_design_area > $results/synth_area.txt
write_register_record $results/synth_registers.tsv
write_netlist $results/trf_slice.v
