# Release 1.8 bench targets beside sign-off's bench. The simulator calls and
# the file list of the 8-lane runs are those of release 1.6
# (tools/r16_bench.mk, eco/r16/bench.mk), which the Makefile includes first.

.PHONY: eco3-cases eco3-cases-check eco3-bench-lanes8 eco3-bench-old-rtl

# ---------------------------------------------------------------------------
# Cases. model/eco3_cases.py comes with eco/eco3/model.patch and runs on the
# copy's model. Each case is a core reset after which one stub lane
# synchronizes an event late: lane A, lane B, and lane A again in the control
# order, in which the lane in step sends its first marker first. Their
# 12-lane runs are among the design file's bench runs, so make eco3-bench
# runs them.

ECO3_CASES := reset_late_a reset_late_b reset_in_step
eco3_empty :=
eco3_space := $(eco3_empty) $(eco3_empty)
eco3_comma := ,
ECO3_CASE_TESTS := $(subst $(eco3_space),$(eco3_comma),$(ECO3_CASES))

eco3-cases: $(ECO3_DIR)/design.json
	$(PYTHON) $(ECO3_SRC)/model/eco3_cases.py --cases tests/cases

# the committed cases must be the generator's output
eco3-cases-check: $(ECO3_DIR)/design.json
	rm -rf $(ECO3_DIR)/cases
	$(PYTHON) $(ECO3_SRC)/model/eco3_cases.py --cases $(ECO3_DIR)/cases
	for name in $(ECO3_CASES); do diff -r $(ECO3_DIR)/cases/$$name tests/cases/$$name || exit 1; done

# ---------------------------------------------------------------------------
# The three cases at 8 lanes, with the constants of config_lanes8.hex. The
# run passes when the simulator's exit code is 0, the log has BENCH PASS and
# no line of it has BENCH FAIL.

ECO3_LANES_DIR := $(CHECKS_DIR)/eco3_lanes8
ECO3_LANES_TEST = +test=$(ECO3_CASE_TESTS) +lanes=8

eco3-bench-lanes8: $(ECO3_DIR)/design.json
	rm -rf $(ECO3_LANES_DIR)
	mkdir -p $(ECO3_LANES_DIR)
	$(call r16_lanes_files,$<,$(ECO3_SRC),$(ECO3_LANES_DIR)/files.f)
	$(call lanes8_sim,$(ECO3_LANES_DIR)/files.f,$(ECO3_LANES_TEST) $(call r16_period,$<)) > $(ECO3_LANES_DIR)/run.log 2>&1; \
	  echo $$? > $(ECO3_LANES_DIR)/run.rc
	grep -h "scenario .* done\|BENCH" $(ECO3_LANES_DIR)/run.log
	test "$$(cat $(ECO3_LANES_DIR)/run.rc)" = 0
	! grep -q "BENCH FAIL" $(ECO3_LANES_DIR)/run.log
	grep -q "^BENCH PASS$$" $(ECO3_LANES_DIR)/run.log

# ---------------------------------------------------------------------------
# The new tests on the 1.6 RTL. The copy takes the patches of 1.6 and those
# of eco/eco3 but eco/eco3/rtl.patch, and its design file runs each case
# alone. The copy's bench and model expect the ID of 1.8, which its RTL does
# not give, and no run of these cases reads ID: a run that did would fail
# there, and the control with it. The target passes when each late lane case
# fails at its first wrong output word, as listed below, and the control
# passes, at 12 lanes through sign-off's bench and at 8 lanes in the
# simulator.

