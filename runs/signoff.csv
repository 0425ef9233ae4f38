name,figure,value
trf_slice,bench_track_interval,9
trf_slice,bench_window_latency,27
trf_slice,cell_area_um2,12617.7
trf_slice,core_area_um2,28230.8
trf_slice,die_area_um2,28294.2
trf_slice,excepted_endpoints,1658
trf_slice,exceptions,16
trf_slice,hold_slack_ns,0.009226
trf_slice,max_delays_ns,6.188
trf_slice,period_ns,1.188
trf_slice,power_mw,58.4577
trf_slice,setup_slack_ns,0.08784
trf_slice,synth_cells,63916
trf_slice,timed_endpoints,78522
trf_slice,wire_length_um,546555
