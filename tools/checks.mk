# Checks outside sign-off, each with a bad input in tests/cases/ (make checks-cases)

SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
REF_TOOL := gatesyn
CHECK_THREADS := 4
CHECKS_DIR := build/checks

SIM_RUN = $(SIM_TOOL) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

.PHONY: xcheck scan-shift equiv checks-cases xcheck-case scan-shift-case equiv-case

# Simulation models of the kit's cells from its Liberty. The clock gate has
# a state table, which the reader skips, so its model is written by hand.
CHECK_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_nldm_*.lib*))

$(CHECKS_DIR)/cells.v: $(PLATFORM_COPY)/config.mk tools/checks.mk
	@mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Netlist of the placed design
$(CHECKS_DIR)/trf_slice_place.v: $(FLOW_RESULTS)/3_place.def flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_DB=$(FLOW_RESULTS)/3_place.odb STAGE_NETLIST=$@ $(call pnr_script,flow/write_netlist.tcl) \
	  > $(CHECKS_DIR)/write_netlist.log 2>&1 || { tail -5 $(CHECKS_DIR)/write_netlist.log; exit 1; }

# ---------------------------------------------------------------------------
# Four-state RTL simulation with traffic, then from random start states

XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_CASE ?= random_1
RANDOM_STARTS ?= 1 2 3 4
XCHECK_TB := $(wildcard tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_R.sv tb/trf_tb_pkg.sv tb/xcheck_tb.sv

# $(call xcheck_files,RTL FOLDER,LIST)
define xcheck_files
	@mkdir -p $(dir $(2))
	@{ $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed 's#^rtl/#$(1)/#'; \
	  printf '%s\n' $(XCHECK_TB); } > $(2)
endef

xcheck:
	$(call xcheck_files,rtl,$(XCHECK_DIR)/files.f)
	$(SIM_RUN) -f $(XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) > $(XCHECK_DIR)/four_state.log 2>&1 \
	  || { grep -v warning $(XCHECK_DIR)/four_state.log | tail -20; exit 1; }
	grep "XCHECK PASS" $(XCHECK_DIR)/four_state.log
	@for start in $(RANDOM_STARTS); do \
	  log=$(XCHECK_DIR)/random_$$start.log; \
	  $(SIM_RUN) -f $(XCHECK_DIR)/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	    --two-state=random:$$start --two-state-module trf_slice > $$log 2>&1 \
	    || { grep -v warning $$log | tail -20; exit 1; }; \
	  grep -q "XCHECK PASS" $$log || { echo "$$log: no pass line"; exit 1; }; \
	  echo "random start $$start: $$(grep 'XCHECK PASS' $$log)"; \
	done

# The queue count without reset leaves trk_in_ready unknown.
xcheck-case:
	rm -rf $(CHECKS_DIR)/xcheck_bad
	mkdir -p $(CHECKS_DIR)/xcheck_bad
	cp -r rtl $(CHECKS_DIR)/xcheck_bad/
	patch -s -d $(CHECKS_DIR)/xcheck_bad -p1 < tests/cases/xcheck_queue_count_not_reset.patch
	$(call xcheck_files,$(CHECKS_DIR)/xcheck_bad/rtl,$(CHECKS_DIR)/xcheck_bad/files.f)
	! $(SIM_RUN) -f $(CHECKS_DIR)/xcheck_bad/files.f --top xcheck_tb +case=$(XCHECK_CASE) \
	  > $(CHECKS_DIR)/xcheck_bad/four_state.log 2>&1
	grep "XCHECK FAIL" $(CHECKS_DIR)/xcheck_bad/four_state.log

# ---------------------------------------------------------------------------
# Scan shift through every chain of the placed netlist

SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(CHECKS_DIR)/cells.v $(wildcard tb/cells/*.sv) $(wildcard tb/macros/*.sv)

# $(call scan_files,NETLIST,LIST) and $(call scan_shift,FOLDER,CHAIN TABLE,LOG)
scan_files = printf '%s\n' $(SCAN_MODELS) $(1) tb/scan_shift_tb.sv > $(2)
scan_shift = $(SIM_RUN) -f $(1)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps +chains=$(2) > $(3) 2>&1

scan-shift: $(CHECKS_DIR)/trf_slice_place.v $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(SCAN_DIR)/chains.hex
	$(call scan_files,$<,$(SCAN_DIR)/files.f)
	$(call scan_shift,$(SCAN_DIR),$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/shift.log) \
	  || { grep -v warning $(SCAN_DIR)/shift.log | tail -20; exit 1; }
	grep -v warning $(SCAN_DIR)/shift.log
	grep -q "SCAN PASS" $(SCAN_DIR)/shift.log

# One open scan input: the trace must refuse the netlist, and the shift with
# the good netlist's chain table must fail.
scan-shift-case: scan-shift
	rm -rf $(CHECKS_DIR)/scan_bad
	mkdir -p $(CHECKS_DIR)/scan_bad
	sed -f tests/cases/scan_chain_open.sed $(CHECKS_DIR)/trf_slice_place.v > $(CHECKS_DIR)/scan_bad/trf_slice_place.v
	! cmp -s $(CHECKS_DIR)/trf_slice_place.v $(CHECKS_DIR)/scan_bad/trf_slice_place.v
	! $(PYTHON) scripts/scan_chains.py $(CHECKS_DIR)/scan_bad/trf_slice_place.v --models $(SCAN_MODELS) \
	  --table $(CHECKS_DIR)/scan_bad/chains.hex > $(CHECKS_DIR)/scan_bad/trace.log 2>&1
	grep "scan chains:" $(CHECKS_DIR)/scan_bad/trace.log
	$(call scan_files,$(CHECKS_DIR)/scan_bad/trf_slice_place.v,$(CHECKS_DIR)/scan_bad/files.f)
	! $(call scan_shift,$(CHECKS_DIR)/scan_bad,$(SCAN_DIR)/chains.hex,$(CHECKS_DIR)/scan_bad/shift.log)
	grep "SCAN FAIL" $(CHECKS_DIR)/scan_bad/shift.log

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. Scan is held
# off (scan_en at 0) and scan_out is taken off both sides.

EQUIV_DIR := $(CHECKS_DIR)/equiv
EQUIV_SRAMS := fakeram7_256x34 fakeram_256x64 fakeram7_128x64
EQUIV_LIBS = $(CHECK_LIBS) $(foreach sram,$(EQUIV_SRAMS),$(PLATFORM_COPY)/lib/NLDM/$(sram).lib)

# Rebuilt after each synthesis, whose stamp follows every RTL file. The
# synthesis stages guide the proof.
$(EQUIV_DIR)/in/ref.v: $(SYNTH_DIR)/trf_slice.v tools/equiv.yaml tools/checks.mk $(PLATFORM_COPY)/config.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	for lib in $(EQUIV_LIBS); do \
	  case $$lib in *.gz) zcat $$lib ;; *) cat $$lib ;; esac > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz); \
	done
	cp -r $(SYNTH_DIR)/run/stages $(EQUIV_DIR)/in/stages
	sed "s#@LIBERTY@#$$(cd $(EQUIV_DIR) && ls in/lib/*.lib | paste -sd, -)#" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	$(REF_TOOL) ref --top trf_slice --threads $(CHECK_THREADS) $(foreach lib,$(notdir $(EQUIV_LIBS:.gz=)),--lib $(EQUIV_DIR)/in/lib/$(lib)) \
	  $(foreach sram,$(EQUIV_SRAMS),--blackbox $(sram)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_DIR)/in/net.v: $(CHECKS_DIR)/trf_slice_place.v $(EQUIV_DIR)/in/ref.v
	$(PYTHON) scripts/remove_port.py $< scan_out $@

equiv: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v
	cd $$(realpath $(EQUIV_DIR)) && { time $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; } 2> time.log; \
	  status=$$?; grep "Verdict" run.log; grep real time.log; \
	  test $$status -eq 0 && grep -q "Verdict: EQUIVALENT" run.log

# Scan enable of one flop tied high: the proof must find the difference
# (exit 1), not just fail to decide.
equiv-case: $(EQUIV_DIR)/in/net.v
	sed -f tests/cases/equiv_scan_enable_tied.sed $(EQUIV_DIR)/in/net.v > $(EQUIV_DIR)/in/net_bad.v
	! cmp -s $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net_bad.v
	sed 's#in/net.v#in/net_bad.v#; s#^report_json: .*#report_json: report_bad.json#; s#^log_file: .*#log_file: eqcheck_bad.log#' \
	  $(EQUIV_DIR)/job.yaml > $(EQUIV_DIR)/job_bad.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job_bad.yaml > run_bad.log 2>&1; \
	  status=$$?; grep "Verdict" run_bad.log; test $$status -eq 1

checks-cases: xcheck-case scan-shift-case equiv-case
