# Neodesha-TRF sector slice
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/trf_slice.toml
JOBS ?= 8

.PHONY: all cases schedule schedule-check model-test lint bench bench-ci stale-drop-proof stale-drop-proof-case param-root-proof param-root-proof-case skip-range-proof skip-range-proof-case early ci ci-bench ci-sim ci-layout ci-eco ci-eco2 ci-r16 ci-eco3 ci-eco4 signoff clean

all: bench

# reference model, schedule and test cases
schedule:
	$(PYTHON) model/schedule.py --output rtl/fit_schedule_pkg.sv

# the committed schedule package must be the generator's output
schedule-check:
	@mkdir -p build/schedule
	$(PYTHON) model/schedule.py --output build/schedule/fit_schedule_pkg.sv
	$(PYTHON) model/schedule.py --load tests/cases/schedule_bad_lane_conflict.json; test $$? -eq 1
	cmp rtl/fit_schedule_pkg.sv build/schedule/fit_schedule_pkg.sv

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q tests

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module trf_slice rtl/lint_waivers.vlt \
	  $$($(PYTHON) -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"]))') \
	  tb/macros/*.sv tb/cells/*.sv

# testbench, coverage and mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/ci

# A mutant that holds a layer's stale_waiting at 1 in its stale drop survives
# every test, because the layer's enable is only ever set while it waits. The
# proof shows the drop equal to the enable from any state, so that mutant is
# equivalent. The bad case lets the enable pick a layer that is not waiting.
PROOF_DIR := build/proof
PROOF_RTL := rtl/trf_pkg.sv rtl/stub_buffer.sv rtl/clock_gate.sv rtl/stub_ram.sv

define stale_drop_proof
yosys -q -l $(2) -p 'read_slang --ignore-assertions --empty-blackboxes tb/formal_boxes.sv $(PROOF_RTL) $(1) tb/stale_drop_check.sv --top stub_store; \
  hierarchy -top stub_store; proc; memory -nomap; memory_map; flatten; opt_clean; \
  delete t:ICGx1_ASAP7_75t_R t:fakeram7_256x34; setundef -undriven -anyseq; async2sync; \
  select -assert-count 1 w:u_stale_drop_check.mismatch; \
  sat -seq 1 -prove u_stale_drop_check.mismatch 0 -verify'
endef

stale-drop-proof:
	@mkdir -p $(PROOF_DIR)
	$(call stale_drop_proof,rtl/stub_store.sv,$(PROOF_DIR)/stale_drop.log)
	grep "SAT proof finished - no model found: SUCCESS" $(PROOF_DIR)/stale_drop.log

stale-drop-proof-case:
	@mkdir -p $(PROOF_DIR)
	sed -f tests/cases/stale_enable_not_waiting.sed rtl/stub_store.sv > $(PROOF_DIR)/stub_store_bad.sv
	! cmp -s rtl/stub_store.sv $(PROOF_DIR)/stub_store_bad.sv
	! $(call stale_drop_proof,$(PROOF_DIR)/stub_store_bad.sv,$(PROOF_DIR)/stale_drop_bad.log)
	grep "SAT proof finished - model found: FAIL" $(PROOF_DIR)/stale_drop_bad.log
include formal/proofs.mk
include checks/skip_wrap.mk

# constraints and taps of the placed design in every mode and corner
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def -j $(JOBS) --out build/signoff/early

# The test command of the README. Its parts share no files, so they
# run side by side, each with its own log, and the end of each log is shown.
CI_LOGS := build/ci

ci-bench: bench-ci
ci-sim: xcheck xcheck-case stale-drop-proof stale-drop-proof-case param-root-proof param-root-proof-case skip-range-proof skip-range-proof-case
ci-layout: model-test schedule-check layout-ci scan-shift equiv scan-shift-case equiv-case early
ci-eco: eco1-bench-ci eco1-early eco1-bench-old-rtl eco1-bench-clear-beats-reset spares-early
ci-eco2: eco2-bench-ci eco2-bench-old-rtl eco2-bench-address-check eco2-bench-address-held eco2-early
ci-r16: r16-bench-ci r16-cases-check r16-bench-old-rtl r16-bench-lanes8 r16-skip-wrap-check r16-early
ci-eco3: eco3-bench-ci eco3-cases-check eco3-bench-old-rtl eco3-bench-lanes8 eco3-early
ci-eco4: eco4-bench-ci eco4-cases-check eco4-bench-old-rtl eco4-bench-lanes8 eco4-bench-track-late eco4-early \
	fast-early fast-dropin-check fast-dropin-check-case fast-check-vt-case fast-hold-list-case

# The ECO parts pass four jobs to each sign-off run: with eight, the parts'
# simulator builds together reached 46 GB of the machine's 47 GB.
CI_PART_JOBS := 4

# The platform copy and the patched source copies come first, since several
# parts read them and two makes must not write one copy at once.
# Each ECO part runs three of its targets at a time, so that no part holds
# the whole run up (20 minutes one at a time, 1.4). The layout part is the
# longest chain, so the others run at a lower priority and take the cores
# it leaves (17 minutes at equal priority).
ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory platform > $(CI_LOGS)/platform.log 2>&1 || { tail -20 $(CI_LOGS)/platform.log; exit 1; }
	@$(MAKE) --no-print-directory eco1-src eco2-src r16-src eco3-src eco4-src > $(CI_LOGS)/sources.log 2>&1 || { tail -20 $(CI_LOGS)/sources.log; exit 1; }
	@nice -n 10 $(MAKE) --no-print-directory ci-bench > $(CI_LOGS)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-sim > $(CI_LOGS)/sim.log 2>&1 & sim=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -j 3 JOBS=$(CI_PART_JOBS) ci-eco > $(CI_LOGS)/eco.log 2>&1 & eco=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -j 3 JOBS=$(CI_PART_JOBS) ci-eco2 > $(CI_LOGS)/eco2.log 2>&1 & eco2=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -j 3 JOBS=$(CI_PART_JOBS) ci-r16 > $(CI_LOGS)/r16.log 2>&1 & r16=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -j 3 JOBS=$(CI_PART_JOBS) ci-eco3 > $(CI_LOGS)/eco3.log 2>&1 & eco3=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -j 3 JOBS=$(CI_PART_JOBS) ci-eco4 > $(CI_LOGS)/eco4.log 2>&1 & eco4=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1; layout_status=$$?; \
	wait $$bench; bench_status=$$?; wait $$sim; sim_status=$$?; wait $$eco; eco_status=$$?; \
	wait $$eco2; eco2_status=$$?; wait $$r16; r16_status=$$?; wait $$eco3; eco3_status=$$?; wait $$eco4; eco4_status=$$?; \
	failed=0; \
	for part in bench:$$bench_status sim:$$sim_status eco:$$eco_status eco2:$$eco2_status r16:$$r16_status eco3:$$eco3_status eco4:$$eco4_status \
	  layout:$$layout_status; do \
	  name=$${part%%:*}; status=$${part##*:}; \
	  if [ $$status = 0 ]; then echo "== ci-$$name: pass"; tail -4 $(CI_LOGS)/$$name.log; \
	  else echo "== ci-$$name: FAIL ($$status)"; tail -40 $(CI_LOGS)/$$name.log; failed=1; fi; \
	done; \
	exit $$failed

clean:
	rm -rf build/*

# ---------------------------------------------------------------------------
# Physical design: platform copy, synthesis, floorplan, placement, picture
# ---------------------------------------------------------------------------
# Each stage reruns when the content of its inputs changes. A stage's stamp
# holds the hash of its inputs and is rewritten only when that hash changes,
# so make's dates follow content. A stage removes only its own results: make
# has read the dates of the later ones already, and a stage whose inputs
# come out the same keeps them.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/base
FLOW_REPORTS := build/reports
STAMPS := build/stamps
PLATFORM_COPY := build/platform/asap7
SYNTH_DIR := build/synth
SYNTH_THREADS := 8

include tools/tools.mk
include tools/checks.mk

.PHONY: platform synth area floorplan place place-hold picture check-vt check-floorplan check-cases layout-ci FORCE
FORCE:

# $(call content_stamp,INPUT FILES,EXTRA TEXT)
# The parts of make ci run side by side and may renew one stamp at once, so
# each writes its own temporary file and renames it.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# RTL sources: the design's file list, packages first
RTL_LIST ?= $(SYNTH_DIR)/files.txt
RTL_FILES = $(shell cat $(RTL_LIST) 2>/dev/null)

$(SYNTH_DIR)/files.txt: FORCE
	@mkdir -p $(dir $@)
	@if [ -f design.json ]; then \
	  $(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))'; \
	else \
	  ls $(abspath rtl)/*_pkg.sv; ls $(abspath rtl)/*.sv | grep -v '_pkg.sv$$'; \
	fi > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# SLVT-free platform copy
$(STAMPS)/platform.hash: scripts/platform_copy.tcl FORCE
	$(call content_stamp,scripts/platform_copy.tcl,$(shell find $(FLOW_HOME)/platforms/asap7 -printf '%P %s\n' | sort | sha256sum))

$(PLATFORM_COPY)/config.mk: $(STAMPS)/platform.hash
	tclsh scripts/platform_copy.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_COPY)
	touch $@

platform: $(PLATFORM_COPY)/config.mk

# Synthesis
SYNTH_SDC := constraints/trf_slice.func.sdc

$(STAMPS)/synth.hash: $(RTL_LIST) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash)

$(SYNTH_DIR)/trf_slice.v: $(STAMPS)/synth.hash | $(PLATFORM_COPY)/config.mk
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(abspath $(PLATFORM_COPY)),$(abspath $(RTL_LIST)),$(abspath $(SYNTH_SDC)),$(abspath $(SYNTH_DIR)/run),$(SYNTH_THREADS)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_DIR)/run/trf_slice.v $@
	set -o pipefail; tclsh scripts/vt_mix.tcl $@ | tee $(SYNTH_DIR)/vt_mix.txt

synth: $(SYNTH_DIR)/trf_slice.v

# Floorplan: outline, SRAM row, pins, scan flops, taps, power grid
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/dont_use.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SYNTH_SDC)

$(STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS) $(SYNTH_DIR)/trf_slice.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS) $(SYNTH_DIR)/trf_slice.v $(STAMPS)/platform.hash)

$(FLOW_RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.hash
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[12]_*
	cp $(SYNTH_DIR)/trf_slice.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call orfs_run,do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	STAGE_DB=$(FLOW_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/write_def_2.log

floorplan: $(FLOW_RESULTS)/2_floorplan.def

# Placement: scan stitching, timing-driven global placement, repair, legal
# placement, setup repair on the legal placement, and the slow-corner timing
# with scan in
PLACE_INPUTS := flow/config.mk flow/place.mk flow/dont_use.tcl flow/scan_stitch.tcl flow/report_place.tcl

$(STAMPS)/place.hash: $(PLACE_INPUTS) $(FLOW_RESULTS)/2_floorplan.def FORCE
	$(call content_stamp,$(PLACE_INPUTS) $(FLOW_RESULTS)/2_floorplan.def)

$(FLOW_RESULTS)/3_place.def: $(STAMPS)/place.hash
	rm -f $(FLOW_RESULTS)/3_*
	$(call orfs_run,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/write_def_3.log
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(SYNTH_SDC) \
	  REPORT_DIR=$(FLOW_REPORTS)/place $(call pnr_script,flow/report_place.tcl) > $(FLOW_WORK)/report_place.log \
	  || { tail -3 $(FLOW_WORK)/report_place.log; exit 1; }
	@if grep -i "not found" $(FLOW_WORK)/report_place.log; then echo "constraints name objects that the design lacks"; exit 1; fi
	set -o pipefail; tclsh scripts/vt_mix.tcl $@ | tee $(FLOW_REPORTS)/place/vt_mix.txt
	cat $(FLOW_REPORTS)/place/summary_slow.rpt $(FLOW_REPORTS)/place/units_slow.rpt

place: $(FLOW_RESULTS)/3_place.def

# Placement picture for doc/
PICTURE_LEFS = $(addprefix $(abspath $(PLATFORM_COPY))/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	fakeram7_256x34.lef fakeram_256x64.lef fakeram7_128x64.lef)

$(STAMPS)/picture.hash: flow/picture.tcl $(FLOW_RESULTS)/3_place.def FORCE
	$(call content_stamp,flow/picture.tcl $(FLOW_RESULTS)/3_place.def)

doc/placement.png: $(STAMPS)/picture.hash
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(abspath $@) \
	  $(call view_script,flow/picture.tcl) > $(FLOW_WORK)/picture.log 2>&1

picture: doc/placement.png

# Checks of the placed design against the floorplan, scan and Vt targets
# Cell area of the synthesized netlist by unit, lane, layer and cell class
area: $(SYNTH_DIR)/trf_slice.v
	$(PYTHON) scripts/area_breakdown.py $< $(PLATFORM_COPY)/lib/NLDM --blocks 15 --depth 4 | tee $(SYNTH_DIR)/area.txt

# Fast-corner hold of the placed design, for judging a change at placement
place-hold: $(FLOW_RESULTS)/3_place.def
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=$(SYNTH_SDC) \
	  REPORT_DIR=$(FLOW_REPORTS)/place $(call pnr_script,flow/report_hold_fast.tcl) > $(FLOW_WORK)/report_hold_fast.log \
	  || { tail -3 $(FLOW_WORK)/report_hold_fast.log; exit 1; }
	cat $(FLOW_REPORTS)/place/summary_fast.rpt

check-vt: $(FLOW_RESULTS)/3_place.def
	tclsh scripts/vt_mix.tcl $<

check-floorplan: $(FLOW_RESULTS)/3_place.def
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_LEFS="$(PICTURE_LEFS)" FLOW_CONFIG=flow/config.mk \
	  SYNTH_AREA_FILE=$(SYNTH_DIR)/run/synth_area.txt PENDING_FILE=signoff/pending \
	  $(call pnr_script,flow/check_floorplan.tcl)

# Each check must refuse its bad case.
check-cases: $(PLATFORM_COPY)/config.mk
	! tclsh scripts/vt_mix.tcl tests/cases/vt_slvt_netlist.v
	! LAYOUT_DEF=tests/cases/floorplan_bad.def LAYOUT_LEFS="$(PICTURE_LEFS)" FLOW_CONFIG=tests/cases/floorplan_bad.mk \
	  SYNTH_AREA_FILE=tests/cases/synth_area_large.txt PENDING_FILE=/dev/null \
	  $(call pnr_script,flow/check_floorplan.tcl) > $(FLOW_WORK)/floorplan_case.log
	grep "^starting_util  *FAIL" $(FLOW_WORK)/floorplan_case.log
	grep "^die_edge  *FAIL" $(FLOW_WORK)/floorplan_case.log
	grep "^keepouts  *FAIL .*keepout_probe" $(FLOW_WORK)/floorplan_case.log
	$(PYTHON) scripts/pin_tables.py tests/cases/floorplan_bad.def --output $(FLOW_WORK)/pin_tables_case.rst
	! diff -q $(PIN_TABLES) $(FLOW_WORK)/pin_tables_case.rst

layout-ci: place check-floorplan check-vt check-pin-tables check-cases check-lef-bounds check-lef-bounds-case

# ---------------------------------------------------------------------------
# Physical design: clock tree, routing, Vt recovery, fill and GDS
# ---------------------------------------------------------------------------
# Each stage saves its database and DEF, and reruns when its scripts or the
# DEF of the stage before it change.

FINAL_DIR := build/final
LAYOUT_LIBS = $(abspath $(PLATFORM_COPY))

.PHONY: cts route vt final check-clock check-clock-case check-vt-final layout-picture

# Clock tree, then setup and hold repair with the built tree
CTS_INPUTS := flow/cts.mk flow/clock_tree.tcl flow/clock_balance.tcl flow/cts_repair.tcl $(SYNTH_SDC)

$(STAMPS)/cts.hash: $(CTS_INPUTS) $(FLOW_RESULTS)/3_place.def FORCE
	$(call content_stamp,$(CTS_INPUTS) $(FLOW_RESULTS)/3_place.def)

$(FLOW_RESULTS)/4_cts.def: $(STAMPS)/cts.hash
	rm -f $(FLOW_RESULTS)/4_*
	$(call orfs_run,do-4_1_cts do-4_cts)
	STAGE_DB=$(FLOW_RESULTS)/4_cts.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/write_def_4.log
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FLOW_RESULTS)/4_cts.odb REPORT_SDC=$(SYNTH_SDC) \
	  REPORT_DIR=$(FLOW_REPORTS)/cts $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/report_cts.log \
	  || echo "cts: the clock report failed, see $(FLOW_WORK)/report_cts.log"
	cat $(FLOW_REPORTS)/cts/clock.rpt $(FLOW_REPORTS)/cts/summary.rpt

cts: $(FLOW_RESULTS)/4_cts.def

# Global and detailed routing, antennas and filler cells
ROUTE_INPUTS := flow/grt_sram_hold.tcl flow/route.mk flow/grt_layers.tcl flow/grt_scan_free.tcl flow/grt_scan_held.tcl flow/fill_keepouts.tcl

$(STAMPS)/route.hash: $(ROUTE_INPUTS) $(FLOW_RESULTS)/4_cts.def FORCE
	$(call content_stamp,$(ROUTE_INPUTS) $(FLOW_RESULTS)/4_cts.def)

$(FLOW_RESULTS)/5_3_fillcell.def: $(STAMPS)/route.hash
	rm -f $(FLOW_RESULTS)/5_[123]_*
	$(call orfs_run,do-5_1_grt do-5_2_route do-5_3_fillcell)
	STAGE_DB=$(FLOW_RESULTS)/5_3_fillcell.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/write_def_5.log

route: $(FLOW_RESULTS)/5_3_fillcell.def

# LVT cells with slack back to RVT; the routed database for the last stage.
# The specification asks for at least 30% RVT.
VT_MIN_RVT := 30
VT_INPUTS := flow/vt_recover.tcl scripts/vt_mix.tcl $(SYNTH_SDC)

$(STAMPS)/vt.hash: $(VT_INPUTS) $(FLOW_RESULTS)/5_3_fillcell.def FORCE
	$(call content_stamp,$(VT_INPUTS) $(FLOW_RESULTS)/5_3_fillcell.def)

$(FLOW_RESULTS)/5_route.def: $(STAMPS)/vt.hash
	rm -f $(FLOW_RESULTS)/5_route.*
	mkdir -p $(FLOW_REPORTS)/route
	PLATFORM_DIR=$(LAYOUT_LIBS) STAGE_DB=$(FLOW_RESULTS)/5_3_fillcell.odb STAGE_SDC=$(SYNTH_SDC) \
	  STAGE_OUT=$(FLOW_RESULTS)/5_route.odb VT_MIN_RVT=$(VT_MIN_RVT) $(call pnr_script,flow/vt_recover.tcl) > $(FLOW_WORK)/vt_recover.log \
	  || { tail -5 $(FLOW_WORK)/vt_recover.log; exit 1; }
	grep '^vt:' $(FLOW_WORK)/vt_recover.log
	$(call orfs_run,do-5_route.sdc)
	STAGE_DB=$(FLOW_RESULTS)/5_route.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/write_def_5_route.log
	set -o pipefail; tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) $@ | tee $(FLOW_REPORTS)/route/vt_mix.txt

vt: $(FLOW_RESULTS)/5_route.def

# Final report, GDS merge, and the files that sign-off reads
$(STAMPS)/final.hash: flow/final.mk flow/final_rc.tcl $(FLOW_RESULTS)/5_route.def FORCE
	$(call content_stamp,flow/final.mk flow/final_rc.tcl $(FLOW_RESULTS)/5_route.def)

$(FINAL_DIR)/trf_slice.def: $(STAMPS)/final.hash
	rm -f $(FLOW_RESULTS)/6_* $(FINAL_DIR)/trf_slice.*
	$(call orfs_run,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/trf_slice.gds
	cp $(FLOW_RESULTS)/6_final.def $@
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FLOW_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  REPORT_DIR=$(FLOW_REPORTS)/final $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/report_final.log \
	  || echo "final: the clock report failed, see $(FLOW_WORK)/report_final.log"
	cat $(FLOW_REPORTS)/final/clock.rpt $(FLOW_REPORTS)/final/summary.rpt

final: $(FINAL_DIR)/trf_slice.def

# Clock budgets of the final layout, and the check's bad case
check-clock: $(FINAL_DIR)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FLOW_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  REPORT_DIR=$(FLOW_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/check_clock.log \
	  || { tail -3 $(FLOW_WORK)/check_clock.log; exit 1; }
	cat $(FLOW_REPORTS)/check_clock/clock.rpt

# The clock report must refuse a port register clocked ahead of the tree.
check-clock-case: $(FLOW_RESULTS)/4_cts.def
	! PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FLOW_RESULTS)/4_cts.odb REPORT_SDC=$(SYNTH_SDC) \
	  REPORT_EDIT=tests/cases/clock_port_register_early.tcl REPORT_DIR=$(FLOW_REPORTS)/clock_case \
	  $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/clock_case.log
	grep "port register .* from the mean" $(FLOW_WORK)/clock_case.log

# Vt targets of the final layout
check-vt-final: $(FINAL_DIR)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) $<

# Routed layout picture for doc/
$(STAMPS)/layout_picture.hash: flow/layout_picture.tcl $(FINAL_DIR)/trf_slice.def FORCE
	$(call content_stamp,flow/layout_picture.tcl $(FINAL_DIR)/trf_slice.def)

doc/layout.png: $(STAMPS)/layout_picture.hash
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(FINAL_DIR)/trf_slice.def) PICTURE_PNG=$(abspath $@) \
	  $(call view_script,flow/layout_picture.tcl) > $(FLOW_WORK)/layout_picture.log 2>&1

# Close picture of the south-west corner of the GDS, with the die outline
$(STAMPS)/corner_picture.hash: scripts/corner_picture.py $(FINAL_DIR)/trf_slice.gds FORCE
	$(call content_stamp,scripts/corner_picture.py $(FINAL_DIR)/trf_slice.gds)

doc/corner_sw.png: $(STAMPS)/corner_picture.hash
	$(PYTHON) scripts/corner_picture.py $(FINAL_DIR)/trf_slice.gds $(PLATFORM_COPY)/KLayout/asap7.lyp $@

layout-picture: doc/layout.png doc/floorplan.png doc/corner_sw.png

# Floorplan picture for the README: SRAM row, units and supply straps
$(STAMPS)/floorplan_picture.hash: flow/floorplan_picture.tcl $(FINAL_DIR)/trf_slice.def FORCE
	$(call content_stamp,flow/floorplan_picture.tcl $(FINAL_DIR)/trf_slice.def)

doc/floorplan.png: $(STAMPS)/floorplan_picture.hash
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(FINAL_DIR)/trf_slice.def) PICTURE_PNG=$(abspath $@) \
	  $(call view_script,flow/floorplan_picture.tcl) > $(FLOW_WORK)/floorplan_picture.log 2>&1

# Hand-off views of the routed block: GDS, LEF abstract, netlist, SPEF, the
# mode SDCs, and Liberty at each corner. The Liberty views are timed from an
# SDC without the input driving cell, which would otherwise be counted into
# every arc at the top, and each corner has a session of its own.
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
VIEWS_DIR := views
VIEW_FILES := trf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),trf_slice_$(corner).lib)

.PHONY: handoff release-handoff views check-views check-views-case check-lef-bounds check-lef-bounds-case clock-insertion pin-tables check-pin-tables

# The functional SDC without the input driving cell, for the Liberty views,
# their read-back and the clock insertion report
BUDGET_SDC := build/views/trf_slice.func.sdc

$(BUDGET_SDC): $(SYNTH_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# $(call handoff_views,RESULTS FOLDER,FINAL FOLDER,HANDOFF FOLDER[,SDC NAME,BUDGET SDC])
define handoff_views
	rm -rf $(3)
	mkdir -p $(3)/work
	cp $(2)/trf_slice.gds $(1)/6_final.spef $(3)/
	mv $(3)/6_final.spef $(3)/trf_slice.spef
	cp constraints/$(or $(4),trf_slice).func.sdc $(3)/trf_slice.func.sdc
	cp constraints/$(or $(4),trf_slice).shift.sdc $(3)/trf_slice.shift.sdc
	STAGE_DB=$(1)/6_final.odb STAGE_NETLIST=$(3)/trf_slice.v \
	  $(call pnr_script,flow/write_netlist.tcl) > $(3)/work/netlist.log
	PLATFORM_DIR=$(LAYOUT_LIBS) HANDOFF_DB=$(1)/6_final.odb HANDOFF_VIEW=lef HANDOFF_OUT=$(3)/trf_slice.lef \
	  $(call pnr_script,flow/handoff_views.tcl) > $(3)/work/lef.log
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) HANDOFF_DB=$(1)/6_final.odb HANDOFF_VIEW=lib HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(or $(5),$(BUDGET_SDC)) HANDOFF_SPEF=$(3)/trf_slice.spef \
	    HANDOFF_OUT=$(3)/trf_slice_$$corner.lib \
	    $(call pnr_script,flow/handoff_views.tcl) > $(3)/work/lib_$$corner.log || exit 1; \
	done
	for view in gds lef v spef func.sdc shift.sdc SS.lib TT.lib FF.lib; do \
	  ls $(3)/trf_slice*$$view > /dev/null || exit 1; \
	done
	ls -l $(3)
endef

# make handoff builds the views of every release from its layout: 1.1 into
# build/handoff, 1.2 into build/eco1/handoff, 1.3 into build/spares/handoff,
# 1.4 into build/eco2/handoff, 1.6 into build/r16/handoff and the faster
# grade, 1.7, into build/fast/handoff
handoff: release-handoff eco1-handoff spares-handoff eco2-handoff r16-handoff eco3-handoff eco4-handoff fast-handoff

release-handoff: $(FINAL_DIR)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(FLOW_RESULTS),$(FINAL_DIR),$(HANDOFF_DIR))

# The committed abstract and Liberty views are plain copies of the hand-off's,
# and sign-off holds them equal to a fresh build ([[rebuilt]]).
views: release-handoff
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/

# Read-back of the committed views against the routed layout, and its bad
# cases: a pin moved to the wrong edge, and a hold arc gone
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views

# $(call check_views,VIEWS FOLDER,LOG)
check_views = PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(1) VIEWS_DB=$(FLOW_RESULTS)/6_final.odb \
	VIEWS_SPEF=$(FLOW_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(HANDOFF_DIR)/trf_slice.v \
	$(call pnr_script,flow/check_views.tcl) > $(2) 2>&1

check-views: $(FINAL_DIR)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(VIEWS_CHECK_DIR)
	$(call check_views,$(VIEWS_DIR),$(VIEWS_CHECK_DIR)/views.log); status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(VIEWS_CHECK_DIR)/views.log; \
	  test $$status -eq 0 || { tail -3 $(VIEWS_CHECK_DIR)/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(VIEWS_DIR)/trf_slice.lef --gds $(FINAL_DIR)/trf_slice.gds

# Every shape of the committed abstract inside its die, without the layout,
# and the bad case of that check: an obstruction past the south edge
check-lef-bounds:
	$(PYTHON) scripts/die_bounds.py --lef $(VIEWS_DIR)/trf_slice.lef

check-lef-bounds-case:
	mkdir -p $(VIEWS_CHECK_DIR)
	sed -f tests/cases/views_shape_past_edge.sed $(VIEWS_DIR)/trf_slice.lef > $(VIEWS_CHECK_DIR)/shape_bad.lef
	! cmp -s $(VIEWS_DIR)/trf_slice.lef $(VIEWS_CHECK_DIR)/shape_bad.lef
	! $(PYTHON) scripts/die_bounds.py --lef $(VIEWS_CHECK_DIR)/shape_bad.lef > $(VIEWS_CHECK_DIR)/shape_bad.log
	grep "^lef_shapes *FAIL" $(VIEWS_CHECK_DIR)/shape_bad.log

check-views-case: $(FINAL_DIR)/trf_slice.def $(BUDGET_SDC)
	rm -rf $(VIEWS_CHECK_DIR)/pin_bad $(VIEWS_CHECK_DIR)/arc_bad
	mkdir -p $(VIEWS_CHECK_DIR)/pin_bad $(VIEWS_CHECK_DIR)/arc_bad
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_CHECK_DIR)/pin_bad/
	sed -f tests/cases/views_pin_wrong_edge.sed $(VIEWS_DIR)/trf_slice.lef > $(VIEWS_CHECK_DIR)/pin_bad/trf_slice.lef
	! cmp -s $(VIEWS_DIR)/trf_slice.lef $(VIEWS_CHECK_DIR)/pin_bad/trf_slice.lef
	! $(call check_views,$(VIEWS_CHECK_DIR)/pin_bad,$(VIEWS_CHECK_DIR)/pin_bad.log)
	grep "^pin_edges *FAIL" $(VIEWS_CHECK_DIR)/pin_bad.log
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(VIEWS_CHECK_DIR)/arc_bad/
	sed -f tests/cases/views_hold_arc_missing.sed $(VIEWS_DIR)/trf_slice_SS.lib > $(VIEWS_CHECK_DIR)/arc_bad/trf_slice_SS.lib
	! cmp -s $(VIEWS_DIR)/trf_slice_SS.lib $(VIEWS_CHECK_DIR)/arc_bad/trf_slice_SS.lib
	! $(call check_views,$(VIEWS_CHECK_DIR)/arc_bad,$(VIEWS_CHECK_DIR)/arc_bad.log)
	grep "^arcs_SS *FAIL" $(VIEWS_CHECK_DIR)/arc_bad.log
	$(PYTHON) scripts/gds_add_shapes.py $(FINAL_DIR)/trf_slice.gds tests/cases/gds_shape_past_edge.txt $(VIEWS_CHECK_DIR)/shape_bad.gds
	! $(PYTHON) scripts/die_bounds.py --lef $(VIEWS_DIR)/trf_slice.lef --gds $(VIEWS_CHECK_DIR)/shape_bad.gds > $(VIEWS_CHECK_DIR)/gds_bad.log
	grep "^gds_shapes *FAIL" $(VIEWS_CHECK_DIR)/gds_bad.log

# Clock insertion delay at each corner, for the integration notes
clock-insertion: $(FINAL_DIR)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(FLOW_REPORTS)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FLOW_RESULTS)/6_final.odb REPORT_SDC=$(BUDGET_SDC) \
	    REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	    REPORT_FILE=$(FLOW_REPORTS)/handoff/clock_insertion_$$corner.rpt \
	    $(call pnr_script,flow/clock_insertion.tcl) > $(FLOW_WORK)/clock_insertion_$$corner.log 2>&1 \
	    || { tail -3 $(FLOW_WORK)/clock_insertion_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_REPORTS)/handoff/clock_insertion_$(corner).rpt)

# Pin tables of the integration notes, from the placed layout. Pins are
# fixed at the floorplan, so the check needs no routing.
PIN_TABLES := doc/pin_tables.rst

pin-tables: $(FLOW_RESULTS)/3_place.def
	$(PYTHON) scripts/pin_tables.py $< --output $(PIN_TABLES)

check-pin-tables: $(FLOW_RESULTS)/3_place.def
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/pin_tables.py $< --output $(CHECKS_DIR)/pin_tables.rst
	diff $(PIN_TABLES) $(CHECKS_DIR)/pin_tables.rst

# Whole sign-off: the layout to GDS and the hand-off views, the sign-off
# command, which holds the committed views equal to the new ones, then the
# project's own checks. One run at a time: it needs up to 36 GB.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_CHECKS := check-clock check-vt-final xcheck scan-shift equiv check-views
SIGNOFF_ARGS ?=

signoff: final release-handoff
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice.log 2>&1; echo $$? > build/signoff/trf_slice.rc
	tail -3 build/signoff/trf_slice.log
	$(MAKE) -k $(SIGNOFF_CHECKS); echo $$? > build/signoff/trf_slice.checks
	$(MAKE) eco1-signoff; echo $$? > build/signoff/trf_slice_eco1.all
	$(MAKE) spares-signoff; echo $$? > build/signoff/trf_slice_spares.all
	$(MAKE) eco2-signoff; echo $$? > build/signoff/trf_slice_eco2.all
	$(MAKE) r16-signoff; echo $$? > build/signoff/trf_slice_r16.all
	$(MAKE) eco3-signoff; echo $$? > build/signoff/trf_slice_eco3.all
	$(MAKE) eco4-signoff; echo $$? > build/signoff/trf_slice_eco4.all
	$(MAKE) fast-signoff; echo $$? > build/signoff/trf_slice_fast.all
	test "$$(cat build/signoff/trf_slice.rc)" = 0 && test "$$(cat build/signoff/trf_slice.checks)" = 0 \
	  && test "$$(cat build/signoff/trf_slice_eco1.all)" = 0 && test "$$(cat build/signoff/trf_slice_spares.all)" = 0 \
	  && test "$$(cat build/signoff/trf_slice_eco2.all)" = 0 && test "$$(cat build/signoff/trf_slice_r16.all)" = 0 \
	  && test "$$(cat build/signoff/trf_slice_eco3.all)" = 0 && test "$$(cat build/signoff/trf_slice_eco4.all)" = 0 \
	  && test "$$(cat build/signoff/trf_slice_fast.all)" = 0

# ---------------------------------------------------------------------------
# ECO 1: counters keep the event of a clearing write's cycle, ID 0x54524602
# ---------------------------------------------------------------------------
# The released RTL, bench and model stay as they are. Make copies them under
# build/eco1/src, applies the patches of eco/eco1 there, and writes the
# level's design file with paths into the copy.
ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG := signoff/trf_slice_eco1.toml
ECO1_SOURCES = design.json $(wildcard rtl/*.sv rtl/*.vlt tb/*.sv tb/*/*.sv model/*.py)

.PHONY: eco1-src eco1-bench eco1-bench-ci eco1-synth eco1-early

$(STAMPS)/eco1_src.hash: scripts/eco_design.py FORCE
	$(call content_stamp,scripts/eco_design.py $(ECO1_PATCHES) $(ECO1_SOURCES))

$(ECO1_DIR)/design.json: $(STAMPS)/eco1_src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@.new
	mv $@.new $@

eco1-src: $(ECO1_DIR)/design.json

eco1-bench: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench

eco1-bench-ci: $(ECO1_DIR)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco1_ci

# Synthesis of the patched RTL, with the release's script and settings
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth

$(ECO1_SYNTH_DIR)/files.txt: $(ECO1_DIR)/design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("$<"))["files"]))' > $@

$(STAMPS)/eco1_synth.hash: $(ECO1_SYNTH_DIR)/files.txt $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash FORCE
	$(call content_stamp,$(ECO1_SYNTH_DIR)/files.txt $$(cat $(ECO1_SYNTH_DIR)/files.txt) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash)

$(ECO1_SYNTH_DIR)/trf_slice.v: $(STAMPS)/eco1_synth.hash | $(PLATFORM_COPY)/config.mk
	rm -rf $(ECO1_SYNTH_DIR)/run
	$(call synth_run,$(abspath $(PLATFORM_COPY)),$(abspath $(ECO1_SYNTH_DIR)/files.txt),$(abspath $(SYNTH_SDC)),$(abspath $(ECO1_SYNTH_DIR)/run),$(SYNTH_THREADS)) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	cp $(ECO1_SYNTH_DIR)/run/trf_slice.v $@

eco1-synth: $(ECO1_SYNTH_DIR)/trf_slice.v

eco1-early: $(ECO1_SYNTH_DIR)/trf_slice.v
	signoff run $(ECO1_CONFIG) --early $< -j $(JOBS) --out build/signoff/eco1_early

# The ECO stage on the routed 1.1 database. Its result is the filled
# database of the flow variant eco1, whose final report and GDS merge are
# the stock steps.
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/eco1
ECO1_FINAL := $(ECO1_DIR)/final
ECO1_INPUTS := flow/eco1.tcl $(SYNTH_SDC)

.PHONY: eco1-layout eco1-final

$(STAMPS)/eco1_layout.hash: $(ECO1_INPUTS) $(FINAL_DIR)/trf_slice.def FORCE
	$(call content_stamp,$(ECO1_INPUTS) $(FINAL_DIR)/trf_slice.def)

$(ECO1_RESULTS)/6_1_fill.odb: $(STAMPS)/eco1_layout.hash
	rm -rf $(ECO1_RESULTS) $(FLOW_REPORTS)/eco1
	mkdir -p $(ECO1_RESULTS)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/
	PLATFORM_DIR=$(LAYOUT_LIBS) ECO_DB=$(FLOW_RESULTS)/6_final.odb ECO_SDC=$(SYNTH_SDC) ECO_OUT=$(ECO1_RESULTS)/eco.odb \
	  ECO_REPORT=$(FLOW_REPORTS)/eco1 $(call pnr_script,flow/eco1.tcl) > $(FLOW_WORK)/eco1.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/eco1.log; exit 1; }
	grep '^eco1:' $(FLOW_WORK)/eco1.log
	mv $(ECO1_RESULTS)/eco.odb $@

eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_FINAL)/trf_slice.def: $(ECO1_RESULTS)/6_1_fill.odb
	rm -f $(ECO1_RESULTS)/6_final.* $(ECO1_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=eco1 do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=eco1 do-gds)
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/trf_slice.gds
	cp $(ECO1_RESULTS)/6_final.def $@

eco1-final: $(ECO1_FINAL)/trf_slice.def

# Hand-off views of release 1.2, from the ECO layout. The abstract and the
# Liberty views are committed in views/eco1.
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
ECO1_VIEWS_DIR := views/eco1

.PHONY: eco1-handoff eco1-views eco1-check-clock eco1-check-vt eco1-check-views eco1-picture

eco1-handoff: $(ECO1_FINAL)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(ECO1_RESULTS),$(ECO1_FINAL),$(ECO1_HANDOFF_DIR))

eco1-views: eco1-handoff
	mkdir -p $(ECO1_VIEWS_DIR)
	cp $(addprefix $(ECO1_HANDOFF_DIR)/,$(VIEW_FILES)) $(ECO1_VIEWS_DIR)/

# The project's own checks on the ECO layout, as on the release's
ECO1_REPORTS := $(FLOW_REPORTS)/eco1

eco1-check-clock: $(ECO1_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(ECO1_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  REPORT_DIR=$(ECO1_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/eco1_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/eco1_check_clock.log; exit 1; }
	cat $(ECO1_REPORTS)/check_clock/clock.rpt

eco1-check-vt: $(ECO1_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) $<

eco1-check-views: $(ECO1_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(ECO1_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_DB=$(ECO1_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(ECO1_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(ECO1_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(ECO1_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(ECO1_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(ECO1_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(ECO1_VIEWS_DIR)/trf_slice.lef --gds $(ECO1_FINAL)/trf_slice.gds

# Picture of the ECO cells over the routed layout, straps and wires hidden
$(STAMPS)/eco1_picture.hash: flow/cells_picture.tcl $(ECO1_FINAL)/trf_slice.def FORCE
	$(call content_stamp,flow/cells_picture.tcl $(ECO1_FINAL)/trf_slice.def)

doc/eco1_cells.png: $(STAMPS)/eco1_picture.hash scripts/eco_cells_picture.py
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(ECO1_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $(ECO1_REPORTS)/layout.png) \
	  PICTURE_CELLS='eco1_*' $(call view_script,flow/cells_picture.tcl) > $(FLOW_WORK)/eco1_picture.log 2>&1
	$(PYTHON) scripts/eco_cells_picture.py $(ECO1_FINAL)/trf_slice.def $(ECO1_REPORTS)/layout.png $@

eco1-picture: doc/eco1_cells.png

include tools/eco1_checks.mk

# Sign-off of ECO 1 at its own level, after the release's: the ECO layout and
# its views, the sign-off command, then the project's own checks on them
ECO1_SIGNOFF_CHECKS := eco1-check-clock eco1-check-vt eco1-xcheck eco1-scan-shift eco1-check-views

.PHONY: eco1-signoff

eco1-signoff: $(ECO1_SYNTH_DIR)/trf_slice.v eco1-final eco1-handoff
	mkdir -p build/signoff
	signoff run $(ECO1_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_eco1.log 2>&1; echo $$? > build/signoff/trf_slice_eco1.rc
	tail -3 build/signoff/trf_slice_eco1.log
	$(MAKE) -k $(ECO1_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_eco1.rc)" = 0 && test $$checks = 0
include eco/eco1/bench.mk

# ---------------------------------------------------------------------------
# Spare cells on the release 1.2 layout (release 1.3)
# ---------------------------------------------------------------------------
# Groups of spare gates, a scan flop and tie cells on a grid over the
# standard-cell area of the routed 1.2 layout. Spares add no function, so
# the level's design and synthesis are those of release 1.2.
SPARES_DIR := build/spares
SPARES_CONFIG := signoff/trf_slice_spares.toml
SPARES_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/spares
SPARES_FINAL := $(SPARES_DIR)/final
SPARES_REPORTS := $(FLOW_REPORTS)/spares
SPARES_LEFS = $(addprefix $(PLATFORM_COPY)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	fakeram7_256x34.lef fakeram_256x64.lef fakeram7_128x64.lef)

.PHONY: spares-plan spares-layout spares-final spares-early

# Group points and the paper mapping of ECO 1, from the 1.2 layout
$(STAMPS)/spares_plan.hash: scripts/spare_plan.py $(ECO1_FINAL)/trf_slice.def FORCE
	$(call content_stamp,scripts/spare_plan.py $(ECO1_FINAL)/trf_slice.def)

$(SPARES_DIR)/grid.csv: $(STAMPS)/spares_plan.hash | $(PLATFORM_COPY)/config.mk
	mkdir -p $(SPARES_DIR) $(SPARES_REPORTS)
	$(PYTHON) scripts/spare_plan.py $(ECO1_FINAL)/trf_slice.def $(SPARES_LEFS) --grid $@.new > $(SPARES_REPORTS)/plan.txt \
	  || { cat $(SPARES_REPORTS)/plan.txt; exit 1; }
	mv $@.new $@

spares-plan: $(SPARES_DIR)/grid.csv
	cat $(SPARES_REPORTS)/plan.txt

# The stage on the routed 1.2 database. Its result is the filled database of
# the flow variant spares, whose final report and GDS merge are the stock
# steps.
SPARES_INPUTS := flow/spares.tcl $(SPARES_DIR)/grid.csv

$(STAMPS)/spares_layout.hash: $(SPARES_INPUTS) $(ECO1_FINAL)/trf_slice.def FORCE
	$(call content_stamp,$(SPARES_INPUTS) $(ECO1_FINAL)/trf_slice.def)

$(SPARES_RESULTS)/6_1_fill.odb: $(STAMPS)/spares_layout.hash
	rm -rf $(SPARES_RESULTS) $(SPARES_REPORTS)/stage
	mkdir -p $(SPARES_RESULTS)
	cp $(ECO1_RESULTS)/5_route.sdc $(ECO1_RESULTS)/6_1_fill.sdc $(SPARES_RESULTS)/
	PLATFORM_DIR=$(LAYOUT_LIBS) SPARES_DB=$(ECO1_RESULTS)/6_final.odb SPARES_GRID=$(SPARES_DIR)/grid.csv \
	  SPARES_OUT=$(SPARES_RESULTS)/spares.odb SPARES_REPORT=$(SPARES_REPORTS)/stage \
	  $(call pnr_script,flow/spares.tcl) > $(FLOW_WORK)/spares.log 2>&1 \
	  || { grep '^spares:' $(FLOW_WORK)/spares.log | tail -20; tail -5 $(FLOW_WORK)/spares.log; exit 1; }
	grep '^spares: \(cells\|removed\|antenna\|[0-9]\)' $(FLOW_WORK)/spares.log
	mv $(SPARES_RESULTS)/spares.odb $@

spares-layout: $(SPARES_RESULTS)/6_1_fill.odb

$(SPARES_FINAL)/trf_slice.def: $(SPARES_RESULTS)/6_1_fill.odb
	rm -f $(SPARES_RESULTS)/6_final.* $(SPARES_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=spares do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=spares do-gds)
	mkdir -p $(SPARES_FINAL)
	cp $(SPARES_RESULTS)/6_final.gds $(SPARES_FINAL)/trf_slice.gds
	cp $(SPARES_RESULTS)/6_final.def $@

spares-final: $(SPARES_FINAL)/trf_slice.def

spares-early: $(ECO1_SYNTH_DIR)/trf_slice.v
	signoff run $(SPARES_CONFIG) --early $< -j $(JOBS) --out build/signoff/spares_early

# Hand-off views of release 1.3, committed in views/spares
SPARES_HANDOFF_DIR := $(SPARES_DIR)/handoff
SPARES_VIEWS_DIR := views/spares

.PHONY: spares-handoff spares-views spares-check-clock spares-check-vt spares-check-views spares-check spares-check-case spares-picture

spares-handoff: $(SPARES_FINAL)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(SPARES_RESULTS),$(SPARES_FINAL),$(SPARES_HANDOFF_DIR))

spares-views: spares-handoff
	mkdir -p $(SPARES_VIEWS_DIR)
	cp $(addprefix $(SPARES_HANDOFF_DIR)/,$(VIEW_FILES)) $(SPARES_VIEWS_DIR)/

# The project's own checks on the spares layout
spares-check-clock: $(SPARES_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(SPARES_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(SPARES_RESULTS)/6_final.spef \
	  REPORT_DIR=$(SPARES_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/spares_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/spares_check_clock.log; exit 1; }
	cat $(SPARES_REPORTS)/check_clock/clock.rpt

spares-check-vt: $(SPARES_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) -spares $<

spares-check-views: $(SPARES_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(SPARES_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(SPARES_VIEWS_DIR) VIEWS_DB=$(SPARES_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(SPARES_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(SPARES_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(SPARES_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(SPARES_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(SPARES_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(SPARES_VIEWS_DIR)/trf_slice.lef --gds $(SPARES_FINAL)/trf_slice.gds

# Groups, names, ties, keep-outs and the cover of the logic, and the paper
# mapping of ECO 1 redone on the placed groups
spares-check: $(SPARES_FINAL)/trf_slice.def
	$(PYTHON) scripts/spare_check.py $< $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv

spares-check-case: $(SPARES_FINAL)/trf_slice.def
	mkdir -p $(SPARES_REPORTS)/case
	sed -f tests/cases/spares_bad.sed $< > $(SPARES_REPORTS)/case/trf_slice.def
	! $(PYTHON) scripts/spare_check.py $(SPARES_REPORTS)/case/trf_slice.def $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv \
	  > $(SPARES_REPORTS)/case/check.log 2>&1
	grep FAIL $(SPARES_REPORTS)/case/check.log
	! tclsh scripts/vt_mix.tcl -spares $(SPARES_REPORTS)/case/trf_slice.def > $(SPARES_REPORTS)/case/vt_mix.log
	grep "FAIL, spare cells must be present and RVT" $(SPARES_REPORTS)/case/vt_mix.log

# Picture of the spare groups, straps and wires hidden
$(STAMPS)/spares_picture.hash: flow/cells_picture.tcl $(SPARES_FINAL)/trf_slice.def FORCE
	$(call content_stamp,flow/cells_picture.tcl $(SPARES_FINAL)/trf_slice.def)

doc/spares.png: $(STAMPS)/spares_picture.hash scripts/eco_cells_picture.py
	mkdir -p $(SPARES_REPORTS)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(SPARES_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $(SPARES_REPORTS)/layout.png) \
	  PICTURE_CELLS='spare_*' $(call view_script,flow/cells_picture.tcl) > $(FLOW_WORK)/spares_picture.log 2>&1
	$(PYTHON) scripts/eco_cells_picture.py $(SPARES_FINAL)/trf_slice.def $(SPARES_REPORTS)/layout.png $@ --prefix spare_ --groups

spares-picture: doc/spares.png

include tools/spares_checks.mk

# A flop of a chain that carries a spare's name must fail the scan trace
.PHONY: spares-scan-case

spares-scan-case: $(SPARES_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	mkdir -p $(SPARES_REPORTS)/case
	sed -f tests/cases/scan_spare_on_chain.sed $< > $(SPARES_REPORTS)/case/trf_slice_final.v
	! $(PYTHON) scripts/scan_chains.py $(SPARES_REPORTS)/case/trf_slice_final.v --models $(SCAN_MODELS) \
	  --table $(SPARES_REPORTS)/case/chains.hex --spares 'spare_*' > $(SPARES_REPORTS)/case/scan.log 2>&1
	grep "spare flop spare_99_9_sdff is on the chain" $(SPARES_REPORTS)/case/scan.log

# Sign-off of the spares at their own level, after ECO 1's
SPARES_SIGNOFF_CHECKS := spares-check-clock spares-check-vt eco1-xcheck spares-scan-shift spares-check-views spares-check \
	spares-check-case spares-scan-case

.PHONY: spares-signoff

spares-signoff: $(ECO1_SYNTH_DIR)/trf_slice.v spares-final spares-handoff
	mkdir -p build/signoff
	signoff run $(SPARES_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_spares.log 2>&1; echo $$? > build/signoff/trf_slice_spares.rc
	tail -3 build/signoff/trf_slice_spares.log
	$(MAKE) -k $(SPARES_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_spares.rc)" = 0 && test $$checks = 0

# ---------------------------------------------------------------------------
# ECO 2: read-and-clear aliases of the event counters, ID 0x54524603
# ---------------------------------------------------------------------------
# Metal-only, on the spare cells of release 1.3. The copy takes the 1.2
# sources (the released ones with the patches of eco/eco1) and then the
# patches of eco/eco2; rtl/ and the constraints stay as they are.
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_CONFIG := signoff/trf_slice_eco2.toml

.PHONY: eco2-src eco2-bench eco2-bench-ci eco2-synth eco2-early

$(STAMPS)/eco2_src.hash: scripts/eco_design.py FORCE
	$(call content_stamp,scripts/eco_design.py $(ECO2_PATCHES) $(ECO1_SOURCES))

$(ECO2_DIR)/design.json: $(STAMPS)/eco2_src.hash
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC)/design.json $(ECO2_SRC) > $@.new
	mv $@.new $@

eco2-src: $(ECO2_DIR)/design.json

eco2-bench: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_bench

eco2-bench-ci: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco2_ci

# Synthesis of the patched RTL, with the release's script and settings. It
# is the reference of the equivalence check; the layout takes the change in
# metal on the spares, not from this netlist.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

$(ECO2_SYNTH_DIR)/files.txt: $(ECO2_DIR)/design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("$<"))["files"]))' > $@

$(STAMPS)/eco2_synth.hash: $(ECO2_SYNTH_DIR)/files.txt $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash FORCE
	$(call content_stamp,$(ECO2_SYNTH_DIR)/files.txt $$(cat $(ECO2_SYNTH_DIR)/files.txt) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash)

$(ECO2_SYNTH_DIR)/trf_slice.v: $(STAMPS)/eco2_synth.hash | $(PLATFORM_COPY)/config.mk
	rm -rf $(ECO2_SYNTH_DIR)/run
	$(call synth_run,$(abspath $(PLATFORM_COPY)),$(abspath $(ECO2_SYNTH_DIR)/files.txt),$(abspath $(SYNTH_SDC)),$(abspath $(ECO2_SYNTH_DIR)/run),$(SYNTH_THREADS)) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	cp $(ECO2_SYNTH_DIR)/run/trf_slice.v $@

eco2-synth: $(ECO2_SYNTH_DIR)/trf_slice.v

eco2-early: $(ECO2_SYNTH_DIR)/trf_slice.v
	signoff run $(ECO2_CONFIG) --early $< -j $(JOBS) --out build/signoff/eco2_early

include eco/eco2/bench.mk

# The stage on the routed 1.3 database. It takes the spares of the committed
# list and changes only wires and vias. Its result is the filled database of
# the flow variant eco2, whose final report and GDS merge are the stock steps.
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/eco2
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_REPORTS := $(FLOW_REPORTS)/eco2
ECO2_TAKEN := eco/eco2/spares_taken.csv
ECO2_INPUTS := flow/eco2.tcl $(SYNTH_SDC) $(ECO2_TAKEN)
ECO2_THREADS := 8

.PHONY: eco2-layout eco2-final

$(STAMPS)/eco2_layout.hash: $(ECO2_INPUTS) $(SPARES_FINAL)/trf_slice.def FORCE
	$(call content_stamp,$(ECO2_INPUTS) $(SPARES_FINAL)/trf_slice.def)

$(ECO2_RESULTS)/6_1_fill.odb: $(STAMPS)/eco2_layout.hash
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)/stage
	mkdir -p $(ECO2_RESULTS)
	cp $(SPARES_RESULTS)/5_route.sdc $(SPARES_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/
	PLATFORM_DIR=$(LAYOUT_LIBS) ECO_DB=$(SPARES_RESULTS)/6_final.odb ECO_SDC=$(SYNTH_SDC) ECO_OUT=$(ECO2_RESULTS)/eco.odb \
	  ECO_REPORT=$(ECO2_REPORTS)/stage ECO_TAKEN=$(ECO2_TAKEN) ECO_THREADS=$(ECO2_THREADS) \
	  $(call pnr_script,flow/eco2.tcl) > $(FLOW_WORK)/eco2.log 2>&1 \
	  || { grep '^eco2:' $(FLOW_WORK)/eco2.log | tail -20; tail -5 $(FLOW_WORK)/eco2.log; exit 1; }
	grep '^eco2:' $(FLOW_WORK)/eco2.log
	mv $(ECO2_RESULTS)/eco.odb $@

eco2-layout: $(ECO2_RESULTS)/6_1_fill.odb

$(ECO2_FINAL)/trf_slice.def: $(ECO2_RESULTS)/6_1_fill.odb
	rm -f $(ECO2_RESULTS)/6_final.* $(ECO2_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=eco2 do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=eco2 do-gds)
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/trf_slice.gds
	cp $(ECO2_RESULTS)/6_final.def $@

eco2-final: $(ECO2_FINAL)/trf_slice.def

# Hand-off views of release 1.4, committed in views/eco2
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff
ECO2_VIEWS_DIR := views/eco2

.PHONY: eco2-handoff eco2-views eco2-check-clock eco2-check-vt eco2-check-views eco2-picture

eco2-handoff: $(ECO2_FINAL)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(ECO2_RESULTS),$(ECO2_FINAL),$(ECO2_HANDOFF_DIR))

eco2-views: eco2-handoff
	mkdir -p $(ECO2_VIEWS_DIR)
	cp $(addprefix $(ECO2_HANDOFF_DIR)/,$(VIEW_FILES)) $(ECO2_VIEWS_DIR)/

# The project's own checks on the ECO 2 layout
eco2-check-clock: $(ECO2_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(ECO2_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(ECO2_RESULTS)/6_final.spef \
	  REPORT_DIR=$(ECO2_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/eco2_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/eco2_check_clock.log; exit 1; }
	cat $(ECO2_REPORTS)/check_clock/clock.rpt

eco2-check-vt: $(ECO2_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) -spares $<

eco2-check-views: $(ECO2_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(ECO2_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_DB=$(ECO2_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(ECO2_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(ECO2_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(ECO2_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(ECO2_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(ECO2_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(ECO2_VIEWS_DIR)/trf_slice.lef --gds $(ECO2_FINAL)/trf_slice.gds

include tools/eco2_checks.mk
include eco/eco2/checks.mk

# Sign-off of ECO 2 at its own level, after the spares'
ECO2_SIGNOFF_CHECKS := eco2-check-clock eco2-check-vt eco2-xcheck eco2-scan-shift eco2-check-views eco2-check eco2-check-case

.PHONY: eco2-signoff

eco2-signoff: $(ECO2_SYNTH_DIR)/trf_slice.v eco2-final eco2-handoff
	mkdir -p build/signoff
	signoff run $(ECO2_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_eco2.log 2>&1; echo $$? > build/signoff/trf_slice_eco2.rc
	tail -3 build/signoff/trf_slice_eco2.log
	$(MAKE) -k $(ECO2_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_eco2.rc)" = 0 && test $$checks = 0

# Picture of the taken spares and the nets on them, straps and other wires
# hidden
$(STAMPS)/eco2_picture.hash: flow/cells_picture.tcl $(ECO2_FINAL)/trf_slice.def $(ECO2_TAKEN) FORCE
	$(call content_stamp,flow/cells_picture.tcl $(ECO2_FINAL)/trf_slice.def $(ECO2_TAKEN))

doc/eco2_spares.png: $(STAMPS)/eco2_picture.hash scripts/eco_cells_picture.py
	mkdir -p $(ECO2_REPORTS)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(ECO2_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $(ECO2_REPORTS)/layout.png) \
	  PICTURE_CELLS='spare_*' PICTURE_NETS=$(abspath $(ECO2_TAKEN)) $(call view_script,flow/cells_picture.tcl) > $(FLOW_WORK)/eco2_picture.log 2>&1
	$(PYTHON) scripts/eco_cells_picture.py $(ECO2_FINAL)/trf_slice.def $(ECO2_REPORTS)/layout.png $@ --prefix spare_ --names $(ECO2_TAKEN)

eco2-picture: doc/eco2_spares.png

# ---------------------------------------------------------------------------
# Release 1.6: repairs of event framing and dispatch, in a new layout run
# ---------------------------------------------------------------------------
# The copy takes the 1.4 sources (the released ones with the patches of
# eco/eco1 and eco/eco2) and then the patches of eco/r16; rtl/ stays as it
# is. The repairs add a skip mark per event and stream, more logic than the
# spares of 1.3 can carry, so the patched RTL goes through the whole flow in
# the outline, pins and power grid of 1.4 (runs/r16.rst).
R16_DIR := build/r16
R16_SRC := $(R16_DIR)/src
R16_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/r16/*.patch))
R16_CONFIG := signoff/trf_slice_r16.toml

.PHONY: r16-src r16-bench r16-bench-ci r16-synth r16-early

$(STAMPS)/r16_src.hash: scripts/eco_design.py FORCE
	$(call content_stamp,scripts/eco_design.py $(R16_PATCHES) $(ECO1_SOURCES))

$(R16_DIR)/design.json: $(STAMPS)/r16_src.hash
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)
	cp -r rtl tb model design.json $(R16_SRC)/
	for patch in $(R16_PATCHES); do patch -s -d $(R16_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(R16_SRC)/design.json $(R16_SRC) > $@.new
	mv $@.new $@

r16-src: $(R16_DIR)/design.json

r16-bench: $(R16_DIR)/design.json
	signoff run $(R16_CONFIG) --only lock,design,bench --out build/signoff/r16_bench

r16-bench-ci: $(R16_DIR)/design.json
	signoff run $(R16_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/r16_ci

R16_SYNTH_DIR := $(R16_DIR)/synth

$(R16_SYNTH_DIR)/files.txt: $(R16_DIR)/design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("$<"))["files"]))' > $@

$(STAMPS)/r16_synth.hash: $(R16_SYNTH_DIR)/files.txt $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash FORCE
	$(call content_stamp,$(R16_SYNTH_DIR)/files.txt $$(cat $(R16_SYNTH_DIR)/files.txt) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash)

$(R16_SYNTH_DIR)/trf_slice.v: $(STAMPS)/r16_synth.hash | $(PLATFORM_COPY)/config.mk
	rm -rf $(R16_SYNTH_DIR)/run
	$(call synth_run,$(abspath $(PLATFORM_COPY)),$(abspath $(R16_SYNTH_DIR)/files.txt),$(abspath $(SYNTH_SDC)),$(abspath $(R16_SYNTH_DIR)/run),$(SYNTH_THREADS)) > $(R16_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(R16_SYNTH_DIR)/synth.log; exit 1; }
	cp $(R16_SYNTH_DIR)/run/trf_slice.v $@
	set -o pipefail; tclsh scripts/vt_mix.tcl $@ | tee $(R16_SYNTH_DIR)/vt_mix.txt

r16-synth: $(R16_SYNTH_DIR)/trf_slice.v

r16-early: $(R16_SYNTH_DIR)/trf_slice.v
	signoff run $(R16_CONFIG) --early $< -j $(JOBS) --out build/signoff/r16_early

-include eco/r16/bench.mk

# Layout of release 1.6: the stock stages of the release's flow, with the
# patched netlist, in the flow variant r16_run, then the spare groups of 1.3
# on their committed grid in the variant r16. Settings, hooks, outline, pins
# and power grid are those of every release.
R16_RUN_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/r16_run
R16_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/r16
R16_FINAL := $(R16_DIR)/final
R16_REPORTS := $(FLOW_REPORTS)/r16
R16_NETLIST = $(abspath $(R16_SYNTH_DIR)/trf_slice.v)
r16_run = $(call orfs_run,FLOW_VARIANT=r16_run SYNTH_NETLIST_FILES=$(R16_NETLIST) $(1))

.PHONY: r16-floorplan r16-place r16-cts r16-route r16-vt r16-layout r16-final

$(STAMPS)/r16_floorplan.hash: $(FLOORPLAN_INPUTS) $(R16_SYNTH_DIR)/trf_slice.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS) $(R16_SYNTH_DIR)/trf_slice.v $(STAMPS)/platform.hash)

$(R16_RUN_RESULTS)/2_floorplan.def: $(STAMPS)/r16_floorplan.hash
	mkdir -p $(R16_RUN_RESULTS)
	rm -f $(R16_RUN_RESULTS)/[12]_*
	cp $(R16_SYNTH_DIR)/trf_slice.v $(R16_RUN_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(R16_RUN_RESULTS)/1_2_yosys.sdc
	$(call r16_run,do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	STAGE_DB=$(R16_RUN_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/r16_write_def_2.log

r16-floorplan: $(R16_RUN_RESULTS)/2_floorplan.def

$(STAMPS)/r16_place.hash: $(PLACE_INPUTS) $(R16_RUN_RESULTS)/2_floorplan.def FORCE
	$(call content_stamp,$(PLACE_INPUTS) $(R16_RUN_RESULTS)/2_floorplan.def)

$(R16_RUN_RESULTS)/3_place.def: $(STAMPS)/r16_place.hash
	rm -f $(R16_RUN_RESULTS)/3_*
	$(call r16_run,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing)
	cp $(R16_RUN_RESULTS)/3_6_place_repair_timing.odb $(R16_RUN_RESULTS)/3_place.odb
	STAGE_DB=$(R16_RUN_RESULTS)/3_place.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/r16_write_def_3.log
	PLATFORM_DIR=$(abspath $(PLATFORM_COPY)) REPORT_DB=$(R16_RUN_RESULTS)/3_place.odb REPORT_SDC=$(SYNTH_SDC) \
	  REPORT_DIR=$(R16_REPORTS)/place $(call pnr_script,flow/report_place.tcl) > $(FLOW_WORK)/r16_report_place.log \
	  || { tail -3 $(FLOW_WORK)/r16_report_place.log; exit 1; }
	@if grep -i "not found" $(FLOW_WORK)/r16_report_place.log; then echo "constraints name objects that the design lacks"; exit 1; fi
	set -o pipefail; tclsh scripts/vt_mix.tcl $@ | tee $(R16_REPORTS)/place/vt_mix.txt
	cat $(R16_REPORTS)/place/summary_slow.rpt $(R16_REPORTS)/place/units_slow.rpt

r16-place: $(R16_RUN_RESULTS)/3_place.def

$(STAMPS)/r16_cts.hash: $(CTS_INPUTS) $(R16_RUN_RESULTS)/3_place.def FORCE
	$(call content_stamp,$(CTS_INPUTS) $(R16_RUN_RESULTS)/3_place.def)

$(R16_RUN_RESULTS)/4_cts.def: $(STAMPS)/r16_cts.hash
	rm -f $(R16_RUN_RESULTS)/4_*
	$(call r16_run,do-4_1_cts do-4_cts)
	STAGE_DB=$(R16_RUN_RESULTS)/4_cts.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/r16_write_def_4.log
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(R16_RUN_RESULTS)/4_cts.odb REPORT_SDC=$(SYNTH_SDC) \
	  REPORT_DIR=$(R16_REPORTS)/cts $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/r16_report_cts.log \
	  || echo "r16 cts: the clock report failed, see $(FLOW_WORK)/r16_report_cts.log"
	cat $(R16_REPORTS)/cts/clock.rpt $(R16_REPORTS)/cts/summary.rpt

r16-cts: $(R16_RUN_RESULTS)/4_cts.def

$(STAMPS)/r16_route.hash: $(ROUTE_INPUTS) $(R16_RUN_RESULTS)/4_cts.def FORCE
	$(call content_stamp,$(ROUTE_INPUTS) $(R16_RUN_RESULTS)/4_cts.def)

$(R16_RUN_RESULTS)/5_3_fillcell.def: $(STAMPS)/r16_route.hash
	rm -f $(R16_RUN_RESULTS)/5_[123]_*
	$(call r16_run,do-5_1_grt do-5_2_route do-5_3_fillcell)
	STAGE_DB=$(R16_RUN_RESULTS)/5_3_fillcell.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/r16_write_def_5.log

r16-route: $(R16_RUN_RESULTS)/5_3_fillcell.def

$(STAMPS)/r16_vt.hash: $(VT_INPUTS) $(R16_RUN_RESULTS)/5_3_fillcell.def FORCE
	$(call content_stamp,$(VT_INPUTS) $(R16_RUN_RESULTS)/5_3_fillcell.def)

$(R16_RUN_RESULTS)/5_route.def: $(STAMPS)/r16_vt.hash
	rm -f $(R16_RUN_RESULTS)/5_route.*
	mkdir -p $(R16_REPORTS)/route
	PLATFORM_DIR=$(LAYOUT_LIBS) STAGE_DB=$(R16_RUN_RESULTS)/5_3_fillcell.odb STAGE_SDC=$(SYNTH_SDC) \
	  STAGE_OUT=$(R16_RUN_RESULTS)/5_route.odb VT_MIN_RVT=$(VT_MIN_RVT) $(call pnr_script,flow/vt_recover.tcl) > $(FLOW_WORK)/r16_vt_recover.log \
	  || { tail -5 $(FLOW_WORK)/r16_vt_recover.log; exit 1; }
	grep '^vt:' $(FLOW_WORK)/r16_vt_recover.log
	$(call r16_run,do-5_route.sdc)
	STAGE_DB=$(R16_RUN_RESULTS)/5_route.odb STAGE_DEF=$@ $(call pnr_script,flow/write_def.tcl) > $(FLOW_WORK)/r16_write_def_5_route.log
	set -o pipefail; tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) $@ | tee $(R16_REPORTS)/route/vt_mix.txt

r16-vt: $(R16_RUN_RESULTS)/5_route.def

$(STAMPS)/r16_run_final.hash: flow/final.mk flow/final_rc.tcl $(R16_RUN_RESULTS)/5_route.def FORCE
	$(call content_stamp,flow/final.mk flow/final_rc.tcl $(R16_RUN_RESULTS)/5_route.def)

$(R16_RUN_RESULTS)/6_final.def: $(STAMPS)/r16_run_final.hash
	rm -f $(R16_RUN_RESULTS)/6_*
	$(call r16_run,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# Spare groups on the grid of release 1.3, which follows the outline and the
# SRAM row that every release shares
R16_SPARES_INPUTS := flow/spares.tcl $(SPARES_DIR)/grid.csv

$(STAMPS)/r16_layout.hash: $(R16_SPARES_INPUTS) $(R16_RUN_RESULTS)/6_final.def FORCE
	$(call content_stamp,$(R16_SPARES_INPUTS) $(R16_RUN_RESULTS)/6_final.def)

$(R16_RESULTS)/6_1_fill.odb: $(STAMPS)/r16_layout.hash
	rm -rf $(R16_RESULTS) $(R16_REPORTS)/spares
	mkdir -p $(R16_RESULTS)
	cp $(R16_RUN_RESULTS)/5_route.sdc $(R16_RUN_RESULTS)/6_1_fill.sdc $(R16_RESULTS)/
	PLATFORM_DIR=$(LAYOUT_LIBS) SPARES_DB=$(R16_RUN_RESULTS)/6_final.odb SPARES_GRID=$(SPARES_DIR)/grid.csv \
	  SPARES_OUT=$(R16_RESULTS)/spares.odb SPARES_REPORT=$(R16_REPORTS)/spares \
	  $(call pnr_script,flow/spares.tcl) > $(FLOW_WORK)/r16_spares.log 2>&1 \
	  || { grep '^spares:' $(FLOW_WORK)/r16_spares.log | tail -20; tail -5 $(FLOW_WORK)/r16_spares.log; exit 1; }
	grep '^spares: \(cells\|removed\|antenna\|[0-9]\)' $(FLOW_WORK)/r16_spares.log
	mv $(R16_RESULTS)/spares.odb $@

r16-layout: $(R16_RESULTS)/6_1_fill.odb

$(R16_FINAL)/trf_slice.def: $(R16_RESULTS)/6_1_fill.odb
	rm -f $(R16_RESULTS)/6_final.* $(R16_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=r16 SYNTH_NETLIST_FILES=$(R16_NETLIST) do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=r16 SYNTH_NETLIST_FILES=$(R16_NETLIST) do-gds)
	mkdir -p $(R16_FINAL)
	cp $(R16_RESULTS)/6_final.gds $(R16_FINAL)/trf_slice.gds
	cp $(R16_RESULTS)/6_final.def $@
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(R16_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(R16_RESULTS)/6_final.spef \
	  REPORT_DIR=$(R16_REPORTS)/final $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/r16_report_final.log \
	  || echo "r16 final: the clock report failed, see $(FLOW_WORK)/r16_report_final.log"
	cat $(R16_REPORTS)/final/clock.rpt $(R16_REPORTS)/final/summary.rpt

r16-final: $(R16_FINAL)/trf_slice.def

# Hand-off views of release 1.6, committed in views/r16
R16_HANDOFF_DIR := $(R16_DIR)/handoff
R16_VIEWS_DIR := views/r16

.PHONY: r16-handoff r16-views r16-check-clock r16-check-vt r16-check-views r16-spares-check r16-dropin-check r16-picture

r16-handoff: $(R16_FINAL)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(R16_RESULTS),$(R16_FINAL),$(R16_HANDOFF_DIR))

r16-views: r16-handoff
	mkdir -p $(R16_VIEWS_DIR)
	cp $(addprefix $(R16_HANDOFF_DIR)/,$(VIEW_FILES)) $(R16_VIEWS_DIR)/

# The project's own checks on the 1.6 layout
r16-check-clock: $(R16_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(R16_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(R16_RESULTS)/6_final.spef \
	  REPORT_DIR=$(R16_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/r16_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/r16_check_clock.log; exit 1; }
	cat $(R16_REPORTS)/check_clock/clock.rpt

r16-check-vt: $(R16_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) -spares $<

r16-check-views: $(R16_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(R16_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(R16_VIEWS_DIR) VIEWS_DB=$(R16_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(R16_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(R16_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(R16_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(R16_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(R16_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(R16_VIEWS_DIR)/trf_slice.lef --gds $(R16_FINAL)/trf_slice.gds

# Groups, names, ties, keep-outs and the cover of the logic
r16-spares-check: $(R16_FINAL)/trf_slice.def
	$(PYTHON) scripts/spare_check.py $< $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv

# The abstract of 1.6 in the slot of 1.4: size, pin names, layers and shapes
r16-dropin-check:
	$(PYTHON) scripts/dropin_check.py --reference views/eco2/trf_slice.lef --candidate $(R16_VIEWS_DIR)/trf_slice.lef

include tools/r16_checks.mk

# Sign-off of release 1.6 at its own level
R16_SIGNOFF_CHECKS := r16-check-clock r16-check-vt r16-xcheck r16-scan-shift r16-check-views r16-spares-check r16-dropin-check

.PHONY: r16-signoff

r16-signoff: $(R16_SYNTH_DIR)/trf_slice.v r16-final r16-handoff
	mkdir -p build/signoff
	signoff run $(R16_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_r16.log 2>&1; echo $$? > build/signoff/trf_slice_r16.rc
	tail -3 build/signoff/trf_slice_r16.log
	$(MAKE) -k $(R16_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_r16.rc)" = 0 && test $$checks = 0

# Routed layout picture of 1.6, as that of 1.1
$(STAMPS)/r16_picture.hash: flow/layout_picture.tcl $(R16_FINAL)/trf_slice.def FORCE
	$(call content_stamp,flow/layout_picture.tcl $(R16_FINAL)/trf_slice.def)

doc/r16_layout.png: $(STAMPS)/r16_picture.hash
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(R16_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $@) \
	  $(call view_script,flow/layout_picture.tcl) > $(FLOW_WORK)/r16_picture.log 2>&1

# Floorplan picture of 1.6 for the README: SRAM row, units and supply straps
$(STAMPS)/r16_floorplan_picture.hash: flow/floorplan_picture.tcl $(R16_FINAL)/trf_slice.def FORCE
	$(call content_stamp,flow/floorplan_picture.tcl $(R16_FINAL)/trf_slice.def)

doc/r16_floorplan.png: $(STAMPS)/r16_floorplan_picture.hash
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(R16_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $@) \
	  $(call view_script,flow/floorplan_picture.tcl) > $(FLOW_WORK)/r16_floorplan_picture.log 2>&1

r16-picture: doc/r16_layout.png doc/r16_floorplan.png

# ---------------------------------------------------------------------------
# Release 1.8: the slot claim of the stub store after a core reset, ECO 3
# ---------------------------------------------------------------------------
# The copy takes the 1.6 sources (the released ones with the patches of
# eco/eco1, eco/eco2 and eco/r16) and then the patches of eco/eco3; rtl/
# stays as it is. While one stub lane alone is synchronized, the store
# claims only the slot of that lane's oldest event, and ID reads 0x54524605.
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(R16_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_CONFIG := signoff/trf_slice_eco3.toml

.PHONY: eco3-src eco3-bench eco3-bench-ci eco3-synth eco3-early

$(STAMPS)/eco3_src.hash: scripts/eco_design.py FORCE
	$(call content_stamp,scripts/eco_design.py $(ECO3_PATCHES) $(ECO1_SOURCES))

$(ECO3_DIR)/design.json: $(STAMPS)/eco3_src.hash
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -d $(ECO3_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO3_SRC)/design.json $(ECO3_SRC) > $@.new
	mv $@.new $@

eco3-src: $(ECO3_DIR)/design.json

eco3-bench: $(ECO3_DIR)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench --out build/signoff/eco3_bench

eco3-bench-ci: $(ECO3_DIR)/design.json
	signoff run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco3_ci

# Synthesis of the patched RTL, with the release's script and settings. It
# is the reference of the equivalence check; the layout takes the change in
# metal on the spares, not from this netlist.
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

$(ECO3_SYNTH_DIR)/files.txt: $(ECO3_DIR)/design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("$<"))["files"]))' > $@

$(STAMPS)/eco3_synth.hash: $(ECO3_SYNTH_DIR)/files.txt $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash FORCE
	$(call content_stamp,$(ECO3_SYNTH_DIR)/files.txt $$(cat $(ECO3_SYNTH_DIR)/files.txt) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash)

$(ECO3_SYNTH_DIR)/trf_slice.v: $(STAMPS)/eco3_synth.hash | $(PLATFORM_COPY)/config.mk
	rm -rf $(ECO3_SYNTH_DIR)/run
	$(call synth_run,$(abspath $(PLATFORM_COPY)),$(abspath $(ECO3_SYNTH_DIR)/files.txt),$(abspath $(SYNTH_SDC)),$(abspath $(ECO3_SYNTH_DIR)/run),$(SYNTH_THREADS)) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }
	cp $(ECO3_SYNTH_DIR)/run/trf_slice.v $@

eco3-synth: $(ECO3_SYNTH_DIR)/trf_slice.v

eco3-early: $(ECO3_SYNTH_DIR)/trf_slice.v
	signoff run $(ECO3_CONFIG) --early $< -j $(JOBS) --out build/signoff/eco3_early

-include eco/eco3/bench.mk

# The stage on the routed 1.6 database. It takes the spares of the committed
# list and changes only wires and vias. Its result is the filled database of
# the flow variant eco3, whose final report and GDS merge are the stock steps.
ECO3_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/eco3
ECO3_FINAL := $(ECO3_DIR)/final
ECO3_REPORTS := $(FLOW_REPORTS)/eco3
ECO3_TAKEN := eco/eco3/spares_taken.csv
ECO3_INPUTS := flow/eco3.tcl $(SYNTH_SDC) $(ECO3_TAKEN)
ECO3_THREADS := 8

.PHONY: eco3-layout eco3-final

$(STAMPS)/eco3_layout.hash: $(ECO3_INPUTS) $(R16_FINAL)/trf_slice.def FORCE
	$(call content_stamp,$(ECO3_INPUTS) $(R16_FINAL)/trf_slice.def)

$(ECO3_RESULTS)/6_1_fill.odb: $(STAMPS)/eco3_layout.hash
	rm -rf $(ECO3_RESULTS) $(ECO3_REPORTS)/stage
	mkdir -p $(ECO3_RESULTS)
	cp $(R16_RESULTS)/5_route.sdc $(R16_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/
	PLATFORM_DIR=$(LAYOUT_LIBS) ECO_DB=$(R16_RESULTS)/6_final.odb ECO_SDC=$(SYNTH_SDC) ECO_OUT=$(ECO3_RESULTS)/eco.odb \
	  ECO_REPORT=$(ECO3_REPORTS)/stage ECO_TAKEN=$(ECO3_TAKEN) ECO_THREADS=$(ECO3_THREADS) \
	  $(call pnr_script,flow/eco3.tcl) > $(FLOW_WORK)/eco3.log 2>&1 \
	  || { grep '^eco3:' $(FLOW_WORK)/eco3.log | tail -20; tail -5 $(FLOW_WORK)/eco3.log; exit 1; }
	grep '^eco3:' $(FLOW_WORK)/eco3.log
	mv $(ECO3_RESULTS)/eco.odb $@

eco3-layout: $(ECO3_RESULTS)/6_1_fill.odb

$(ECO3_FINAL)/trf_slice.def: $(ECO3_RESULTS)/6_1_fill.odb
	rm -f $(ECO3_RESULTS)/6_final.* $(ECO3_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=eco3 SYNTH_NETLIST_FILES=$(R16_NETLIST) do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=eco3 SYNTH_NETLIST_FILES=$(R16_NETLIST) do-gds)
	mkdir -p $(ECO3_FINAL)
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_FINAL)/trf_slice.gds
	cp $(ECO3_RESULTS)/6_final.def $@

eco3-final: $(ECO3_FINAL)/trf_slice.def

# Hand-off views of release 1.8, committed in views/eco3
ECO3_HANDOFF_DIR := $(ECO3_DIR)/handoff
ECO3_VIEWS_DIR := views/eco3

.PHONY: eco3-handoff eco3-views eco3-check-clock eco3-check-vt eco3-check-views eco3-dropin-check eco3-picture

eco3-handoff: $(ECO3_FINAL)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(ECO3_RESULTS),$(ECO3_FINAL),$(ECO3_HANDOFF_DIR))

eco3-views: eco3-handoff
	mkdir -p $(ECO3_VIEWS_DIR)
	cp $(addprefix $(ECO3_HANDOFF_DIR)/,$(VIEW_FILES)) $(ECO3_VIEWS_DIR)/

# The project's own checks on the ECO 3 layout
eco3-check-clock: $(ECO3_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(ECO3_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(ECO3_RESULTS)/6_final.spef \
	  REPORT_DIR=$(ECO3_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/eco3_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/eco3_check_clock.log; exit 1; }
	cat $(ECO3_REPORTS)/check_clock/clock.rpt

eco3-check-vt: $(ECO3_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) -spares $<

eco3-check-views: $(ECO3_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(ECO3_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(ECO3_VIEWS_DIR) VIEWS_DB=$(ECO3_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(ECO3_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(ECO3_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(ECO3_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(ECO3_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(ECO3_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(ECO3_VIEWS_DIR)/trf_slice.lef --gds $(ECO3_FINAL)/trf_slice.gds

# The abstract of 1.8 in the slot of 1.6
eco3-dropin-check:
	$(PYTHON) scripts/dropin_check.py --reference $(R16_VIEWS_DIR)/trf_slice.lef --candidate $(ECO3_VIEWS_DIR)/trf_slice.lef

include tools/eco3_checks.mk
include eco/eco3/checks.mk

# Sign-off of ECO 3 at its own level
ECO3_SIGNOFF_CHECKS := eco3-check-clock eco3-check-vt eco3-xcheck eco3-scan-shift eco3-check-views eco3-check \
	eco3-check-case eco3-dropin-check

.PHONY: eco3-signoff

eco3-signoff: $(ECO3_SYNTH_DIR)/trf_slice.v eco3-final eco3-handoff
	mkdir -p build/signoff
	signoff run $(ECO3_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_eco3.log 2>&1; echo $$? > build/signoff/trf_slice_eco3.rc
	tail -3 build/signoff/trf_slice_eco3.log
	$(MAKE) -k $(ECO3_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_eco3.rc)" = 0 && test $$checks = 0

# Picture of the taken spares and the nets on them, straps and other wires
# hidden
$(STAMPS)/eco3_picture.hash: flow/cells_picture.tcl $(ECO3_FINAL)/trf_slice.def $(ECO3_TAKEN) FORCE
	$(call content_stamp,flow/cells_picture.tcl $(ECO3_FINAL)/trf_slice.def $(ECO3_TAKEN))

doc/eco3_spares.png: $(STAMPS)/eco3_picture.hash scripts/eco_cells_picture.py
	mkdir -p $(ECO3_REPORTS)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(ECO3_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $(ECO3_REPORTS)/layout.png) \
	  PICTURE_CELLS='spare_*' PICTURE_NETS=$(abspath $(ECO3_TAKEN)) $(call view_script,flow/cells_picture.tcl) > $(FLOW_WORK)/eco3_picture.log 2>&1
	$(PYTHON) scripts/eco_cells_picture.py $(ECO3_FINAL)/trf_slice.def $(ECO3_REPORTS)/layout.png $@ --prefix spare_ --names $(ECO3_TAKEN)

eco3-picture: doc/eco3_spares.png

# ---------------------------------------------------------------------------
# Release 1.10: the slot claim while one stub lane alone is synchronized, ECO 4
# ---------------------------------------------------------------------------
# The copy takes the 1.8 sources (those of 1.6 with the patches of
# eco/eco3) and then the patches of eco/eco4; rtl/ stays as it is. While one
# stub lane alone is synchronized, the store claims only the slot of that
# lane's first event, and ID reads 0x54524606.
ECO4_DIR := build/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO3_PATCHES) $(sort $(wildcard eco/eco4/*.patch))
ECO4_CONFIG := signoff/trf_slice_eco4.toml

.PHONY: eco4-src eco4-bench eco4-bench-ci eco4-synth eco4-early

$(STAMPS)/eco4_src.hash: scripts/eco_design.py FORCE
	$(call content_stamp,scripts/eco_design.py $(ECO4_PATCHES) $(ECO1_SOURCES))

$(ECO4_DIR)/design.json: $(STAMPS)/eco4_src.hash
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb model design.json $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -s -d $(ECO4_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO4_SRC)/design.json $(ECO4_SRC) > $@.new
	mv $@.new $@

eco4-src: $(ECO4_DIR)/design.json

eco4-bench: $(ECO4_DIR)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench --out build/signoff/eco4_bench

eco4-bench-ci: $(ECO4_DIR)/design.json
	signoff run $(ECO4_CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/eco4_ci

# Synthesis of the patched RTL, with the release's script and settings. It
# is the reference of the equivalence check; the layout takes the change in
# metal on the spares, not from this netlist.
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth

$(ECO4_SYNTH_DIR)/files.txt: $(ECO4_DIR)/design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json,os; print("\n".join(os.path.abspath(f) for f in json.load(open("$<"))["files"]))' > $@

$(STAMPS)/eco4_synth.hash: $(ECO4_SYNTH_DIR)/files.txt $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash FORCE
	$(call content_stamp,$(ECO4_SYNTH_DIR)/files.txt $$(cat $(ECO4_SYNTH_DIR)/files.txt) $(SYNTH_SDC) tools/synth.tcl $(STAMPS)/platform.hash)

$(ECO4_SYNTH_DIR)/trf_slice.v: $(STAMPS)/eco4_synth.hash | $(PLATFORM_COPY)/config.mk
	rm -rf $(ECO4_SYNTH_DIR)/run
	$(call synth_run,$(abspath $(PLATFORM_COPY)),$(abspath $(ECO4_SYNTH_DIR)/files.txt),$(abspath $(SYNTH_SDC)),$(abspath $(ECO4_SYNTH_DIR)/run),$(SYNTH_THREADS)) > $(ECO4_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO4_SYNTH_DIR)/synth.log; exit 1; }
	cp $(ECO4_SYNTH_DIR)/run/trf_slice.v $@

eco4-synth: $(ECO4_SYNTH_DIR)/trf_slice.v

eco4-early: $(ECO4_SYNTH_DIR)/trf_slice.v
	signoff run $(ECO4_CONFIG) --early $< -j $(JOBS) --out build/signoff/eco4_early

-include eco/eco4/bench.mk

# The stage on the routed 1.8 database. It takes the spares of the committed
# list and changes only wires and vias. Its result is the filled database of
# the flow variant eco4, whose final report and GDS merge are the stock steps.
ECO4_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/eco4
ECO4_FINAL := $(ECO4_DIR)/final
ECO4_REPORTS := $(FLOW_REPORTS)/eco4
ECO4_TAKEN := eco/eco4/spares_taken.csv
ECO4_INPUTS := flow/eco4.tcl $(SYNTH_SDC) $(ECO4_TAKEN)
ECO4_THREADS := 8

.PHONY: eco4-layout eco4-final

$(STAMPS)/eco4_layout.hash: $(ECO4_INPUTS) $(ECO3_FINAL)/trf_slice.def FORCE
	$(call content_stamp,$(ECO4_INPUTS) $(ECO3_FINAL)/trf_slice.def)

$(ECO4_RESULTS)/6_1_fill.odb: $(STAMPS)/eco4_layout.hash
	rm -rf $(ECO4_RESULTS) $(ECO4_REPORTS)/stage
	mkdir -p $(ECO4_RESULTS)
	cp $(ECO3_RESULTS)/5_route.sdc $(ECO3_RESULTS)/6_1_fill.sdc $(ECO4_RESULTS)/
	PLATFORM_DIR=$(LAYOUT_LIBS) ECO_DB=$(ECO3_RESULTS)/6_final.odb ECO_SDC=$(SYNTH_SDC) ECO_OUT=$(ECO4_RESULTS)/eco.odb \
	  ECO_REPORT=$(ECO4_REPORTS)/stage ECO_TAKEN=$(ECO4_TAKEN) ECO_THREADS=$(ECO4_THREADS) \
	  $(call pnr_script,flow/eco4.tcl) > $(FLOW_WORK)/eco4.log 2>&1 \
	  || { grep '^eco4:' $(FLOW_WORK)/eco4.log | tail -20; tail -5 $(FLOW_WORK)/eco4.log; exit 1; }
	grep '^eco4:' $(FLOW_WORK)/eco4.log
	mv $(ECO4_RESULTS)/eco.odb $@

eco4-layout: $(ECO4_RESULTS)/6_1_fill.odb

$(ECO4_FINAL)/trf_slice.def: $(ECO4_RESULTS)/6_1_fill.odb
	rm -f $(ECO4_RESULTS)/6_final.* $(ECO4_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=eco4 SYNTH_NETLIST_FILES=$(R16_NETLIST) do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=eco4 SYNTH_NETLIST_FILES=$(R16_NETLIST) do-gds)
	mkdir -p $(ECO4_FINAL)
	cp $(ECO4_RESULTS)/6_final.gds $(ECO4_FINAL)/trf_slice.gds
	cp $(ECO4_RESULTS)/6_final.def $@

eco4-final: $(ECO4_FINAL)/trf_slice.def

# Hand-off views of release 1.10, committed in views/eco4
ECO4_HANDOFF_DIR := $(ECO4_DIR)/handoff
ECO4_VIEWS_DIR := views/eco4

.PHONY: eco4-handoff eco4-views eco4-check-clock eco4-check-vt eco4-check-views eco4-dropin-check eco4-picture

eco4-handoff: $(ECO4_FINAL)/trf_slice.def $(BUDGET_SDC)
	$(call handoff_views,$(ECO4_RESULTS),$(ECO4_FINAL),$(ECO4_HANDOFF_DIR))

eco4-views: eco4-handoff
	mkdir -p $(ECO4_VIEWS_DIR)
	cp $(addprefix $(ECO4_HANDOFF_DIR)/,$(VIEW_FILES)) $(ECO4_VIEWS_DIR)/

# The project's own checks on the ECO 3 layout
eco4-check-clock: $(ECO4_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(ECO4_RESULTS)/6_final.odb REPORT_SDC=$(SYNTH_SDC) REPORT_SPEF=$(ECO4_RESULTS)/6_final.spef \
	  REPORT_DIR=$(ECO4_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/eco4_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/eco4_check_clock.log; exit 1; }
	cat $(ECO4_REPORTS)/check_clock/clock.rpt

eco4-check-vt: $(ECO4_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) -spares $<

eco4-check-views: $(ECO4_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(ECO4_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(ECO4_VIEWS_DIR) VIEWS_DB=$(ECO4_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(ECO4_RESULTS)/6_final.spef VIEWS_SDC=$(BUDGET_SDC) VIEWS_NETLIST=$(ECO4_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(ECO4_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(ECO4_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(ECO4_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(ECO4_VIEWS_DIR)/trf_slice.lef --gds $(ECO4_FINAL)/trf_slice.gds

# The abstract of 1.10 in the slot of 1.8
eco4-dropin-check:
	$(PYTHON) scripts/dropin_check.py --reference $(ECO3_VIEWS_DIR)/trf_slice.lef --candidate $(ECO4_VIEWS_DIR)/trf_slice.lef

include tools/eco4_checks.mk
include eco/eco4/checks.mk

# Sign-off of ECO 3 at its own level
ECO4_SIGNOFF_CHECKS := eco4-check-clock eco4-check-vt eco4-xcheck eco4-scan-shift eco4-check-views eco4-check \
	eco4-check-case eco4-dropin-check

.PHONY: eco4-signoff

eco4-signoff: $(ECO4_SYNTH_DIR)/trf_slice.v eco4-final eco4-handoff
	mkdir -p build/signoff
	signoff run $(ECO4_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_eco4.log 2>&1; echo $$? > build/signoff/trf_slice_eco4.rc
	tail -3 build/signoff/trf_slice_eco4.log
	$(MAKE) -k $(ECO4_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_eco4.rc)" = 0 && test $$checks = 0

# Picture of the taken spares and the nets on them, straps and other wires
# hidden
$(STAMPS)/eco4_picture.hash: flow/cells_picture.tcl $(ECO4_FINAL)/trf_slice.def $(ECO4_TAKEN) FORCE
	$(call content_stamp,flow/cells_picture.tcl $(ECO4_FINAL)/trf_slice.def $(ECO4_TAKEN))

doc/eco4_spares.png: $(STAMPS)/eco4_picture.hash scripts/eco_cells_picture.py
	mkdir -p $(ECO4_REPORTS)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(ECO4_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $(ECO4_REPORTS)/layout.png) \
	  PICTURE_CELLS='spare_*' PICTURE_NETS=$(abspath $(ECO4_TAKEN)) $(call view_script,flow/cells_picture.tcl) > $(FLOW_WORK)/eco4_picture.log 2>&1
	$(PYTHON) scripts/eco_cells_picture.py $(ECO4_FINAL)/trf_slice.def $(ECO4_REPORTS)/layout.png $@ --prefix spare_ --names $(ECO4_TAKEN)

eco4-picture: doc/eco4_spares.png


# ---------------------------------------------------------------------------
# Faster speed grade: the function of 1.10 at 921.9 MHz, release 1.11
# ---------------------------------------------------------------------------
# The grade is the routed 1.10 layout with Vt swaps alone: RVT and LVT cells
# share footprint and pins, so every cell and wire stays where it is.
FAST_DIR := build/fast
FAST_CONFIG := signoff/trf_slice_fast.toml
FAST_SDC := constraints/trf_slice_fast.func.sdc
FAST_RESULTS := $(FLOW_WORK)/results/asap7/trf_slice/fast
FAST_FINAL := $(FAST_DIR)/final
FAST_REPORTS := $(FLOW_REPORTS)/fast
FAST_INPUTS := flow/fast_eco.tcl flow/fast_vt.tcl flow/fast_shift_hold.tcl $(FAST_SDC) constraints/trf_slice_fast.shift.sdc

# The layout session's extraction reads paths up to 24 ps slower than
# sign-off's and SRAM reads 3 ps faster (runs/fast-1.rst), so swaps aim at
# 5 ps of setup and 3 ps of hold in its own timer.
FAST_SETUP_MARGIN := 5
FAST_HOLD_MARGIN := 3
FAST_RECOVER_BAND := 10
FAST_REGISTER_HOLD := 15
FAST_THREADS := 8
FAST_CORE_PERIOD_NS := 1.0847

.PHONY: fast-src fast-layout fast-final fast-early

# The design file of 1.10 with the core clock at the grade's period, so that
# the bench and the power workload run at 921.9 MHz
$(FAST_DIR)/design.json: $(ECO4_DIR)/design.json scripts/grade_design.py
	mkdir -p $(FAST_DIR)
	$(PYTHON) scripts/grade_design.py $< --clock clk_core=$(FAST_CORE_PERIOD_NS) > $@.new
	mv $@.new $@

fast-src: $(FAST_DIR)/design.json

$(STAMPS)/fast_layout.hash: $(FAST_INPUTS) $(ECO4_FINAL)/trf_slice.def FORCE
	$(call content_stamp,$(FAST_INPUTS) $(ECO4_FINAL)/trf_slice.def,$(FAST_SETUP_MARGIN) $(FAST_HOLD_MARGIN) $(FAST_RECOVER_BAND) $(FAST_REGISTER_HOLD))

# $(call fast_shift_hold,DATABASE,SPEF,REGISTER LIST,LOG)
fast_shift_hold = PLATFORM_DIR=$(LAYOUT_LIBS) HOLD_DB=$(1) HOLD_SPEF=$(2) \
	HOLD_SDC=constraints/trf_slice_fast.shift.sdc HOLD_OUT=$(3) $(call pnr_script,flow/fast_shift_hold.tcl) > $(4) 2>&1 \
	|| { tail -5 $(4); exit 1; }

# The metal change first (none when the port has no hold chain), on the 1.10
# database, then the Vt swaps on its
# extracted parasitics, then hold in shift again
$(FAST_RESULTS)/6_1_fill.odb: $(STAMPS)/fast_layout.hash
	rm -rf $(FAST_RESULTS) $(FAST_REPORTS)/stage
	mkdir -p $(FAST_RESULTS) $(FAST_REPORTS)/stage
	PLATFORM_DIR=$(LAYOUT_LIBS) ECO_DB=$(ECO4_RESULTS)/6_final.odb ECO_SPEF=$(ECO4_RESULTS)/6_final.spef \
	  ECO_SDC=$(FAST_SDC) ECO_OUT=$(FAST_RESULTS)/eco.odb ECO_REPORT=$(FAST_REPORTS)/stage \
	  ECO_THREADS=$(FAST_THREADS) ECO_HOLD_MARGIN=$(FAST_HOLD_MARGIN) \
	  $(call pnr_script,flow/fast_eco.tcl) > $(FLOW_WORK)/fast_eco.log 2>&1 \
	  || { grep '^fast_eco:' $(FLOW_WORK)/fast_eco.log | tail -20; tail -5 $(FLOW_WORK)/fast_eco.log; exit 1; }
	grep '^fast_eco:' $(FLOW_WORK)/fast_eco.log
	$(call fast_shift_hold,$(FAST_RESULTS)/eco.odb,$(FAST_REPORTS)/stage/fast_eco.spef,$(FAST_REPORTS)/stage/shift_hold_start.txt,$(FLOW_WORK)/fast_shift_start.log)
	PLATFORM_DIR=$(LAYOUT_LIBS) FAST_DB=$(FAST_RESULTS)/eco.odb FAST_SPEF=$(FAST_REPORTS)/stage/fast_eco.spef \
	  FAST_SDC=$(FAST_SDC) FAST_OUT=$(FAST_RESULTS)/vt.odb FAST_SDC_OUT=$(FAST_RESULTS)/6_1_fill.sdc \
	  FAST_REPORT=$(FAST_REPORTS)/stage FAST_SETUP_MARGIN=$(FAST_SETUP_MARGIN) \
	  FAST_HOLD_MARGIN=$(FAST_HOLD_MARGIN) FAST_RECOVER_BAND=$(FAST_RECOVER_BAND) \
	  FAST_SHIFT_HOLD=$(FAST_REPORTS)/stage/shift_hold_start.txt FAST_REGISTER_HOLD=$(FAST_REGISTER_HOLD) \
	  $(call pnr_script,flow/fast_vt.tcl) > $(FLOW_WORK)/fast.log 2>&1 \
	  || { grep '^fast:' $(FLOW_WORK)/fast.log | tail -20; tail -5 $(FLOW_WORK)/fast.log; exit 1; }
	grep '^fast:' $(FLOW_WORK)/fast.log
	$(call fast_shift_hold,$(FAST_RESULTS)/vt.odb,$(FAST_REPORTS)/stage/fast_eco.spef,$(FAST_REPORTS)/stage/shift_hold_end.txt,$(FLOW_WORK)/fast_shift_end.log)
	grep '^shift_hold:' $(FLOW_WORK)/fast_shift_end.log
	awk '/^shift_hold: worst hold/ { found = 1; if ($$4 < $(FAST_HOLD_MARGIN)) exit 1 } END { if (!found) exit 1 }' $(FLOW_WORK)/fast_shift_end.log
	cp $(FAST_RESULTS)/6_1_fill.sdc $(FAST_RESULTS)/5_route.sdc
	mv $(FAST_RESULTS)/vt.odb $@

fast-layout: $(FAST_RESULTS)/6_1_fill.odb

$(FAST_FINAL)/trf_slice.def: $(FAST_RESULTS)/6_1_fill.odb
	rm -f $(FAST_RESULTS)/6_final.* $(FAST_FINAL)/trf_slice.*
	$(call orfs_run,FLOW_VARIANT=fast do-6_final.sdc do-6_report)
	$(call orfs_run,FLOW_VARIANT=fast do-gds)
	mkdir -p $(FAST_FINAL)
	cp $(FAST_RESULTS)/6_final.gds $(FAST_FINAL)/trf_slice.gds
	cp $(FAST_RESULTS)/6_final.def $@

fast-final: $(FAST_FINAL)/trf_slice.def

# Constraints and taps before layout, on the synthesized netlist of 1.10
fast-early: $(ECO4_SYNTH_DIR)/trf_slice.v $(FAST_DIR)/design.json
	signoff run $(FAST_CONFIG) --early $< -j $(JOBS) --out build/signoff/fast_early

# Hand-off views of release 1.11, committed in views/fast
FAST_HANDOFF_DIR := $(FAST_DIR)/handoff
FAST_VIEWS_DIR := views/fast
FAST_BUDGET_SDC := build/views/trf_slice_fast.func.sdc

.PHONY: fast-handoff fast-views fast-clock-insertion fast-check-clock fast-check-vt fast-check-vt-case fast-check-views fast-picture

$(FAST_BUDGET_SDC): $(FAST_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

fast-handoff: $(FAST_FINAL)/trf_slice.def $(FAST_BUDGET_SDC)
	$(call handoff_views,$(FAST_RESULTS),$(FAST_FINAL),$(FAST_HANDOFF_DIR),trf_slice_fast,$(FAST_BUDGET_SDC))

fast-views: fast-handoff
	mkdir -p $(FAST_VIEWS_DIR)
	cp $(addprefix $(FAST_HANDOFF_DIR)/,$(VIEW_FILES)) $(FAST_VIEWS_DIR)/

# Clock insertion delays of the fast layout at each corner, for the
# integration notes
fast-clock-insertion: $(FAST_FINAL)/trf_slice.def $(FAST_BUDGET_SDC)
	mkdir -p $(FAST_REPORTS)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FAST_RESULTS)/6_final.odb REPORT_SDC=$(FAST_BUDGET_SDC) \
	    REPORT_SPEF=$(FAST_RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	    REPORT_FILE=$(FAST_REPORTS)/handoff/clock_insertion_$$corner.rpt \
	    $(call pnr_script,flow/clock_insertion.tcl) > $(FLOW_WORK)/fast_clock_insertion_$$corner.log 2>&1 \
	    || { tail -3 $(FLOW_WORK)/fast_clock_insertion_$$corner.log; exit 1; }; \
	done
	cat $(FAST_REPORTS)/handoff/clock_insertion_*.rpt

# The project's own checks on the fast layout
fast-check-clock: $(FAST_FINAL)/trf_slice.def
	PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(FAST_RESULTS)/6_final.odb REPORT_SDC=$(FAST_SDC) REPORT_SPEF=$(FAST_RESULTS)/6_final.spef \
	  REPORT_DIR=$(FAST_REPORTS)/check_clock $(call pnr_script,flow/report_clock.tcl) > $(FLOW_WORK)/fast_check_clock.log \
	  || { tail -3 $(FLOW_WORK)/fast_check_clock.log; exit 1; }
	cat $(FAST_REPORTS)/check_clock/clock.rpt

# Registers may be LVT in this grade, up to the plan's bound; latches,
# clock gates and the spares stay RVT.
FAST_LVT_FLOPS := 20

fast-check-vt: $(FAST_FINAL)/trf_slice.def
	tclsh scripts/vt_mix.tcl -min_rvt $(VT_MIN_RVT) -spares -lvt_flops $(FAST_LVT_FLOPS) $<

fast-check-vt-case:
	mkdir -p $(FAST_REPORTS)
	! tclsh scripts/vt_mix.tcl -lvt_flops 1 tests/cases/vt_lvt_clock_gate.v > $(FAST_REPORTS)/vt_case.log
	grep "FAIL, 1 LVT latches or clock gates" $(FAST_REPORTS)/vt_case.log

fast-check-views: $(FAST_FINAL)/trf_slice.def $(FAST_BUDGET_SDC)
	mkdir -p $(FAST_REPORTS)/views
	PLATFORM_DIR=$(LAYOUT_LIBS) VIEWS_DIR=$(FAST_VIEWS_DIR) VIEWS_DB=$(FAST_RESULTS)/6_final.odb \
	  VIEWS_SPEF=$(FAST_RESULTS)/6_final.spef VIEWS_SDC=$(FAST_BUDGET_SDC) VIEWS_NETLIST=$(FAST_HANDOFF_DIR)/trf_slice.v \
	  $(call pnr_script,flow/check_views.tcl) > $(FAST_REPORTS)/views/views.log 2>&1; status=$$?; \
	  grep -E '^[a-z_A-Z]+ +(pass|FAIL) |^  |^check_views' $(FAST_REPORTS)/views/views.log; \
	  test $$status -eq 0 || { tail -3 $(FAST_REPORTS)/views/views.log; exit 1; }
	$(PYTHON) scripts/die_bounds.py --lef $(FAST_VIEWS_DIR)/trf_slice.lef --gds $(FAST_FINAL)/trf_slice.gds

include scripts/dropin.mk
include tools/fast_checks.mk

# Sign-off of the fast grade at its own level
FAST_SIGNOFF_CHECKS := fast-check-clock fast-check-vt fast-check-vt-case fast-scan-shift fast-check-views fast-dropin-check fast-dropin-check-case

.PHONY: fast-signoff

fast-signoff: $(ECO4_SYNTH_DIR)/trf_slice.v $(FAST_DIR)/design.json fast-final fast-handoff
	mkdir -p build/signoff
	signoff run $(FAST_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff/trf_slice_fast.log 2>&1; echo $$? > build/signoff/trf_slice_fast.rc
	tail -3 build/signoff/trf_slice_fast.log
	$(MAKE) -k $(FAST_SIGNOFF_CHECKS); checks=$$?; \
	  test "$$(cat build/signoff/trf_slice_fast.rc)" = 0 && test $$checks = 0

# Hold at FF in both modes: every endpoint under 20 ps in the layout
# session against sign-off's figures, on the database and the FF parasitics
# of the level's sign-off (run fast-signoff first). Design review R57.
FAST_HOLD_BOUND := 20
FAST_HOLD_LISTED := 40
FAST_SIGNOFF_DIR := build/signoff/trf_slice_fast

.PHONY: fast-hold-list fast-hold-list-case

fast-hold-list: $(FAST_FINAL)/trf_slice.def
	mkdir -p $(FAST_REPORTS)/hold_list
	for mode in func shift; do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) HOLD_DB=$(FAST_RESULTS)/6_final.odb HOLD_SDC=constraints/trf_slice_fast.$$mode.sdc \
	    HOLD_SPEF=$(FAST_SIGNOFF_DIR)/parasitics/FF.spef HOLD_LIMIT=$(FAST_HOLD_LISTED) \
	    HOLD_OUT=$(FAST_REPORTS)/hold_list/$$mode.tsv $(call pnr_script,flow/fast_hold_list.tcl) \
	    > $(FAST_REPORTS)/hold_list/$$mode.log 2>&1 || { tail -5 $(FAST_REPORTS)/hold_list/$$mode.log; exit 1; }; \
	  grep '^hold_list:' $(FAST_REPORTS)/hold_list/$$mode.log || exit 1; \
	done
	$(PYTHON) scripts/hold_compare.py --bound $(FAST_HOLD_BOUND) --listed $(FAST_HOLD_LISTED) \
	  --mode func $(FAST_REPORTS)/hold_list/func.tsv $(FAST_SIGNOFF_DIR)/timing/func/FF/sta.tsv \
	  --mode shift $(FAST_REPORTS)/hold_list/shift.tsv $(FAST_SIGNOFF_DIR)/timing/shift/FF/sta.tsv \
	  > $(FAST_REPORTS)/hold_list/hold_list.rst
	cat $(FAST_REPORTS)/hold_list/hold_list.rst

# A layout list with a line that does not parse must stop the comparison
fast-hold-list-case:
	mkdir -p build/cases
	! $(PYTHON) scripts/hold_compare.py --listed 40 --mode func tests/cases/hold_list_unparsed.tsv \
	  tests/cases/hold_list_signoff.tsv > build/cases/hold_list.log 2>&1
	grep "expected 'endpoint<TAB>slack'" build/cases/hold_list.log
	$(PYTHON) scripts/hold_compare.py --listed 40 --mode func tests/cases/hold_list_good.tsv \
	  tests/cases/hold_list_signoff.tsv > build/cases/hold_list_good.log

# Layout picture of the fast grade, its LVT cells coloured
$(STAMPS)/fast_picture.hash: flow/cells_picture.tcl $(FAST_FINAL)/trf_slice.def FORCE
	$(call content_stamp,flow/cells_picture.tcl $(FAST_FINAL)/trf_slice.def)

doc/fast_lvt.png: $(STAMPS)/fast_picture.hash scripts/vt_picture.py
	mkdir -p $(FAST_REPORTS)
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(abspath $(FAST_FINAL)/trf_slice.def) PICTURE_PNG=$(abspath $(FAST_REPORTS)/layout.png) \
	  PICTURE_CELLS='none' PICTURE_NETS=/dev/null $(call view_script,flow/cells_picture.tcl) > $(FLOW_WORK)/fast_picture.log 2>&1
	$(PYTHON) scripts/vt_picture.py $(FAST_FINAL)/trf_slice.def $(FAST_REPORTS)/layout.png $@ --start $(ECO4_FINAL)/trf_slice.def

fast-picture: doc/fast_lvt.png

# Clock insertion delay of 1.6 at each corner, for the integration notes
.PHONY: r16-clock-insertion

r16-clock-insertion: $(R16_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(R16_REPORTS)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(R16_RESULTS)/6_final.odb REPORT_SDC=$(BUDGET_SDC) \
	    REPORT_SPEF=$(R16_RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	    REPORT_FILE=$(R16_REPORTS)/handoff/clock_insertion_$$corner.rpt \
	    $(call pnr_script,flow/clock_insertion.tcl) > $(FLOW_WORK)/r16_clock_insertion_$$corner.log 2>&1 \
	    || { tail -3 $(FLOW_WORK)/r16_clock_insertion_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(HANDOFF_CORNERS),$(R16_REPORTS)/handoff/clock_insertion_$(corner).rpt)

# Clock insertion delay of 1.8 at each corner, for the integration notes
.PHONY: eco3-clock-insertion

eco3-clock-insertion: $(ECO3_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(ECO3_REPORTS)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(ECO3_RESULTS)/6_final.odb REPORT_SDC=$(BUDGET_SDC) \
	    REPORT_SPEF=$(ECO3_RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	    REPORT_FILE=$(ECO3_REPORTS)/handoff/clock_insertion_$$corner.rpt \
	    $(call pnr_script,flow/clock_insertion.tcl) > $(FLOW_WORK)/eco3_clock_insertion_$$corner.log 2>&1 \
	    || { tail -3 $(FLOW_WORK)/eco3_clock_insertion_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(HANDOFF_CORNERS),$(ECO3_REPORTS)/handoff/clock_insertion_$(corner).rpt)

# Clock insertion delay of 1.10 at each corner, for the integration notes
.PHONY: eco4-clock-insertion

eco4-clock-insertion: $(ECO4_FINAL)/trf_slice.def $(BUDGET_SDC)
	mkdir -p $(ECO4_REPORTS)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  PLATFORM_DIR=$(LAYOUT_LIBS) REPORT_DB=$(ECO4_RESULTS)/6_final.odb REPORT_SDC=$(BUDGET_SDC) \
	    REPORT_SPEF=$(ECO4_RESULTS)/6_final.spef REPORT_CORNER=$$corner \
	    REPORT_FILE=$(ECO4_REPORTS)/handoff/clock_insertion_$$corner.rpt \
	    $(call pnr_script,flow/clock_insertion.tcl) > $(FLOW_WORK)/eco4_clock_insertion_$$corner.log 2>&1 \
	    || { tail -3 $(FLOW_WORK)/eco4_clock_insertion_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(HANDOFF_CORNERS),$(ECO4_REPORTS)/handoff/clock_insertion_$(corner).rpt)