ECO3_OLD_DIR := build/eco3_old_rtl
ECO3_OLD_SRC := $(ECO3_OLD_DIR)/src
ECO3_OLD_PATCHES = $(R16_PATCHES) $(filter-out eco/eco3/rtl.patch,$(sort $(wildcard eco/eco3/*.patch)))
ECO3_OLD_OUT := build/signoff/eco3_old_rtl
ECO3_OLD_FAILING := reset_late_a reset_late_b
ECO3_OLD_PASSING := reset_in_step

# First failure of each late lane case on 1.6: TEST|PATTERN, where PATTERN
# must match the first BENCH FAIL line or one of the three lines after it.
# The first word after the reset is the end word of 33, without the tracks
# that keep the lane in step's layers, because the store gave the slot of 33
# to 35 and dropped that lane's stubs of 33 as stale.
define ECO3_OLD_REASONS
reset_late_a|: output word 9 differs$$
reset_late_a|actual .* end of event, tag 33, quality none$$
reset_late_a|expected .* tag 33 class 0 mask 111000 .* quality LAYER_MISSING CLASS_OFF (expected.hex line 9)$$
reset_late_b|: output word 9 differs$$
reset_late_b|actual .* end of event, tag 33, quality none$$
reset_late_b|expected .* tag 33 class 0 mask 000111 .* quality LAYER_MISSING CLASS_OFF (expected.hex line 9)$$
endef
export ECO3_OLD_REASONS

# $(call eco3_old_reasons,LOG OF TEST NAME) checks the listed first failures
define eco3_old_reasons
	echo "$$ECO3_OLD_REASONS" | while IFS='|' read -r name pattern; do \
	  log=$(1); \
	  grep -m1 -A3 "BENCH FAIL at" $$log | grep -q -- "$$pattern" \
	    || { echo "$$name: no first failure like '$$pattern' in $$log"; exit 1; }; \
	done
endef

eco3-bench-old-rtl: $(R16_DIR)/design.json
	rm -rf $(ECO3_OLD_DIR) $(ECO3_OLD_OUT)
	mkdir -p $(ECO3_OLD_SRC)
	cp -r rtl tb model design.json $(ECO3_OLD_SRC)/
	for patch in $(ECO3_OLD_PATCHES); do patch -s -d $(ECO3_OLD_SRC) -p1 < $$patch || exit 1; done

	# the copy's RTL is that of release 1.6
	diff -r $(R16_SRC)/rtl $(ECO3_OLD_SRC)/rtl
	$(PYTHON) scripts/eco_design.py $(ECO3_OLD_SRC)/design.json $(ECO3_OLD_SRC) > $(ECO3_OLD_DIR)/design_all.json

	# one run for each case
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[2:]]; \
	  print(json.dumps(design, indent=2))' \
	  $(ECO3_OLD_DIR)/design_all.json $(ECO3_OLD_FAILING) $(ECO3_OLD_PASSING) > $(ECO3_OLD_DIR)/design.json
	sed 's#^design = .*#design = "$(ECO3_OLD_DIR)/design.json"#' $(ECO3_CONFIG) > $(ECO3_OLD_DIR)/trf_slice_eco3.toml
	grep -q '^design = "$(ECO3_OLD_DIR)/design.json"' $(ECO3_OLD_DIR)/trf_slice_eco3.toml

	# the late lane cases must fail and the control pass
	signoff run $(ECO3_OLD_DIR)/trf_slice_eco3.toml --only lock,design,bench -j 4 --out $(ECO3_OLD_OUT); \
	  echo $$? > $(ECO3_OLD_DIR)/signoff.rc
	test "$$(cat $(ECO3_OLD_DIR)/signoff.rc)" != 0
	$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open(sys.argv[1]))["checks"]; \
	  [sys.exit(name + " did not pass") for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
	  runs = {item["name"]: item["status"] for item in checks["bench"]["items"] if item["name"].startswith("run/")}; \
	  wanted = [(name, "fail") for name in sys.argv[2].split()] + [(name, "pass") for name in sys.argv[3].split()]; \
	  [sys.exit("run/test=%s: %s, expected %s" % (name, runs.get("run/test=" + name), status)) \
	   for name, status in wanted if runs.get("run/test=" + name) != status]; \
	  [print("run/test=%s %s" % (name, status)) for name, status in wanted]' \
	  $(ECO3_OLD_OUT)/report.json "$(ECO3_OLD_FAILING)" "$(ECO3_OLD_PASSING)"
	$(call eco3_old_reasons,$(ECO3_OLD_OUT)/bench/run.test=$$name.log)
	for name in $(ECO3_OLD_FAILING); do grep -m1 -h "BENCH FAIL at" $(ECO3_OLD_OUT)/bench/run.test=$$name.log; done

	# each case alone at 8 lanes: the same first failures, and the control passes
	$(call r16_lanes_files,$(ECO3_OLD_DIR)/design_all.json,$(ECO3_OLD_SRC),$(ECO3_OLD_DIR)/lanes8.f)
	for name in $(ECO3_OLD_FAILING) $(ECO3_OLD_PASSING); do \
	  $(call lanes8_sim,$(ECO3_OLD_DIR)/lanes8.f,+test=$$name +lanes=8 $(call r16_period,$(ECO3_OLD_DIR)/design_all.json)) \
	    > $(ECO3_OLD_DIR)/lanes8.$$name.log 2>&1 || { echo "lanes8 $$name: simulator exit $$?"; exit 1; }; \
	done
	for name in $(ECO3_OLD_FAILING); do \
	  ! grep -q "^BENCH PASS$$" $(ECO3_OLD_DIR)/lanes8.$$name.log || { echo "lanes8 $$name: passes on 1.6"; exit 1; }; \
	done
	$(call eco3_old_reasons,$(ECO3_OLD_DIR)/lanes8.$$name.log)
	for name in $(ECO3_OLD_PASSING); do \
	  grep -q "^BENCH PASS$$" $(ECO3_OLD_DIR)/lanes8.$$name.log && ! grep -q "BENCH FAIL" $(ECO3_OLD_DIR)/lanes8.$$name.log \
	    || { echo "lanes8 $$name: does not pass on 1.6"; exit 1; }; \
	done
	for name in $(ECO3_OLD_FAILING); do grep -m1 -h "BENCH FAIL at" $(ECO3_OLD_DIR)/lanes8.$$name.log; done
