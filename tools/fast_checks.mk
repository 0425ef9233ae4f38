# Scan shift through every chain of the fast grade's netlist. Its function
# is that of release 1.8, so the four-state runs of 1.8 cover its RTL.

FAST_CHECKS_DIR := $(CHECKS_DIR)/fast
FAST_SCAN_DIR := $(FAST_CHECKS_DIR)/scan

.PHONY: fast-scan-shift

$(FAST_CHECKS_DIR)/trf_slice_final.v: $(FAST_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(FAST_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(FAST_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(FAST_CHECKS_DIR)/write_netlist.log; exit 1; }

fast-scan-shift: $(FAST_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(FAST_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(FAST_SCAN_DIR)/chains.hex \
	  --spares 'spare_*'
	$(call scan_files,$<,$(FAST_SCAN_DIR)/files.f)
	$(call scan_shift,$(FAST_SCAN_DIR),$(FAST_SCAN_DIR)/chains.hex,$(FAST_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(FAST_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(FAST_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(FAST_SCAN_DIR)/shift.log
