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
