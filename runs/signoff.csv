name,figure,value
trf_slice,bench_track_interval,9
trf_slice,bench_window_latency,27
trf_slice,cell_area_um2,12542.4
trf_slice,core_area_um2,28129.3
trf_slice,die_area_um2,28294.2
trf_slice,excepted_endpoints,1654
trf_slice,exceptions,16
trf_slice,hold_slack_ns,0.008328
trf_slice,max_delays_ns,6.188
trf_slice,period_ns,1.188
trf_slice,power_mw,57.8573
trf_slice,setup_slack_ns,0.061278
trf_slice,synth_cells,63916
trf_slice,timed_endpoints,78528
trf_slice,wire_length_um,534647
trf_slice_eco1,bench_access_cycle_early_edge,6
trf_slice_eco1,bench_access_cycle_late_edge,7
trf_slice_eco1,bench_read_clear_gap_early_edge,21
trf_slice_eco1,bench_read_clear_gap_late_edge,24
trf_slice_eco1,bench_track_interval,9
trf_slice_eco1,bench_window_latency,27
trf_slice_eco1,cell_area_um2,12545.1
trf_slice_eco1,core_area_um2,28129.3
trf_slice_eco1,die_area_um2,28294.2
trf_slice_eco1,excepted_endpoints,1654
trf_slice_eco1,exceptions,16
trf_slice_eco1,hold_slack_ns,0.008328
trf_slice_eco1,max_delays_ns,6.188
trf_slice_eco1,period_ns,1.188
trf_slice_eco1,power_mw,57.8575
trf_slice_eco1,setup_slack_ns,0.061234
trf_slice_eco1,synth_cells,62454
trf_slice_eco1,timed_endpoints,78528
trf_slice_eco1,wire_length_um,534883
trf_slice_eco2,bench_access_cycle_early_edge,6
trf_slice_eco2,bench_access_cycle_late_edge,7
trf_slice_eco2,bench_clear_to_read_and_clear_gap_early_edge,21
trf_slice_eco2,bench_read_and_clear_cycle_early_edge,6
trf_slice_eco2,bench_read_and_clear_cycle_late_edge,7
trf_slice_eco2,bench_read_and_clear_to_clear_gap_early_edge,21
trf_slice_eco2,bench_read_and_clear_to_clear_gap_late_edge,24
trf_slice_eco2,bench_read_clear_gap_early_edge,21
trf_slice_eco2,bench_read_clear_gap_late_edge,24
trf_slice_eco2,bench_track_interval,9
trf_slice_eco2,bench_window_latency,27
trf_slice_eco2,cell_area_um2,12666.8
trf_slice_eco2,core_area_um2,28129.3
trf_slice_eco2,die_area_um2,28294.2
trf_slice_eco2,excepted_endpoints,2642
trf_slice_eco2,exceptions,16
trf_slice_eco2,hold_slack_ns,0.008322
trf_slice_eco2,max_delays_ns,6.188
trf_slice_eco2,period_ns,1.188
trf_slice_eco2,power_mw,57.8595
trf_slice_eco2,setup_slack_ns,0.060273
trf_slice_eco2,synth_cells,62523
trf_slice_eco2,timed_endpoints,78528
trf_slice_eco2,wire_length_um,536512
trf_slice_eco3,bench_access_cycle_early_edge,6
trf_slice_eco3,bench_access_cycle_late_edge,7
trf_slice_eco3,bench_clear_to_read_and_clear_gap_early_edge,21
trf_slice_eco3,bench_read_and_clear_cycle_early_edge,6
trf_slice_eco3,bench_read_and_clear_cycle_late_edge,7
trf_slice_eco3,bench_read_and_clear_to_clear_gap_early_edge,21
trf_slice_eco3,bench_read_and_clear_to_clear_gap_late_edge,24
trf_slice_eco3,bench_read_clear_gap_early_edge,21
trf_slice_eco3,bench_read_clear_gap_late_edge,24
trf_slice_eco3,bench_track_interval,9
trf_slice_eco3,bench_window_latency,27
trf_slice_eco3,cell_area_um2,13134.9
trf_slice_eco3,core_area_um2,28129.3
trf_slice_eco3,die_area_um2,28294.2
trf_slice_eco3,excepted_endpoints,2638
trf_slice_eco3,exceptions,16
trf_slice_eco3,hold_slack_ns,0.008932
trf_slice_eco3,max_delays_ns,6.188
trf_slice_eco3,period_ns,1.188
trf_slice_eco3,power_mw,59.6788
trf_slice_eco3,setup_slack_ns,0.041558
trf_slice_eco3,synth_cells,64830
trf_slice_eco3,timed_endpoints,79912
trf_slice_eco3,wire_length_um,569855
trf_slice_eco4,bench_access_cycle_early_edge,6
trf_slice_eco4,bench_access_cycle_late_edge,7
trf_slice_eco4,bench_clear_to_read_and_clear_gap_early_edge,21
trf_slice_eco4,bench_read_and_clear_cycle_early_edge,6
trf_slice_eco4,bench_read_and_clear_cycle_late_edge,7
trf_slice_eco4,bench_read_and_clear_to_clear_gap_early_edge,21
trf_slice_eco4,bench_read_and_clear_to_clear_gap_late_edge,24
trf_slice_eco4,bench_read_clear_gap_early_edge,21
trf_slice_eco4,bench_read_clear_gap_late_edge,24
trf_slice_eco4,bench_track_interval,9
trf_slice_eco4,bench_window_latency,27
trf_slice_eco4,cell_area_um2,13134.9
trf_slice_eco4,core_area_um2,28129.3
trf_slice_eco4,die_area_um2,28294.2
trf_slice_eco4,excepted_endpoints,2638
trf_slice_eco4,exceptions,16
trf_slice_eco4,hold_slack_ns,0.008932
trf_slice_eco4,max_delays_ns,6.188
trf_slice_eco4,period_ns,1.188
trf_slice_eco4,power_mw,59.679
trf_slice_eco4,setup_slack_ns,0.041558
trf_slice_eco4,synth_cells,65015
trf_slice_eco4,timed_endpoints,79912
trf_slice_eco4,wire_length_um,570002
trf_slice_fast,bench_track_interval,9
trf_slice_fast,bench_window_latency,27
trf_slice_fast,cell_area_um2,13134.9
trf_slice_fast,core_area_um2,28129.3
trf_slice_fast,die_area_um2,28294.2
trf_slice_fast,excepted_endpoints,2638
trf_slice_fast,exceptions,16
trf_slice_fast,hold_slack_ns,0.008932
trf_slice_fast,max_delays_ns,6.0847
trf_slice_fast,period_ns,1.0847
trf_slice_fast,power_mw,65.1556
trf_slice_fast,setup_slack_ns,0.007821
trf_slice_fast,synth_cells,65015
trf_slice_fast,timed_endpoints,79912
trf_slice_fast,wire_length_um,570002
trf_slice_r16,bench_access_cycle_early_edge,6
trf_slice_r16,bench_access_cycle_late_edge,7
trf_slice_r16,bench_clear_to_read_and_clear_gap_early_edge,21
trf_slice_r16,bench_read_and_clear_cycle_early_edge,6
trf_slice_r16,bench_read_and_clear_cycle_late_edge,7
trf_slice_r16,bench_read_and_clear_to_clear_gap_early_edge,21
trf_slice_r16,bench_read_and_clear_to_clear_gap_late_edge,24
trf_slice_r16,bench_read_clear_gap_early_edge,21
trf_slice_r16,bench_read_clear_gap_late_edge,24
trf_slice_r16,bench_track_interval,9
trf_slice_r16,bench_window_latency,27
trf_slice_r16,cell_area_um2,13134.9
trf_slice_r16,core_area_um2,28129.3
trf_slice_r16,die_area_um2,28294.2
trf_slice_r16,excepted_endpoints,2638
trf_slice_r16,exceptions,16
trf_slice_r16,hold_slack_ns,0.008932
trf_slice_r16,max_delays_ns,6.188
trf_slice_r16,period_ns,1.188
trf_slice_r16,power_mw,59.6763
trf_slice_r16,setup_slack_ns,0.041558
trf_slice_r16,synth_cells,66859
trf_slice_r16,timed_endpoints,79910
trf_slice_r16,wire_length_um,569061
trf_slice_spares,bench_access_cycle_early_edge,6
trf_slice_spares,bench_access_cycle_late_edge,7
trf_slice_spares,bench_read_clear_gap_early_edge,21
trf_slice_spares,bench_read_clear_gap_late_edge,24
trf_slice_spares,bench_track_interval,9
trf_slice_spares,bench_window_latency,27
trf_slice_spares,cell_area_um2,12666.8
trf_slice_spares,core_area_um2,28129.3
trf_slice_spares,die_area_um2,28294.2
trf_slice_spares,excepted_endpoints,1654
trf_slice_spares,exceptions,16
trf_slice_spares,hold_slack_ns,0.008328
trf_slice_spares,max_delays_ns,6.188
trf_slice_spares,period_ns,1.188
trf_slice_spares,power_mw,57.8586
trf_slice_spares,setup_slack_ns,0.06124
trf_slice_spares,synth_cells,62454
trf_slice_spares,timed_endpoints,78528
trf_slice_spares,wire_length_um,536041
