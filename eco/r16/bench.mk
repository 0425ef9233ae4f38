# Release 1.6 bench targets beside sign-off's bench

include tools/r16_bench.mk

.PHONY: r16-cases r16-cases-check r16-bench-lanes8 r16-bench-old-rtl r16-skip-wrap-check

# ---------------------------------------------------------------------------
# Cases. model/r16_cases.py comes with eco/r16/model.patch and runs on the
# copy's model, whose framing rules are those of 1.6. Their 12-lane runs are
# among the design file's bench runs, so make r16-bench runs them.

R16_CASES := skip_127 skip_126 skips_lane skips_track skips_wrap skips_reach stale_track \
	dispatch_lanes8 dispatch_lanes12

r16-cases: $(R16_DIR)/design.json
	$(PYTHON) $(R16_SRC)/model/r16_cases.py --cases tests/cases

# the committed cases must be the generator's output
r16-cases-check: $(R16_DIR)/design.json
	rm -rf $(R16_DIR)/cases
	$(PYTHON) $(R16_SRC)/model/r16_cases.py --cases $(R16_DIR)/cases
	for name in $(R16_CASES); do diff -r $(R16_DIR)/cases/$$name tests/cases/$$name || exit 1; done

# ---------------------------------------------------------------------------
# dispatch_interval at 8 lanes. Sign-off's bench builds the design's 12
# lanes only, so this run goes through the simulator of the project's own
# checks, with tb/lanes8.sv setting the dut's N_LANES and +lanes=8 telling
# the bench. The bench's own failures leave the simulator's exit code at 0,
# so a run passes when that code is 0, the log has BENCH PASS and no line
# of it has BENCH FAIL.

R16_LANES_DIR := $(CHECKS_DIR)/r16_lanes8
R16_BENCH_MODELS := $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv
R16_LANES_TEST := +test=dispatch_interval +lanes=8

# $(call r16_lanes_files,DESIGN FILE,SOURCE COPY,LIST)
define r16_lanes_files
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + sys.argv[3:] + design["bench"]["files"] + [sys.argv[2] + "/tb/lanes8.sv"]))' \
	  $(1) $(2) $(R16_BENCH_MODELS) > $(3)
endef

# $(call r16_period,DESIGN FILE) is the plusarg of the core clock's period
r16_period = +period_ns=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1))

r16-bench-lanes8: $(R16_DIR)/design.json
	rm -rf $(R16_LANES_DIR)
	mkdir -p $(R16_LANES_DIR)
	$(call r16_lanes_files,$<,$(R16_SRC),$(R16_LANES_DIR)/files.f)
	$(call lanes8_sim,$(R16_LANES_DIR)/files.f,$(R16_LANES_TEST) $(call r16_period,$<)) > $(R16_LANES_DIR)/run.log 2>&1; \
	  echo $$? > $(R16_LANES_DIR)/run.rc
	grep -h "lanes:\|BENCH" $(R16_LANES_DIR)/run.log
	test "$$(cat $(R16_LANES_DIR)/run.rc)" = 0
	! grep -q "BENCH FAIL" $(R16_LANES_DIR)/run.log
	grep -q "^BENCH PASS$$" $(R16_LANES_DIR)/run.log

# ---------------------------------------------------------------------------
# The new tests on the 1.4 RTL. The copy takes the patches of 1.4 and those
# of eco/r16 but eco/r16/rtl.patch, and its design file runs each new test
# alone. Two of them are controls that 1.4 passes, lane B's skip of 126 and
# the dispatch test at 12 lanes. The target passes when each of the others
# fails at its first wrong output or count, as listed below, and the two
# controls pass. ID is not read by these runs.

