# The checks outside sign-off on ECO 2: four-state runs of the patched RTL
# and scan shift through every chain of the ECO layout's netlist. Spare
# flops that the list of taken spares does not name must stay off the
# chains.

ECO2_CHECKS_DIR := $(CHECKS_DIR)/eco2
ECO2_XCHECK_DIR := $(ECO2_CHECKS_DIR)/xcheck
ECO2_XCHECK_TB = $(patsubst tb/%,$(ECO2_SRC)/tb/%,$(XCHECK_TB))

.PHONY: eco2-xcheck eco2-scan-shift

eco2-xcheck: $(ECO2_DIR)/design.json
	@mkdir -p $(ECO2_XCHECK_DIR)
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  printf '%s\n' $(ECO2_XCHECK_TB); } > $(ECO2_XCHECK_DIR)/files.f
	$(SIM_RUN) -f $(ECO2_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(ECO2_XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(ECO2_XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(ECO2_XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(ECO2_XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(ECO2_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

# Netlist of the ECO layout
$(ECO2_CHECKS_DIR)/trf_slice_final.v: $(ECO2_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(ECO2_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(ECO2_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(ECO2_CHECKS_DIR)/write_netlist.log; exit 1; }

ECO2_SCAN_DIR := $(ECO2_CHECKS_DIR)/scan

eco2-scan-shift: $(ECO2_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(ECO2_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(ECO2_SCAN_DIR)/chains.hex \
	  --spares 'spare_*' --taken $(ECO2_TAKEN)
	$(call scan_files,$<,$(ECO2_SCAN_DIR)/files.f)
	$(call scan_shift,$(ECO2_SCAN_DIR),$(ECO2_SCAN_DIR)/chains.hex,$(ECO2_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(ECO2_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(ECO2_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(ECO2_SCAN_DIR)/shift.log

# One run of the top-level testbench outside sign-off, on a file list
# $(call bench_sim,FILE LIST,PLUSARGS)
bench_sim = $(SIM_RUN) -f $(1) --top trf_slice_tb --timescale 1ns/1ps $(2)
