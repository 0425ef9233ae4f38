# Spare check of the ECO 2 layout against release 1.3, whose spares the ECO
# takes, and the bad cases that the check must refuse
ECO2_CASE_DIR := $(ECO2_DIR)/case

# $(call eco2_spare_check,DEF,LIST,LOG)
eco2_spare_check = $(PYTHON) scripts/spare_check.py $(1) $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv \
	--taken $(2) --start $(SPARES_FINAL)/trf_slice.def > $(3) 2>&1

.PHONY: eco2-check eco2-check-case

eco2-check: $(ECO2_FINAL)/trf_slice.def $(SPARES_FINAL)/trf_slice.def $(ECO2_TAKEN)
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/spare_check.py $< $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv --taken $(ECO2_TAKEN) \
	  --start $(SPARES_FINAL)/trf_slice.def --left $(ECO2_DIR)/spares_left.csv

# The case list takes the AOI22 and an inverter of group 11_1 for an AND2.
# It must pass with the sed script's connections, and fail on the 1.3 layout,
# where both are still tied, and with a NAND2 of the group also connected.
eco2-check-case: $(SPARES_FINAL)/trf_slice.def
	rm -rf $(ECO2_CASE_DIR)
	mkdir -p $(ECO2_CASE_DIR)

	# taken as listed
	sed -f tests/cases/eco2_spare_taken.sed $< > $(ECO2_CASE_DIR)/taken.def
	$(call eco2_spare_check,$(ECO2_CASE_DIR)/taken.def,tests/cases/eco2_spare_taken.csv,$(ECO2_CASE_DIR)/taken.log) \
	  || { grep FAIL $(ECO2_CASE_DIR)/taken.log; exit 1; }
	grep -E "PASS (taken|untaken)" $(ECO2_CASE_DIR)/taken.log

	# listed but still tied
	! $(call eco2_spare_check,$<,tests/cases/eco2_spare_taken.csv,$(ECO2_CASE_DIR)/still_tied.log)
	grep FAIL $(ECO2_CASE_DIR)/still_tied.log
	grep -q "FAIL taken: spare_11_1_aoi22/A1 is still tied" $(ECO2_CASE_DIR)/still_tied.log
	grep -q "FAIL taken: spare_11_1_inv_0/A is still tied" $(ECO2_CASE_DIR)/still_tied.log

	# connected but not listed
	sed -f tests/cases/eco2_spare_taken.sed -f tests/cases/eco2_untaken_connected.sed $< > $(ECO2_CASE_DIR)/untaken.def
	! $(call eco2_spare_check,$(ECO2_CASE_DIR)/untaken.def,tests/cases/eco2_spare_taken.csv,$(ECO2_CASE_DIR)/untaken.log)
	grep FAIL $(ECO2_CASE_DIR)/untaken.log
	grep -q "FAIL untaken: spare_11_1_nand2_0 is not taken but connected" $(ECO2_CASE_DIR)/untaken.log
