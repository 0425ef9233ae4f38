# Spare check of the ECO 4 layout against release 1.8, whose spares the ECO
# takes, and the bad cases that the check must refuse
ECO4_CASE_DIR := $(ECO4_DIR)/case

# $(call eco4_spare_check,DEF,LOG)
eco4_spare_check = $(PYTHON) scripts/spare_check.py $(1) $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv \
	--taken $(ECO4_TAKEN) --start $(ECO3_FINAL)/trf_slice.def > $(2) 2>&1

.PHONY: eco4-check eco4-check-case

eco4-check: $(ECO4_FINAL)/trf_slice.def $(ECO3_FINAL)/trf_slice.def $(ECO4_TAKEN)
	mkdir -p $(ECO4_DIR)
	$(PYTHON) scripts/spare_check.py $< $(SPARES_LEFS) --grid $(SPARES_DIR)/grid.csv --taken $(ECO4_TAKEN) \
	  --start $(ECO3_FINAL)/trf_slice.def --left $(ECO4_DIR)/spares_left.csv

# The list must fail on the 1.8 layout, where the spares that ECO 4 adds are
# still tied, and on the ECO 4 layout with one more NAND2 of group 14_3
# connected
eco4-check-case: $(ECO4_FINAL)/trf_slice.def $(ECO3_FINAL)/trf_slice.def
	rm -rf $(ECO4_CASE_DIR)
	mkdir -p $(ECO4_CASE_DIR)

	# listed but still tied
	! $(call eco4_spare_check,$(ECO3_FINAL)/trf_slice.def,$(ECO4_CASE_DIR)/still_tied.log)
	grep -q "FAIL taken: spare_14_3_nor2_0/A is still tied (spare_14_3_tie_1)" $(ECO4_CASE_DIR)/still_tied.log
	grep -q "FAIL taken: spare_14_3_oai22/A1 is still tied (spare_14_3_tie_1)" $(ECO4_CASE_DIR)/still_tied.log

	# connected but not listed
	sed -f tests/cases/eco4_untaken_connected.sed $< > $(ECO4_CASE_DIR)/untaken.def
	! cmp -s $< $(ECO4_CASE_DIR)/untaken.def
	! $(call eco4_spare_check,$(ECO4_CASE_DIR)/untaken.def,$(ECO4_CASE_DIR)/untaken.log)
	grep -q "FAIL untaken: spare_14_3_nand2_0 is not taken but connected" $(ECO4_CASE_DIR)/untaken.log