R16_OLD_DIR := build/r16_old_rtl
R16_OLD_SRC := $(R16_OLD_DIR)/src
R16_OLD_PATCHES = $(ECO2_PATCHES) $(filter-out eco/r16/rtl.patch,$(sort $(wildcard eco/r16/*.patch)))
R16_OLD_OUT := build/signoff/r16_old_rtl
R16_OLD_FAILING := skip_127 skips_lane skips_track skips_wrap skips_reach stale_track
R16_OLD_PASSING := skip_126 dispatch_interval

# first failure of each new test on 1.4: TEST|PATTERN, where PATTERN must
# match the first BENCH FAIL line or one of the three lines after it
define R16_OLD_REASONS
skip_127|: no output word for [0-9]* core cycles after the last input, 0 of 129 output words seen; next expected: tag 40 class 0 mask 111111 .* quality INCOMPLETE$$
skips_lane|: output word 1 differs$$
skips_lane|actual .* tag 5 class 0 mask 111000 .* quality none$$
skips_lane|expected .* tag 5 class 0 mask 111000 .* quality INCOMPLETE (expected.hex line 1)$$
skips_track|: output word 1 differs$$
skips_track|actual .* tag 10 class 0 mask 111111 .* quality none$$
skips_track|expected .* tag 10 class 0 mask 111111 .* quality INCOMPLETE (expected.hex line 1)$$
skips_wrap|: output word 264 differs$$
skips_wrap|actual .* end of event, tag 7, quality INCOMPLETE$$
skips_wrap|expected .* end of event, tag 7, quality none (expected.hex line 264)$$
skips_reach|: output word 1 differs$$
skips_reach|actual .* end of event, tag 1, quality none$$
skips_reach|expected .* end of event, tag 1, quality INCOMPLETE (expected.hex line 1)$$
stale_track|: MARKER_ERRORS_T (0x0e0) reads 0x00000002, expected 0x00000004$$
endef
export R16_OLD_REASONS

# At 8 lanes, with the design's assertions the word-0 assertion of the fit
# engine fails, and without them the bench fails on its own: the pair comes
# out too early for a dispatch 17 cycles apart, and its fit is wrong.
R16_OLD_PAIR := dispatch_interval: the pair of event 101 comes out [0-9]* cycles later than the lone track, where a second dispatch at the interval of 8 lanes puts it 17 later
R16_OLD_FIT := BENCH FAIL at .*: output word 3 differs

r16-bench-old-rtl: $(ECO2_DIR)/design.json
	rm -rf $(R16_OLD_DIR) $(R16_OLD_OUT)
	mkdir -p $(R16_OLD_SRC)
	cp -r rtl tb model design.json $(R16_OLD_SRC)/
	for patch in $(R16_OLD_PATCHES); do patch -s -d $(R16_OLD_SRC) -p1 < $$patch || exit 1; done

	# the copy's RTL is that of release 1.4
	diff -r $(ECO2_SRC)/rtl $(R16_OLD_SRC)/rtl
	$(PYTHON) scripts/eco_design.py $(R16_OLD_SRC)/design.json $(R16_OLD_SRC) > $(R16_OLD_DIR)/design_all.json

	# one run for each new test and each control
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[2:]]; \
	  print(json.dumps(design, indent=2))' \
	  $(R16_OLD_DIR)/design_all.json $(R16_OLD_FAILING) $(R16_OLD_PASSING) > $(R16_OLD_DIR)/design.json
	sed 's#^design = .*#design = "$(R16_OLD_DIR)/design.json"#' $(R16_CONFIG) > $(R16_OLD_DIR)/trf_slice_r16.toml
	grep -q '^design = "$(R16_OLD_DIR)/design.json"' $(R16_OLD_DIR)/trf_slice_r16.toml

	# the new tests must fail and the controls pass
	signoff run $(R16_OLD_DIR)/trf_slice_r16.toml --only lock,design,bench -j 4 --out $(R16_OLD_OUT); \
	  echo $$? > $(R16_OLD_DIR)/signoff.rc
	test "$$(cat $(R16_OLD_DIR)/signoff.rc)" != 0
	$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open(sys.argv[1]))["checks"]; \
	  [sys.exit(name + " did not pass") for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
	  runs = {item["name"]: item["status"] for item in checks["bench"]["items"] if item["name"].startswith("run/")}; \
	  wanted = [(name, "fail") for name in sys.argv[2].split()] + [(name, "pass") for name in sys.argv[3].split()]; \
	  [sys.exit("run/test=%s: %s, expected %s" % (name, runs.get("run/test=" + name), status)) \
	   for name, status in wanted if runs.get("run/test=" + name) != status]; \
	  [print("run/test=%s %s" % (name, status)) for name, status in wanted]' \
	  $(R16_OLD_OUT)/report.json "$(R16_OLD_FAILING)" "$(R16_OLD_PASSING)"
	echo "$$R16_OLD_REASONS" | while IFS='|' read -r name pattern; do \
	  log=$(R16_OLD_OUT)/bench/run.test=$$name.log; \
	  grep -m1 -A3 "BENCH FAIL at" $$log | grep -q -- "$$pattern" \
	    || { echo "$$name: no first failure like '$$pattern' in $$log"; exit 1; }; \
	done
	for name in $(R16_OLD_FAILING); do grep -m1 -h "BENCH FAIL at" $(R16_OLD_OUT)/bench/run.test=$$name.log; done

	# dispatch_interval at 8 lanes, with the design's assertions and without
	$(call r16_lanes_files,$(R16_OLD_DIR)/design_all.json,$(R16_OLD_SRC),$(R16_OLD_DIR)/lanes8.f)
	$(call lanes8_sim,$(R16_OLD_DIR)/lanes8.f,$(R16_LANES_TEST) $(call r16_period,$(R16_OLD_DIR)/design_all.json)) \
	  > $(R16_OLD_DIR)/lanes8.log 2>&1; echo $$? > $(R16_OLD_DIR)/lanes8.rc
	$(call lanes8_sim_unasserted,$(R16_OLD_DIR)/lanes8.f,$(R16_LANES_TEST) $(call r16_period,$(R16_OLD_DIR)/design_all.json)) \
	  > $(R16_OLD_DIR)/lanes8_unasserted.log 2>&1; echo $$? > $(R16_OLD_DIR)/lanes8_unasserted.rc
	! grep -q "^BENCH PASS$$" $(R16_OLD_DIR)/lanes8.log
	grep -m1 "fit_engine.sv:[0-9]*: $(SIM_ASSERTION_FAILED)" $(R16_OLD_DIR)/lanes8.log
	grep -m1 "$(R16_OLD_FIT)" $(R16_OLD_DIR)/lanes8.log
	! grep -q "^BENCH PASS$$" $(R16_OLD_DIR)/lanes8_unasserted.log
	! grep -q "$(SIM_ASSERTION_FAILED)" $(R16_OLD_DIR)/lanes8_unasserted.log
	grep -m1 "$(R16_OLD_FIT)" $(R16_OLD_DIR)/lanes8_unasserted.log
	grep -m1 "BENCH FAIL at .*: $(R16_OLD_PAIR)" $(R16_OLD_DIR)/lanes8_unasserted.log

# ---------------------------------------------------------------------------
# The stub store's skip-wrap check (checks/skip_wrap.mk) on the store of 1.6,
# which must pass. R16_SKIP_WRAP_RTL takes another RTL folder, such as the
# 1.4 one of make eco2-src, on which the check fails.

R16_SKIP_WRAP_DIR := $(CHECKS_DIR)/r16_skip_wrap
R16_SKIP_WRAP_RTL ?= $(R16_SRC)/rtl
R16_SKIP_WRAP_FILES = $(patsubst rtl/%,$(R16_SKIP_WRAP_RTL)/%,$(SKIP_WRAP_FILES))

r16-skip-wrap-check: $(R16_DIR)/design.json
	rm -rf $(R16_SKIP_WRAP_DIR)
	mkdir -p $(R16_SKIP_WRAP_DIR)
	printf '%s\n' $(R16_SKIP_WRAP_FILES) > $(R16_SKIP_WRAP_DIR)/files.f
	$(call skip_wrap_sim,$(R16_SKIP_WRAP_DIR)/files.f,$(R16_SKIP_WRAP_DIR)/sim.log); status=$$?; \
	  grep -v warning $(R16_SKIP_WRAP_DIR)/sim.log; \
	  grep -q "^SKIP-WRAP SKIPPED PASS" $(R16_SKIP_WRAP_DIR)/sim.log || { echo "$(R16_SKIP_WRAP_DIR)/sim.log: the skipped events were not checked"; exit 1; }; \
	  test $$status -eq 0 && grep -q "^SKIP-WRAP PASS" $(R16_SKIP_WRAP_DIR)/sim.log
