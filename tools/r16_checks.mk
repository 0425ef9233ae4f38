# The checks outside sign-off on release 1.6: four-state runs of the patched
# RTL and scan shift through every chain of the layout's netlist, with the
# spare flops off the chains

R16_CHECKS_DIR := $(CHECKS_DIR)/r16
R16_XCHECK_DIR := $(R16_CHECKS_DIR)/xcheck
R16_XCHECK_TB = $(patsubst tb/%,$(R16_SRC)/tb/%,$(XCHECK_TB))

.PHONY: r16-xcheck r16-scan-shift

r16-xcheck: $(R16_DIR)/design.json
	@mkdir -p $(R16_XCHECK_DIR)
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  printf '%s\n' $(R16_XCHECK_TB); } > $(R16_XCHECK_DIR)/files.f
	$(SIM_RUN) -f $(R16_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(R16_XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(R16_XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(R16_XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(R16_XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(R16_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

$(R16_CHECKS_DIR)/trf_slice_final.v: $(R16_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(R16_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(R16_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(R16_CHECKS_DIR)/write_netlist.log; exit 1; }

R16_SCAN_DIR := $(R16_CHECKS_DIR)/scan

r16-scan-shift: $(R16_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(R16_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(R16_SCAN_DIR)/chains.hex --spares 'spare_*'
	$(call scan_files,$<,$(R16_SCAN_DIR)/files.f)
	$(call scan_shift,$(R16_SCAN_DIR),$(R16_SCAN_DIR)/chains.hex,$(R16_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(R16_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(R16_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(R16_SCAN_DIR)/shift.log
