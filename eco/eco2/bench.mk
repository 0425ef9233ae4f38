# ECO 2 bench on the 1.3 RTL: the copy takes every patch of eco/eco1 and
# eco/eco2 except eco/eco2/rtl.patch, and only the bench runs that hold
# counter_read_clear. The target passes when counter_read_clear fails there.
# The 1.3 RTL has no aliases, so the read-and-clears under traffic return 0
# and clear nothing: one failure for each counter and scenario with events,
# 7 in markers, 5 in sparse_backpressure and 6 in pointers, which name all
# ten counters. ID still reads revision 2.
PYTHON ?= python3

ECO2_OLD_DIR := build/eco2_old_rtl
ECO2_OLD_SRC := $(ECO2_OLD_DIR)/src
ECO2_OLD_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(filter-out eco/eco2/rtl.patch,$(sort $(wildcard eco/eco2/*.patch)))
ECO2_OLD_OUT := build/signoff/eco2_old_rtl
ECO2_OLD_LOGS = $(ECO2_OLD_OUT)/bench/run.*counter_read_clear*.log
ECO2_OLD_FAILURE := BENCH FAIL at .*: [A-Z_]*: read-and-clears back to back under traffic in [a-z_]* add up to 0 over
ECO2_OLD_FAILURES := 18
ECO2_COUNTERS := TRACKS_IN TRACKS_OUT DUPLICATES STUBS_DROPPED_A STUBS_DROPPED_B POINTER_MISSES \
	MARKER_ERRORS_A MARKER_ERRORS_B MARKER_ERRORS_T EMPTY_TRACKS

# $(call eco2_runs,DESIGN FILE,TEST) prints the design file with only the
# bench runs that hold TEST
define eco2_runs
$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  runs = [run for run in design["bench"]["plusargs"] if sys.argv[2] in run]; \
	  runs or sys.exit("no bench run holds " + sys.argv[2]); \
	  design["bench"]["plusargs"] = runs; \
	  print(json.dumps(design, indent=2))' $(1) $(2)
endef

.PHONY: eco2-bench-old-rtl eco2-bench-address-check eco2-bench-address-held

eco2-bench-old-rtl:
	rm -rf $(ECO2_OLD_DIR) $(ECO2_OLD_OUT)
	mkdir -p $(ECO2_OLD_SRC) $(ECO2_OLD_DIR)/release_1.3
	cp -r rtl tb model design.json $(ECO2_OLD_SRC)/
	for patch in $(ECO2_OLD_PATCHES); do patch -s -d $(ECO2_OLD_SRC) -p1 < $$patch || exit 1; done

	# the copy's RTL is that of release 1.3: rtl/ with eco/eco1/rtl.patch
	cp -r rtl $(ECO2_OLD_DIR)/release_1.3/
	patch -s -d $(ECO2_OLD_DIR)/release_1.3 -p1 < eco/eco1/rtl.patch
	diff -r $(ECO2_OLD_DIR)/release_1.3/rtl $(ECO2_OLD_SRC)/rtl
	$(PYTHON) scripts/eco_design.py $(ECO2_OLD_SRC)/design.json $(ECO2_OLD_SRC) > $(ECO2_OLD_DIR)/design_all.json

	# runs with counter_read_clear
	$(call eco2_runs,$(ECO2_OLD_DIR)/design_all.json,counter_read_clear) > $(ECO2_OLD_DIR)/design.json
	sed 's#^design = .*#design = "$(ECO2_OLD_DIR)/design.json"#' signoff/trf_slice_eco2.toml > $(ECO2_OLD_DIR)/trf_slice_eco2.toml
	grep -q '^design = "$(ECO2_OLD_DIR)/design.json"' $(ECO2_OLD_DIR)/trf_slice_eco2.toml

	# the bench must fail, on counter_read_clear
	signoff run $(ECO2_OLD_DIR)/trf_slice_eco2.toml --only lock,design,bench --out $(ECO2_OLD_OUT); \
	  echo $$? > $(ECO2_OLD_DIR)/signoff.rc
	test "$$(cat $(ECO2_OLD_DIR)/signoff.rc)" != 0
	$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open(sys.argv[1]))["checks"]; \
	  [sys.exit(name + " did not pass") for name in ("lock", "design") if checks[name]["status"] != "pass"]; \
	  runs = [item for item in checks["bench"]["items"] if "counter_read_clear" in item["name"]]; \
	  runs or sys.exit("no run of counter_read_clear in the report"); \
	  [sys.exit(item["name"] + " did not fail") for item in runs if item["status"] != "fail"]; \
	  [print(item["name"], item["status"], item["text"]) for item in runs]' $(ECO2_OLD_OUT)/report.json
	grep -h "BENCH FAIL at .*ID (0x000) reads 0x54524602, expected 0x54524603" $(ECO2_OLD_LOGS)
	grep -h "$(ECO2_OLD_FAILURE)" $(ECO2_OLD_LOGS)
	test "$$(cat $(ECO2_OLD_LOGS) | grep -c "$(ECO2_OLD_FAILURE)")" -ge $(ECO2_OLD_FAILURES)
	for counter in $(ECO2_COUNTERS); do \
	  grep -q "BENCH FAIL at .*: $$counter: read-and-clears back to back under traffic" $(ECO2_OLD_LOGS) \
	    || { echo "no failure of $$counter under traffic"; exit 1; }; \
	done

# The check that request_address of cfg_regs holds from the request to the
# response, tb/address_held_check.sv of eco/eco2/tb.patch, is bound into
# cfg_regs. Sign-off's bench may not reach inside the design, so these
# targets run the bench with it through the simulator of the project's own
# checks (tools/checks.mk), one run for each entry of the design file's bench
# runs, with the bench's period. A run passes when it ends with BENCH PASS,
# prints no BENCH FAIL, and the check reports the accesses that it followed.
ECO2_HELD_DIR := $(CHECKS_DIR)/eco2_address
ECO2_HELD_MODELS := $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv

# $(call eco2_held_runs,DESIGN FILE,SOURCE COPY,FOLDER) runs every bench run
# of the design file with the check and leaves a log for each in FOLDER
define eco2_held_runs
	rm -rf $(3)
	mkdir -p $(3)
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  print("\n".join(design["files"] + sys.argv[3:] + design["bench"]["files"] + [sys.argv[2]]))' \
	  $(1) $(2)/tb/address_held_check.sv $(ECO2_HELD_MODELS) > $(3)/files.f
	$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  period = design["clocks"][0]["period_ns"]; \
	  print("\n".join("%s +period_ns=%s" % (run, period) for run in design["bench"]["plusargs"]))' $(1) > $(3)/runs.txt
	number=0; while read -r plusargs; do \
	  number=$$((number + 1)); log=$(3)/run_$$(printf %02d $$number).log; \
	  echo "$$plusargs" > $$log.args; \
	  $(call bench_sim,$(3)/files.f,$$plusargs) > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	done < $(3)/runs.txt
endef

eco2-bench-address-check: $(ECO2_DIR)/design.json
	$(call eco2_held_runs,$<,$(ECO2_SRC),$(ECO2_HELD_DIR)/rtl)
	failed=0; for log in $(ECO2_HELD_DIR)/rtl/run_*.log; do \
	  if [ "$$(cat $$log.rc)" = 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log \
	     && grep -q "^address_held_check .*: [1-9][0-9]* accesses checked" $$log; then \
	    echo "pass $$(cat $$log.args): $$(grep -o "[0-9]* accesses checked" $$log)"; \
	  else \
	    echo "FAIL $$(cat $$log.args), see $$log"; grep -h "BENCH FAIL" $$log | head -5; failed=1; \
	  fi; \
	done; exit $$failed

# The check on a bad input: the copy takes every patch of eco/eco1 and
# eco/eco2 and then tests/cases/eco2_address_moves.patch, whose crossing
# flips bit 8 of the address in the cycles after the request, and only the
# bench runs that hold counter_read_clear. The target passes when the check
# fails there, at every core access; at least ECO2_MOVED_FAILURES of its lines
# are asked for.
ECO2_MOVED_DIR := build/eco2_address_moves
ECO2_MOVED_SRC := $(ECO2_MOVED_DIR)/src
ECO2_MOVED_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/eco2/*.patch)) tests/cases/eco2_address_moves.patch
ECO2_MOVED_FAILURE := BENCH FAIL at .*u_cfg_regs\.u_address_held_check.*: request_address moved from 0x[0-9a-f]* to 0x[0-9a-f]* between the request and the response
ECO2_MOVED_FAILURES := 100

eco2-bench-address-held:
	rm -rf $(ECO2_MOVED_DIR)
	mkdir -p $(ECO2_MOVED_SRC)
	cp -r rtl tb model design.json $(ECO2_MOVED_SRC)/
	for patch in $(ECO2_MOVED_PATCHES); do patch -s -d $(ECO2_MOVED_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO2_MOVED_SRC)/design.json $(ECO2_MOVED_SRC) > $(ECO2_MOVED_DIR)/design_all.json
	$(call eco2_runs,$(ECO2_MOVED_DIR)/design_all.json,counter_read_clear) > $(ECO2_MOVED_DIR)/design.json
	$(call eco2_held_runs,$(ECO2_MOVED_DIR)/design.json,$(ECO2_MOVED_SRC),$(ECO2_HELD_DIR)/moves)

	# the check must fail
	! grep -q "^BENCH PASS$$" $(ECO2_HELD_DIR)/moves/run_*.log
	grep -h "$(ECO2_MOVED_FAILURE)" $(ECO2_HELD_DIR)/moves/run_*.log | head -5
	test "$$(cat $(ECO2_HELD_DIR)/moves/run_*.log | grep -c "$(ECO2_MOVED_FAILURE)")" -ge $(ECO2_MOVED_FAILURES)
