# The checks outside sign-off on ECO 3 (release 1.8): four-state runs of the patched
# RTL and scan shift through every chain of the layout's netlist, with the
# untaken spare flops off the chains

ECO3_CHECKS_DIR := $(CHECKS_DIR)/eco3
ECO3_XCHECK_DIR := $(ECO3_CHECKS_DIR)/xcheck
ECO3_XCHECK_TB = $(patsubst tb/%,$(ECO3_SRC)/tb/%,$(XCHECK_TB))

.PHONY: eco3-xcheck eco3-scan-shift

eco3-xcheck: $(ECO3_DIR)/design.json
	@mkdir -p $(ECO3_XCHECK_DIR)
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  printf '%s\n' $(ECO3_XCHECK_TB); } > $(ECO3_XCHECK_DIR)/files.f
	$(SIM_RUN) -f $(ECO3_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(ECO3_XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(ECO3_XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(ECO3_XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(ECO3_XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(ECO3_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

$(ECO3_CHECKS_DIR)/trf_slice_final.v: $(ECO3_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(ECO3_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(ECO3_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(ECO3_CHECKS_DIR)/write_netlist.log; exit 1; }

ECO3_SCAN_DIR := $(ECO3_CHECKS_DIR)/scan

eco3-scan-shift: $(ECO3_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(ECO3_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(ECO3_SCAN_DIR)/chains.hex --spares 'spare_*' --taken $(ECO3_TAKEN)
	$(call scan_files,$<,$(ECO3_SCAN_DIR)/files.f)
	$(call scan_shift,$(ECO3_SCAN_DIR),$(ECO3_SCAN_DIR)/chains.hex,$(ECO3_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(ECO3_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(ECO3_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(ECO3_SCAN_DIR)/shift.log
