# Spare check of the ECO 3 layout against release 1.6, whose spares the ECO
# takes, and the bad cases that the check must refuse
ECO3_CASE_DIR := $(ECO3_DIR)/case

# $(call eco3_spare_check,DEF,LOG)
eco3_spare_check = $(PYTHON) scripts/spare_check.py $(1) $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv \
	--taken $(ECO3_TAKEN) --start $(R16_FINAL)/trf_slice.def > $(2) 2>&1

.PHONY: eco3-check eco3-check-case

eco3-check: $(ECO3_FINAL)/trf_slice.def $(R16_FINAL)/trf_slice.def $(ECO3_TAKEN)
	mkdir -p $(ECO3_DIR)
	$(PYTHON) scripts/spare_check.py $< $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv --taken $(ECO3_TAKEN) \
	  --start $(R16_FINAL)/trf_slice.def --left $(ECO3_DIR)/spares_left.csv

# The list must fail on the 1.6 layout, where every listed spare is still
# tied, and on the ECO 3 layout with one more NAND2 of group 12_4 connected
eco3-check-case: $(ECO3_FINAL)/trf_slice.def $(R16_FINAL)/trf_slice.def
	rm -rf $(ECO3_CASE_DIR)
	mkdir -p $(ECO3_CASE_DIR)

	# listed but still tied
	! $(call eco3_spare_check,$(R16_FINAL)/trf_slice.def,$(ECO3_CASE_DIR)/still_tied.log)
	grep -q "FAIL taken: spare_10_4_buf/A is still tied (spare_10_4_tie_0)" $(ECO3_CASE_DIR)/still_tied.log
	grep -q "FAIL taken: spare_0_2_aoi22/A1 is still tied (spare_0_2_tie_1)" $(ECO3_CASE_DIR)/still_tied.log

	# connected but not listed
	sed -f tests/cases/eco3_untaken_connected.sed $< > $(ECO3_CASE_DIR)/untaken.def
	! $(call eco3_spare_check,$(ECO3_CASE_DIR)/untaken.def,$(ECO3_CASE_DIR)/untaken.log)
	grep -q "FAIL untaken: spare_12_4_nand2_0 is not taken but connected" $(ECO3_CASE_DIR)/untaken.log
