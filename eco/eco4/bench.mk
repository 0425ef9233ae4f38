# Release 1.10 bench targets beside sign-off's bench. They follow
# eco/eco3/bench.mk, whose case lists and list helpers they use, with the
# simulator calls and 8-lane file list of release 1.6.

.PHONY: eco4-cases eco4-cases-check

# ---------------------------------------------------------------------------
# Cases. model/eco4_cases.py comes with eco/eco4/model.patch and runs on the
# copy's model. In both, the late lane ends the event after its first one
# before the other lane sends its first marker after the core reset: lane A
# in reset_ahead_a and lane B in reset_ahead_b. They join the release 1.8
# cases in the design file's core_reset run, so make eco4-bench runs them.

ECO4_CASES := reset_ahead_a reset_ahead_b

eco4-cases: $(ECO4_DIR)/design.json
	$(PYTHON) $(ECO4_SRC)/model/eco4_cases.py --cases tests/cases

# the committed cases must be the generator's output
eco4-cases-check: $(ECO4_DIR)/design.json
	rm -rf $(ECO4_DIR)/cases
	$(PYTHON) $(ECO4_SRC)/model/eco4_cases.py --cases $(ECO4_DIR)/cases
	for name in $(ECO4_CASES); do diff -r $(ECO4_DIR)/cases/$$name tests/cases/$$name || exit 1; done

