# The checks outside sign-off on ECO 1: four-state runs of the patched RTL
# and scan shift through every chain of the ECO layout's netlist. The
# equivalence check of the placed netlist has no ECO counterpart: on routed
# netlists, 1.1's as well as the ECO's, it ends undecided (runs/eco1.rst).

ECO1_CHECKS_DIR := $(CHECKS_DIR)/eco1
ECO1_XCHECK_DIR := $(ECO1_CHECKS_DIR)/xcheck
ECO1_XCHECK_TB = $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(XCHECK_TB))

.PHONY: eco1-xcheck eco1-scan-shift

eco1-xcheck: $(ECO1_DIR)/design.json
	@mkdir -p $(ECO1_XCHECK_DIR)
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  printf '%s\n' $(ECO1_XCHECK_TB); } > $(ECO1_XCHECK_DIR)/files.f
	$(SIM_RUN) -f $(ECO1_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(ECO1_XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(ECO1_XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(ECO1_XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(ECO1_XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(ECO1_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

# Netlist of the ECO layout
$(ECO1_CHECKS_DIR)/trf_slice_final.v: $(ECO1_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(ECO1_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(ECO1_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(ECO1_CHECKS_DIR)/write_netlist.log; exit 1; }

ECO1_SCAN_DIR := $(ECO1_CHECKS_DIR)/scan

eco1-scan-shift: $(ECO1_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(ECO1_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(ECO1_SCAN_DIR)/chains.hex
	$(call scan_files,$<,$(ECO1_SCAN_DIR)/files.f)
	$(call scan_shift,$(ECO1_SCAN_DIR),$(ECO1_SCAN_DIR)/chains.hex,$(ECO1_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(ECO1_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(ECO1_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(ECO1_SCAN_DIR)/shift.log
