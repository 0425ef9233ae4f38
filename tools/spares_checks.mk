# Scan shift through every chain of the spares layout's netlist. The spare
# flops must stay off the chains, which scan_chains.py holds with --spares.

SPARES_CHECKS_DIR := $(CHECKS_DIR)/spares
SPARES_SCAN_DIR := $(SPARES_CHECKS_DIR)/scan

.PHONY: spares-scan-shift

$(SPARES_CHECKS_DIR)/trf_slice_final.v: $(SPARES_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(SPARES_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(SPARES_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(SPARES_CHECKS_DIR)/write_netlist.log; exit 1; }

spares-scan-shift: $(SPARES_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(SPARES_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(SPARES_SCAN_DIR)/chains.hex --spares 'spare_*'
	$(call scan_files,$<,$(SPARES_SCAN_DIR)/files.f)
	$(call scan_shift,$(SPARES_SCAN_DIR),$(SPARES_SCAN_DIR)/chains.hex,$(SPARES_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(SPARES_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(SPARES_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(SPARES_SCAN_DIR)/shift.log
