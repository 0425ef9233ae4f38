# Simulator calls of the release 1.6 bench targets (eco/r16/bench.mk), with
# the options of the other checks (SIM_RUN, tools/checks.mk)

# $(call lanes8_sim,FILE LIST,PLUSARGS) runs the top-level bench with the
# dut at 8 lanes. The defparam of tb/lanes8.sv sits in a module of its own,
# which is elaborated as a second top.
lanes8_sim = $(SIM_RUN) -f $(1) --top trf_slice_tb --top trf_slice_lanes8 --timescale 1ns/1ps $(2)

# the same with the design's assertions left out, so that only the bench judges
lanes8_sim_unasserted = $(SIM_RUN) -f $(1) --top trf_slice_tb --top trf_slice_lanes8 --timescale 1ns/1ps --no-assert $(2)

# what the simulator prints for a failed immediate assertion, for grep
SIM_ASSERTION_FAILED := \[ProcAssertFail\] immediate assertion failed
