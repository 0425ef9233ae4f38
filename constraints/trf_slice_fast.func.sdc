# trf_slice, faster speed grade (trf_slice_fast), functional mode (ps, fF).
# The base grade's constraints with clk_core at 23 times the bunch clock;
# every bound that follows the core period follows it here.

# clk_core: 921.9 MHz, everything but the bus slave
create_clock -name clk_core -period 1084.7 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fab: 240.5 MHz, bus slave
create_clock -name clk_fab -period 4158 [get_ports clk_fab]
set_clock_uncertainty -setup 125 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64}]

# Test control is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {trk_in_ready trk_out_valid trk_out_data[*]}]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[*]}]

source /opt/signoff/sdc.tcl

# stub lanes and track input, from the track finder
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 450 [get_ports {stub_a_* stub_b_* trk_in_valid trk_in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {stub_a_* stub_b_* trk_in_valid trk_in_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports trk_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports trk_in_ready]

# track output, to the regionizer
set_output_delay {*}$core_outside -max 500 [get_ports {trk_out_valid trk_out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {trk_out_valid trk_out_data[*]}]
set_input_delay {*}$core_outside -max 450 [get_ports trk_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports trk_out_ready]

# AHB-Lite slave, master across the chip
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 2000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# Resets are asserted asynchronously and released through the two-stage
# synchronizers, so their ports have no clock. One core cycle bounds the wire
# to the synchronizers, and hold does not apply.
set_max_delay 1084.7 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# The two clocks are asynchronous. Every crossing goes through the request and
# acknowledge synchronizers, and one core cycle bounds the skew between the
# bits of a crossing word, well inside the synchronizer latency.
set_max_delay 1084.7 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 1084.7 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Scan ports carry no traffic in functional operation. They keep the core
# port budgets against their chain's clock, so that the ends of the chains
# stay timed. Chain 0 holds the fabric registers, chains 1 to 15 the core
# registers.
set_input_delay {*}$fab_outside -max 450 [get_ports scan_in[0]]
set_input_delay {*}$fab_outside -min 0 [get_ports scan_in[0]]
set_output_delay {*}$fab_outside -max 500 [get_ports scan_out[0]]
set_output_delay {*}$fab_outside -min 0 [get_ports scan_out[0]]
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
