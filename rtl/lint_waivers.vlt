`verilator_config
// Lint waivers, each with its reason

// The slave takes every burst and protection type alike, as AHB-Lite allows.
lint_off -rule UNUSEDSIGNAL -file "*rtl/trf_slice.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/trf_slice.sv" -match "*'ahb_hprot'*"

// The scan chains are stitched after the floorplan; the RTL only declares the ports.
lint_off -rule UNUSEDSIGNAL -file "*rtl/trf_slice.sv" -match "*'scan_in'*"

// Package constants that name a delay for the comments and the testbench
lint_off -rule UNUSEDPARAM -file "*rtl/trf_pkg.sv" -match "*'FETCH_LATENCY'*"
lint_off -rule UNUSEDPARAM -file "*rtl/trf_pkg.sv" -match "*'FLUSH_DELAY'*"

// Each reset goes to its synchronizer's asynchronous clear and, in scan
// mode, around it; the logic itself sees only the synchronized reset.
lint_off -rule SYNCASYNCNET -file "*rtl/trf_slice.sv" -match "*'rst_core_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/trf_slice.sv" -match "*'rst_fab_n'*"
