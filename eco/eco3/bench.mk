# Release 1.8 bench targets beside sign-off's bench

.PHONY: eco3-cases eco3-cases-check

# ---------------------------------------------------------------------------
# Cases. model/eco3_cases.py comes with eco/eco3/model.patch and runs on the
# copy's model. Each case is a core reset after which one stub lane
# synchronizes an event late: lane A, lane B, and lane A again in the control
# order, in which the lane in step sends its first marker first. Their
# 12-lane runs are among the design file's bench runs, so make eco3-bench
# runs them.

ECO3_CASES := reset_late_a reset_late_b reset_in_step

eco3-cases: $(ECO3_DIR)/design.json
	$(PYTHON) $(ECO3_SRC)/model/eco3_cases.py --cases tests/cases

# the committed cases must be the generator's output
eco3-cases-check: $(ECO3_DIR)/design.json
	rm -rf $(ECO3_DIR)/cases
	$(PYTHON) $(ECO3_SRC)/model/eco3_cases.py --cases $(ECO3_DIR)/cases
	for name in $(ECO3_CASES); do diff -r $(ECO3_DIR)/cases/$$name tests/cases/$$name || exit 1; done
