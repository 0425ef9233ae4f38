# ECO 1 bench on the 1.1 RTL: the copy takes every patch of eco/eco1 except
# the RTL's, and only the bench runs that hold counter_clear. The target
# passes when counter_clear fails there on the clearing writes in their
# events' cycles, on all ten counters and on the saturated one.
PYTHON ?= python3

ECO1_OLD_DIR := build/eco1_old_rtl
ECO1_OLD_SRC := $(ECO1_OLD_DIR)/src
ECO1_OLD_PATCHES = $(filter-out eco/eco1/rtl.patch,$(sort $(wildcard eco/eco1/*.patch)))
ECO1_OLD_OUT := build/signoff/eco1_old_rtl
ECO1_OLD_FAILURE := BENCH FAIL at .*clearing write .*in the core cycle of its event leaves 0, expected 1
ECO1_OLD_FAILURES := 11

.PHONY: eco1-bench-old-rtl

eco1-bench-old-rtl:
	rm -rf $(ECO1_OLD_DIR) $(ECO1_OLD_OUT)
	mkdir -p $(ECO1_OLD_SRC)
	cp -r rtl tb model design.json $(ECO1_OLD_SRC)/
	for patch in $(ECO1_OLD_PATCHES); do patch -s -d $(ECO1_OLD_SRC) -p1 < $$patch || exit 1; done
	cmp -s rtl/cfg_regs.sv $(ECO1_OLD_SRC)/rtl/cfg_regs.sv
	cmp -s rtl/ahb_slave.sv $(ECO1_OLD_SRC)/rtl/ahb_slave.sv
	$(PYTHON) scripts/eco_design.py $(ECO1_OLD_SRC)/design.json $(ECO1_OLD_SRC) > $(ECO1_OLD_DIR)/design_all.json

	# runs with counter_clear
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  runs = [run for run in design["bench"]["plusargs"] if "counter_clear" in run]; \
	  runs or sys.exit("no bench run holds counter_clear"); \
	  design["bench"]["plusargs"] = runs; \
	  print(json.dumps(design, indent=2))' $(ECO1_OLD_DIR)/design_all.json > $(ECO1_OLD_DIR)/design.json
	sed 's#^design = .*#design = "$(ECO1_OLD_DIR)/design.json"#' signoff/trf_slice_eco1.toml > $(ECO1_OLD_DIR)/trf_slice_eco1.toml
	grep -q '^design = "$(ECO1_OLD_DIR)/design.json"' $(ECO1_OLD_DIR)/trf_slice_eco1.toml

	# the bench must fail, on counter_clear
	signoff run $(ECO1_OLD_DIR)/trf_slice_eco1.toml --only lock,design,bench --out $(ECO1_OLD_OUT); \
	  echo $$? > $(ECO1_OLD_DIR)/signoff.rc
	test "$$(cat $(ECO1_OLD_DIR)/signoff.rc)" != 0
	$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open(sys.argv[1]))["checks"]; \
	  [sys.exit(name + " did not pass") for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
	  runs = [item for item in checks["bench"]["items"] if "counter_clear" in item["name"]]; \
	  runs or sys.exit("no run of counter_clear in the report"); \
	  [sys.exit(item["name"] + " did not fail") for item in runs if item["status"] != "fail"]; \
	  [print(item["name"], item["status"], item["text"]) for item in runs]' $(ECO1_OLD_OUT)/report.json
	grep -h "BENCH FAIL at .*ID .*reads 0x54524601" $(ECO1_OLD_OUT)/bench/run.*counter_clear*.log || true
	grep -h "$(ECO1_OLD_FAILURE)" $(ECO1_OLD_OUT)/bench/run.*counter_clear*.log
	test "$$(cat $(ECO1_OLD_OUT)/bench/run.*counter_clear*.log | grep -c "$(ECO1_OLD_FAILURE)")" -ge $(ECO1_OLD_FAILURES)

# ECO 1 bench on an RTL where a clearing write beats the core reset: the copy
# takes every patch of eco/eco1 and then tests/cases/eco1_clear_beats_reset.patch,
# and only the bench runs that hold counter_clear. The target passes when the
# clear in the one-cycle core reset of scan mode leaves TRACKS_IN at 1. The
# functional core reset can't show the order, because its second cycle zeroes
# the counter again, so its line is only printed.
ECO1_MUTANT_DIR := build/eco1_clear_beats_reset
ECO1_MUTANT_SRC := $(ECO1_MUTANT_DIR)/src
ECO1_MUTANT_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) tests/cases/eco1_clear_beats_reset.patch
ECO1_MUTANT_OUT := build/signoff/eco1_clear_beats_reset
ECO1_MUTANT_FAILURE := BENCH FAIL at .*TRACKS_IN: clearing write in the first cycle of a one-cycle core reset in scan mode, with its event, leaves 1, expected 0

.PHONY: eco1-bench-clear-beats-reset

eco1-bench-clear-beats-reset:
	rm -rf $(ECO1_MUTANT_DIR) $(ECO1_MUTANT_OUT)
	mkdir -p $(ECO1_MUTANT_SRC)
	cp -r rtl tb model design.json $(ECO1_MUTANT_SRC)/
	for patch in $(ECO1_MUTANT_PATCHES); do patch -s -d $(ECO1_MUTANT_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO1_MUTANT_SRC)/design.json $(ECO1_MUTANT_SRC) > $(ECO1_MUTANT_DIR)/design_all.json

	# runs with counter_clear
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  runs = [run for run in design["bench"]["plusargs"] if "counter_clear" in run]; \
	  runs or sys.exit("no bench run holds counter_clear"); \
	  design["bench"]["plusargs"] = runs; \
	  print(json.dumps(design, indent=2))' $(ECO1_MUTANT_DIR)/design_all.json > $(ECO1_MUTANT_DIR)/design.json
	sed 's#^design = .*#design = "$(ECO1_MUTANT_DIR)/design.json"#' signoff/trf_slice_eco1.toml > $(ECO1_MUTANT_DIR)/trf_slice_eco1.toml
	grep -q '^design = "$(ECO1_MUTANT_DIR)/design.json"' $(ECO1_MUTANT_DIR)/trf_slice_eco1.toml

	# the bench must fail, on the clear in the one-cycle core reset
	signoff run $(ECO1_MUTANT_DIR)/trf_slice_eco1.toml --only lock,design,bench --out $(ECO1_MUTANT_OUT); \
	  echo $$? > $(ECO1_MUTANT_DIR)/signoff.rc
	test "$$(cat $(ECO1_MUTANT_DIR)/signoff.rc)" != 0
	$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open(sys.argv[1]))["checks"]; \
	  [sys.exit(name + " did not pass") for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
	  runs = [item for item in checks["bench"]["items"] if "counter_clear" in item["name"]]; \
	  runs or sys.exit("no run of counter_clear in the report"); \
	  [sys.exit(item["name"] + " did not fail") for item in runs if item["status"] != "fail"]; \
	  [print(item["name"], item["status"], item["text"]) for item in runs]' $(ECO1_MUTANT_OUT)/report.json
	grep -h "TRACKS_IN after a clearing write in the first cycle of a core reset" $(ECO1_MUTANT_OUT)/bench/run.*counter_clear*.log
	grep -h "$(ECO1_MUTANT_FAILURE)" $(ECO1_MUTANT_OUT)/bench/run.*counter_clear*.log
