# A stub lane's skipped range against a later event of the same tag. The RTL
# fails the part after the wrap (runs/skip-wrap.rst), so this target is a
# listed miss and stays out of make ci. The part right after the skip must
# pass whatever the wrap part gives, so that a run which flags nothing is
# never read as the known miss.

include tools/skip_wrap.mk

.PHONY: skip-wrap-check

SKIP_WRAP_DIR := build/checks/skip_wrap
SKIP_WRAP_FILES := rtl/trf_pkg.sv rtl/clock_gate.sv rtl/stub_ram.sv rtl/stub_buffer.sv rtl/stub_store.sv \
	tb/macros/fakeram7_256x34.sv tb/cells/ICGx1_ASAP7_75t_R.sv checks/skip_wrap_tb.sv

skip-wrap-check:
	@mkdir -p $(SKIP_WRAP_DIR)
	@printf '%s\n' $(SKIP_WRAP_FILES) > $(SKIP_WRAP_DIR)/files.f
	$(call skip_wrap_sim,$(SKIP_WRAP_DIR)/files.f,$(SKIP_WRAP_DIR)/sim.log); status=$$?; \
	  grep -v warning $(SKIP_WRAP_DIR)/sim.log; \
	  grep -q "^SKIP-WRAP SKIPPED PASS" $(SKIP_WRAP_DIR)/sim.log || { echo "$(SKIP_WRAP_DIR)/sim.log: the skipped events were not checked"; exit 1; }; \
	  test $$status -eq 0 && grep -q "^SKIP-WRAP PASS" $(SKIP_WRAP_DIR)/sim.log
