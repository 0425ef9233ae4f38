# trf_slice, faster speed grade (trf_slice_fast), scan shift mode (ps, fF).
# Shift runs from the tester at 100 MHz in both grades, so these are the
# base grade's shift constraints unchanged.

# clk_core: 100 MHz from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_fab: 100 MHz from the tester
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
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

# Shift: every scan flop takes its scan input, every clock gate is open and
# the last flop of each reset synchronizer loads its reset port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chain 0 holds the fabric registers, chains 1 to 15 the core registers.
set fab_tester [at_mean_arrival clk_fab]
set_input_delay {*}$fab_tester -max 2500 [get_ports scan_in[0]]
set_input_delay {*}$fab_tester -min 0 [get_ports scan_in[0]]
set_output_delay {*}$fab_tester -max 2500 [get_ports scan_out[0]]
set_output_delay {*}$fab_tester -min 0 [get_ports scan_out[0]]

set core_tester [at_mean_arrival clk_core]
set_input_delay {*}$core_tester -max 2500 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_tester -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core_tester -max 2500 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_tester -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# Functional ports carry no traffic during shift. They keep their
# functional budgets, against the shift clocks.
set_input_delay {*}$core_tester -max 450 [get_ports {stub_a_* stub_b_* trk_in_valid trk_in_data[*] trk_out_ready}]
set_input_delay {*}$core_tester -min 0 [get_ports {stub_a_* stub_b_* trk_in_valid trk_in_data[*] trk_out_ready}]
set_output_delay {*}$core_tester -max 500 [get_ports {trk_in_ready trk_out_valid trk_out_data[*]}]
set_output_delay {*}$core_tester -min 0 [get_ports {trk_in_ready trk_out_valid trk_out_data[*]}]
set_input_delay {*}$fab_tester -max 2000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_tester -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_tester -max 2000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fab_tester -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# With scan_mode at 1 the reset ports reach the last flop of each reset
# synchronizer directly. The tester holds them during shift, so half a shift
# cycle bounds them and hold does not apply.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# No chain mixes the clocks. The functional crossings keep a bound of half a
# shift cycle and no hold check, as in functional operation.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
