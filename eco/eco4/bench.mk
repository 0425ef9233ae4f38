# Release 1.10 bench targets beside sign-off's bench. They follow
# eco/eco3/bench.mk, whose case lists and list helpers they use, with the
# simulator calls and 8-lane file list of release 1.6.

.PHONY: eco4-cases eco4-cases-check eco4-bench-lanes8 eco4-bench-old-rtl eco4-bench-track-late

# ---------------------------------------------------------------------------
# Cases. model/eco4_cases.py comes with eco/eco4/model.patch and runs on the
# copy's model. In both, the late lane ends the event after its first one
# before the other lane sends its first marker after the core reset: lane A
# in reset_ahead_a and lane B in reset_ahead_b. They join the release 1.8
# cases in the design file's core_reset run, so make eco4-bench runs them.

ECO4_CASES := reset_ahead_a reset_ahead_b
ECO4_CASE_TESTS := $(subst $(eco3_space),$(eco3_comma),$(ECO3_CASES) $(ECO4_CASES))

eco4-cases: $(ECO4_DIR)/design.json
	$(PYTHON) $(ECO4_SRC)/model/eco4_cases.py --cases tests/cases

# the committed cases must be the generator's output
eco4-cases-check: $(ECO4_DIR)/design.json
	rm -rf $(ECO4_DIR)/cases
	$(PYTHON) $(ECO4_SRC)/model/eco4_cases.py --cases $(ECO4_DIR)/cases
	for name in $(ECO4_CASES); do diff -r $(ECO4_DIR)/cases/$$name tests/cases/$$name || exit 1; done

# ---------------------------------------------------------------------------
# The two cases and the three of release 1.8 at 8 lanes, in one run with the
# constants of config_lanes8.hex. The run passes when the simulator's exit
# code is 0, each case ends with no failed check, the log has BENCH PASS and
# no line of it has BENCH FAIL.

ECO4_LANES_DIR := $(CHECKS_DIR)/eco4_lanes8
ECO4_LANES_TEST = +test=$(ECO4_CASE_TESTS) +lanes=8

eco4-bench-lanes8: $(ECO4_DIR)/design.json
	rm -rf $(ECO4_LANES_DIR)
	mkdir -p $(ECO4_LANES_DIR)
	$(call r16_lanes_files,$<,$(ECO4_SRC),$(ECO4_LANES_DIR)/files.f)
	$(call lanes8_sim,$(ECO4_LANES_DIR)/files.f,$(ECO4_LANES_TEST) $(call r16_period,$<)) > $(ECO4_LANES_DIR)/run.log 2>&1; \
	  echo $$? > $(ECO4_LANES_DIR)/run.rc
	grep -h "scenario .* done\|BENCH" $(ECO4_LANES_DIR)/run.log
	test "$$(cat $(ECO4_LANES_DIR)/run.rc)" = 0
	for name in $(ECO3_CASES) $(ECO4_CASES); do \
	  grep -q "scenario $$name done: 0 failed checks" $(ECO4_LANES_DIR)/run.log || { echo "$$name: failed checks, or no end of the case"; exit 1; }; \
	done
	! grep -q "BENCH FAIL" $(ECO4_LANES_DIR)/run.log
	grep -q "^BENCH PASS$$" $(ECO4_LANES_DIR)/run.log

# ---------------------------------------------------------------------------
# The new tests on the 1.8 RTL. The copy takes every patch of 1.10 but
# eco/eco4/rtl.patch, and its design file runs each case alone. Its bench and
# model expect the ID of 1.10, which the 1.8 RTL does not give, and no run
# of these cases reads ID. The target passes when each new case fails at its
# first wrong output word, as listed below, and the three cases of 1.8 pass
# as controls, at 12 lanes through sign-off's bench and at 8 lanes in the
# simulator.

