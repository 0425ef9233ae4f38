# The checks outside sign-off on ECO 4 (release 1.10): four-state runs of the patched
# RTL and scan shift through every chain of the layout's netlist, with the
# untaken spare flops off the chains

ECO4_CHECKS_DIR := $(CHECKS_DIR)/eco4
ECO4_XCHECK_DIR := $(ECO4_CHECKS_DIR)/xcheck
ECO4_XCHECK_TB = $(patsubst tb/%,$(ECO4_SRC)/tb/%,$(XCHECK_TB))

.PHONY: eco4-xcheck eco4-scan-shift

eco4-xcheck: $(ECO4_DIR)/design.json
	@mkdir -p $(ECO4_XCHECK_DIR)
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  printf '%s\n' $(ECO4_XCHECK_TB); } > $(ECO4_XCHECK_DIR)/files.f
	$(SIM_RUN) -f $(ECO4_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(ECO4_XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(ECO4_XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(ECO4_XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(ECO4_XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(ECO4_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

$(ECO4_CHECKS_DIR)/trf_slice_final.v: $(ECO4_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(ECO4_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(ECO4_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(ECO4_CHECKS_DIR)/write_netlist.log; exit 1; }

ECO4_SCAN_DIR := $(ECO4_CHECKS_DIR)/scan

eco4-scan-shift: $(ECO4_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(ECO4_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(ECO4_SCAN_DIR)/chains.hex --spares 'spare_*' --taken $(ECO4_TAKEN)
	$(call scan_files,$<,$(ECO4_SCAN_DIR)/files.f)
	$(call scan_shift,$(ECO4_SCAN_DIR),$(ECO4_SCAN_DIR)/chains.hex,$(ECO4_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(ECO4_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(ECO4_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(ECO4_SCAN_DIR)/shift.log
