# One hand-off view of the routed block. Liberty is written in a session of
# its own for each corner, because with several corners loaded the fast view
# takes the slow corner's clock-to-output and hides hold at the top.
# Environment: PLATFORM_DIR, HANDOFF_DB, HANDOFF_VIEW (lef, lib), HANDOFF_OUT,
# and for lib: HANDOFF_SDC, HANDOFF_SPEF, HANDOFF_CORNER (SS, TT or FF)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set view $::env(HANDOFF_VIEW)

if {$view eq "lib"} {
    set tag $::env(HANDOFF_CORNER)
    foreach vt {RVT LVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz] { read_liberty $lib }
        }
        foreach lib [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] { read_liberty $lib }
    }

    # the SRAMs have one view for every corner
    foreach sram {fakeram7_256x34 fakeram_256x64 fakeram7_128x64} {
        read_liberty $lib_dir/$sram.lib
    }
}

read_db $::env(HANDOFF_DB)

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
} elseif {$view eq "lib"} {
    source $platform/setRC.tcl
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name trf_slice_$::env(HANDOFF_CORNER) $::env(HANDOFF_OUT)
} else {
    error "handoff: unknown view $view"
}