ECO4_OLD_DIR := build/eco4_old_rtl
ECO4_OLD_SRC := $(ECO4_OLD_DIR)/src
ECO4_OLD_PATCHES = $(ECO3_PATCHES) $(filter-out eco/eco4/rtl.patch,$(sort $(wildcard eco/eco4/*.patch)))
ECO4_OLD_OUT := build/signoff/eco4_old_rtl
ECO4_OLD_FAILING := $(ECO4_CASES)
ECO4_OLD_PASSING := $(ECO3_CASES)

# First failure of each new case on 1.8: TEST|PATTERN, where PATTERN must
# match the first BENCH FAIL line or one of the three lines after it. The
# first word after the reset is the end word of 33 alone. The store of 1.8
# gave the slot of 33 away while the late lane alone was synchronized, and
# dropped the other lane's nine stubs of 33 (STUBS_DROPPED_A or _B).
define ECO4_OLD_REASONS
reset_ahead_a|: output word 9 differs$$
reset_ahead_a|actual .* end of event, tag 33, quality none$$
reset_ahead_a|expected .* tag 33 class 0 mask 111000 .* quality LAYER_MISSING CLASS_OFF (expected.hex line 9)$$
reset_ahead_b|: output word 9 differs$$
reset_ahead_b|actual .* end of event, tag 33, quality none$$
reset_ahead_b|expected .* tag 33 class 0 mask 000111 .* quality LAYER_MISSING CLASS_OFF (expected.hex line 9)$$
endef
export ECO4_OLD_REASONS

# $(call eco4_old_reasons,LOG OF TEST NAME) checks the listed first failures
define eco4_old_reasons
	echo "$$ECO4_OLD_REASONS" | while IFS='|' read -r name pattern; do \
	  log=$(1); \
	  grep -m1 -A3 "BENCH FAIL at" $$log | grep -q -- "$$pattern" \
	    || { echo "$$name: no first failure like '$$pattern' in $$log"; exit 1; }; \
	done
endef

eco4-bench-old-rtl: $(ECO3_DIR)/design.json
	rm -rf $(ECO4_OLD_DIR) $(ECO4_OLD_OUT)
	mkdir -p $(ECO4_OLD_SRC)
	cp -r rtl tb model design.json $(ECO4_OLD_SRC)/
	for patch in $(ECO4_OLD_PATCHES); do patch -s -d $(ECO4_OLD_SRC) -p1 < $$patch || exit 1; done

	# the copy's RTL is that of release 1.8
	diff -r $(ECO3_SRC)/rtl $(ECO4_OLD_SRC)/rtl
	$(PYTHON) scripts/eco_design.py $(ECO4_OLD_SRC)/design.json $(ECO4_OLD_SRC) > $(ECO4_OLD_DIR)/design_all.json

	# one run for each case
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[2:]]; \
	  print(json.dumps(design, indent=2))' \
	  $(ECO4_OLD_DIR)/design_all.json $(ECO4_OLD_FAILING) $(ECO4_OLD_PASSING) > $(ECO4_OLD_DIR)/design.json
	sed 's#^design = .*#design = "$(ECO4_OLD_DIR)/design.json"#' $(ECO4_CONFIG) > $(ECO4_OLD_DIR)/trf_slice_eco4.toml
	grep -q '^design = "$(ECO4_OLD_DIR)/design.json"' $(ECO4_OLD_DIR)/trf_slice_eco4.toml

	# the new cases must fail and the controls pass
	signoff run $(ECO4_OLD_DIR)/trf_slice_eco4.toml --only lock,design,bench -j 4 --out $(ECO4_OLD_OUT); \
	  echo $$? > $(ECO4_OLD_DIR)/signoff.rc
	test "$$(cat $(ECO4_OLD_DIR)/signoff.rc)" != 0
	$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open(sys.argv[1]))["checks"]; \
	  [sys.exit(name + " did not pass") for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
	  runs = {item["name"]: item["status"] for item in checks["bench"]["items"] if item["name"].startswith("run/")}; \
	  wanted = [(name, "fail") for name in sys.argv[2].split()] + [(name, "pass") for name in sys.argv[3].split()]; \
	  [sys.exit("run/test=%s: %s, expected %s" % (name, runs.get("run/test=" + name), status)) \
	   for name, status in wanted if runs.get("run/test=" + name) != status]; \
	  [print("run/test=%s %s" % (name, status)) for name, status in wanted]' \
	  $(ECO4_OLD_OUT)/report.json "$(ECO4_OLD_FAILING)" "$(ECO4_OLD_PASSING)"
	$(call eco4_old_reasons,$(ECO4_OLD_OUT)/bench/run.test=$$name.log)
	for name in $(ECO4_OLD_FAILING); do grep -m1 -h "BENCH FAIL at" $(ECO4_OLD_OUT)/bench/run.test=$$name.log; done

	# each case alone at 8 lanes: the same first failures, and the controls pass
	$(call r16_lanes_files,$(ECO4_OLD_DIR)/design_all.json,$(ECO4_OLD_SRC),$(ECO4_OLD_DIR)/lanes8.f)
	for name in $(ECO4_OLD_FAILING) $(ECO4_OLD_PASSING); do \
	  $(call lanes8_sim,$(ECO4_OLD_DIR)/lanes8.f,+test=$$name +lanes=8 $(call r16_period,$(ECO4_OLD_DIR)/design_all.json)) \
	    > $(ECO4_OLD_DIR)/lanes8.$$name.log 2>&1 || { echo "lanes8 $$name: simulator exit $$?"; exit 1; }; \
	done
	for name in $(ECO4_OLD_FAILING); do \
	  ! grep -q "^BENCH PASS$$" $(ECO4_OLD_DIR)/lanes8.$$name.log || { echo "lanes8 $$name: passes on 1.8"; exit 1; }; \
	done
	$(call eco4_old_reasons,$(ECO4_OLD_DIR)/lanes8.$$name.log)
	for name in $(ECO4_OLD_PASSING); do \
	  grep -q "^BENCH PASS$$" $(ECO4_OLD_DIR)/lanes8.$$name.log && ! grep -q "BENCH FAIL" $(ECO4_OLD_DIR)/lanes8.$$name.log \
	    || { echo "lanes8 $$name: does not pass on 1.8"; exit 1; }; \
	done
	for name in $(ECO4_OLD_FAILING); do grep -m1 -h "BENCH FAIL at" $(ECO4_OLD_DIR)/lanes8.$$name.log; done

# ---------------------------------------------------------------------------
# Bad case of the bench's check that the first track word after the core
# reset is taken on the stub line that offers it. The copy takes the patches
# of 1.10 and tests/cases/eco4_track_ready_late.patch, which holds
# trk_in_ready low in the first cycle with a word offered after each reset.
# Every output word and counter stays right, so each of the five cases at
# 8 lanes must fail on that check alone.

ECO4_LATE_DIR := build/eco4_track_late
ECO4_LATE_SRC := $(ECO4_LATE_DIR)/src
ECO4_LATE_PATCHES = $(ECO4_PATCHES) tests/cases/eco4_track_ready_late.patch

eco4-bench-track-late:
	rm -rf $(ECO4_LATE_DIR)
	mkdir -p $(ECO4_LATE_SRC)
	cp -r rtl tb model design.json $(ECO4_LATE_SRC)/
	for patch in $(ECO4_LATE_PATCHES); do patch -s -d $(ECO4_LATE_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO4_LATE_SRC)/design.json $(ECO4_LATE_SRC) > $(ECO4_LATE_DIR)/design.json
	$(call r16_lanes_files,$(ECO4_LATE_DIR)/design.json,$(ECO4_LATE_SRC),$(ECO4_LATE_DIR)/files.f)
	$(call lanes8_sim,$(ECO4_LATE_DIR)/files.f,$(ECO4_LANES_TEST) $(call r16_period,$(ECO4_LATE_DIR)/design.json)) \
	  > $(ECO4_LATE_DIR)/run.log 2>&1 || { echo "simulator exit $$?"; exit 1; }
	grep -h "taken at stub line\|scenario .* done\|BENCH" $(ECO4_LATE_DIR)/run.log
	! grep -q "^BENCH PASS$$" $(ECO4_LATE_DIR)/run.log
	test "$$(grep -c "BENCH FAIL at" $(ECO4_LATE_DIR)/run.log)" = 5
	for name in $(ECO3_CASES) $(ECO4_CASES); do \
	  grep -q "scenario $$name done: 1 failed checks" $(ECO4_LATE_DIR)/run.log \
	    && grep -q "BENCH FAIL at .*: $$name: the first track word after the reset taken at stub line" $(ECO4_LATE_DIR)/run.log \
	    || { echo "$$name: no failure of the first track word alone"; exit 1; }; \
	done
