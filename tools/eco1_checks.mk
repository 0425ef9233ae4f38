# The checks outside sign-off on ECO 1: four-state runs of the patched RTL,
# scan shift through every chain and equivalence of the ECO layout's netlist

ECO1_CHECKS_DIR := $(CHECKS_DIR)/eco1
ECO1_XCHECK_DIR := $(ECO1_CHECKS_DIR)/xcheck
ECO1_XCHECK_TB = $(patsubst tb/%,$(ECO1_SRC)/tb/%,$(XCHECK_TB))

.PHONY: eco1-xcheck eco1-scan-shift eco1-equiv

eco1-xcheck: $(ECO1_DIR)/design.json
	@mkdir -p $(ECO1_XCHECK_DIR)
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("$<"))["files"]))'; \
	  printf '%s\n' $(ECO1_XCHECK_TB); } > $(ECO1_XCHECK_DIR)/files.f
	$(SIM_RUN) -f $(ECO1_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(ECO1_XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(ECO1_XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(ECO1_XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(ECO1_XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(ECO1_XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

# Netlist of the ECO layout
$(ECO1_CHECKS_DIR)/trf_slice_final.v: $(ECO1_FINAL)/trf_slice.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(ECO1_RESULTS)/6_final.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(ECO1_CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(ECO1_CHECKS_DIR)/write_netlist.log; exit 1; }

ECO1_SCAN_DIR := $(ECO1_CHECKS_DIR)/scan

eco1-scan-shift: $(ECO1_CHECKS_DIR)/trf_slice_final.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(ECO1_SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(ECO1_SCAN_DIR)/chains.hex
	$(call scan_files,$<,$(ECO1_SCAN_DIR)/files.f)
	$(call scan_shift,$(ECO1_SCAN_DIR),$(ECO1_SCAN_DIR)/chains.hex,$(ECO1_SCAN_DIR)/shift.log) \
	  || { grep -v warning $(ECO1_SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(ECO1_SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(ECO1_SCAN_DIR)/shift.log

# Equivalence of the ECO layout's netlist with the patched RTL, guided by the
# stages of the patched RTL's synthesis
ECO1_EQUIV_DIR := $(ECO1_CHECKS_DIR)/equiv

$(ECO1_EQUIV_DIR)/in/ref.v: $(ECO1_SYNTH_DIR)/trf_slice.v $(SYNTH_DIR)/trf_slice.v tools/equiv.yaml tools/eco1_checks.mk $(PLATFORM_COPY)/config.mk
	rm -rf $(ECO1_EQUIV_DIR)
	mkdir -p $(ECO1_EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(ECO1_EQUIV_DIR)/in/lib/$$(basename $$lib .gz); \
	done
	cp -r $(SYNTH_DIR)/run/stages $(ECO1_EQUIV_DIR)/in/stages
	sed "s#@LIBERTY@#$$(cd $(ECO1_EQUIV_DIR) && ls in/lib/*.lib | paste -sd, -)#" tools/equiv.yaml > $(ECO1_EQUIV_DIR)/job.yaml
	$(REF_TOOL) ref --top trf_slice --threads $(CHECK_THREADS) $(foreach lib,$(notdir $(EQUIV_LIBS:.gz=)),--lib $(ECO1_EQUIV_DIR)/in/lib/$(lib)) \
	  $(foreach sram,$(EQUIV_SRAMS),--blackbox $(sram)) --remove-port scan_out \
	  --findings $(ECO1_EQUIV_DIR)/in/findings.txt -o $@ $$(cat $(ECO1_SYNTH_DIR)/files.txt) > $(ECO1_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(ECO1_EQUIV_DIR)/ref.log; exit 1; }

$(ECO1_EQUIV_DIR)/in/net.v: $(ECO1_CHECKS_DIR)/trf_slice_final.v $(ECO1_EQUIV_DIR)/in/ref.v
	$(PYTHON) scripts/remove_port.py $< scan_out $@

eco1-equiv: $(ECO1_EQUIV_DIR)/in/ref.v $(ECO1_EQUIV_DIR)/in/net.v
	cd $$(realpath $(ECO1_EQUIV_DIR)) && { time $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; } 2> time.log; \
	  status=$$?; grep "Verdict" run.log; grep real time.log; \
	  test $$status -eq 0 && grep -q "Verdict: EQUIVALENT" run.log
