# Drop-in check of the fast grade (release 1.5) in the slot of release 1.4
PYTHON ?= python3
DROPIN_REFERENCE ?= views/eco2/trf_slice.lef
DROPIN_CANDIDATE ?= views/fast/trf_slice.lef
DROPIN_CHECK_DIR := build/checks/dropin

.PHONY: fast-dropin-check fast-dropin-check-case

fast-dropin-check:
	$(PYTHON) scripts/dropin_check.py --reference $(DROPIN_REFERENCE) --candidate $(DROPIN_CANDIDATE)

# A signal pin moved by one track must be refused, by name
fast-dropin-check-case:
	mkdir -p $(DROPIN_CHECK_DIR)
	sed -f tests/cases/dropin_pin_moved.sed $(DROPIN_REFERENCE) > $(DROPIN_CHECK_DIR)/pin_moved.lef
	! cmp -s $(DROPIN_REFERENCE) $(DROPIN_CHECK_DIR)/pin_moved.lef
	$(PYTHON) scripts/dropin_check.py --reference $(DROPIN_REFERENCE) --candidate $(DROPIN_CHECK_DIR)/pin_moved.lef \
	  > $(DROPIN_CHECK_DIR)/pin_moved.log; test $$? -eq 1
	grep -E '^pin_shapes +FAIL .*stub_a_data\[10\]' $(DROPIN_CHECK_DIR)/pin_moved.log
