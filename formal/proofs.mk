# Proofs of the two mutants of runs/mutants-1.rst that survive every test.
# Each is a miter: the RTL and a copy that sed writes into $(PROOF_DIR) with
# the change and its module renamed, on the same inputs. The proof assumes a
# relation between the copies' registers in one step, which equal states
# satisfy, and proves that the outputs are equal and that the relation holds
# again in the next step (formal/*_check.sv say how gated clocks and cut
# instances are taken). Each bad case is another change that the same proof
# must refuse.

MUTANT_SED := sed -e 's/^module \(param_tree\|stub_store\)$$/module \1_mutant/'

# Mutant 15, bit 8 of the group sums' total stuck at 0 where the root adds the
# offset word, is equivalent at the design's lane count (12): the offset word
# has zeros below its rounding bit 11, so bits 10:0 of the total never carry
# into bits 35:12, which are all that the rounding keeps, and at 12 lanes the
# root sum is not added again. The bad case sticks bit 11, whose carry reaches
# the parameter.
PARAM_ROOT_RTL := rtl/trf_pkg.sv rtl/fit_schedule_pkg.sv rtl/clock_gate.sv rtl/param_tree.sv

define param_root_proof
yosys -q -l $(2) -p 'read_slang --ignore-assertions --empty-blackboxes tb/formal_boxes.sv $(PARAM_ROOT_RTL) $(1) formal/param_root_check.sv --top param_root_check; \
  hierarchy -top param_root_check; proc; flatten; opt_clean; delete t:ICGx1_ASAP7_75t_R; setundef -undriven -anyseq; \
  select -assert-count 1 w:related; select -assert-count 1 w:mismatch; \
  sat -seq 2 -set-at 1 related 1 -prove related 1 -prove mismatch 0 -verify'
endef

param-root-proof:
	@mkdir -p $(PROOF_DIR)
	$(MUTANT_SED) -f formal/param_root_mutant.sed rtl/param_tree.sv > $(PROOF_DIR)/param_tree_mutant.sv
	! $(MUTANT_SED) rtl/param_tree.sv | cmp -s - $(PROOF_DIR)/param_tree_mutant.sv
	$(call param_root_proof,$(PROOF_DIR)/param_tree_mutant.sv,$(PROOF_DIR)/param_root.log)
	grep "SAT proof finished - no model found: SUCCESS" $(PROOF_DIR)/param_root.log

param-root-proof-case:
	@mkdir -p $(PROOF_DIR)
	$(MUTANT_SED) -f tests/cases/param_root_stuck_bit11.sed rtl/param_tree.sv > $(PROOF_DIR)/param_tree_bad.sv
	! $(MUTANT_SED) rtl/param_tree.sv | cmp -s - $(PROOF_DIR)/param_tree_bad.sv
	! $(call param_root_proof,$(PROOF_DIR)/param_tree_bad.sv,$(PROOF_DIR)/param_root_bad.log)
	grep "SAT proof finished - model found: FAIL" $(PROOF_DIR)/param_root_bad.log

# The skipped range of a stub lane (skip_first, skip_last) is read only while
# its skip_valid is set, and skip_valid is set only with a write of the range,
# so the range's reset value never shows: the proof holds on a copy whose
# ranges reset to all ones, and its relation lets the ranges differ in any
# way while they are not valid. Mutant 98 is not such a change: it keeps lane
# B's reset write of skip_first on in every cycle, so the range starts at 0
# from the cycle after a skip. It is the bad case, and besides failing the
# proof it gives another query_incomplete than the RTL in a run from a reset.
SKIP_RANGE_RTL := rtl/trf_pkg.sv formal/stub_store_cuts.sv rtl/stub_store.sv
SKIP_RANGE_STEP := sat -seq 2 -set-at 1 related 1 -set cut_out_same 1 -prove related 1 -prove cut_in_same 1 -prove mismatch 0 -verify
SKIP_RANGE_RUN := sat -seq 6 -set-at 1 rst_n 0 -set-at 1 identical 1 -set cut_out_same 1 -prove cut_in_same 1 -prove mismatch 0 \
  -show-inputs -show-outputs -show-regs -verify

define skip_range_proof
yosys -q -l $(2) -p 'read_slang --ignore-assertions --empty-blackboxes $(SKIP_RANGE_RTL) $(1) formal/skip_range_check.sv --top skip_range_check; \
  hierarchy -top skip_range_check; proc; memory -nomap; memory_map; flatten; opt_clean; \
  select -assert-count 28 t:cut_free_*; delete t:cut_free_*; setundef -undriven -anyseq; async2sync; \
  select -assert-count 1 w:related; select -assert-count 1 w:mismatch; $(3)'
endef

skip-range-proof:
	@mkdir -p $(PROOF_DIR)
	$(MUTANT_SED) -f formal/skip_range_mutant.sed rtl/stub_store.sv > $(PROOF_DIR)/stub_store_mutant.sv
	! $(MUTANT_SED) rtl/stub_store.sv | cmp -s - $(PROOF_DIR)/stub_store_mutant.sv
	$(call skip_range_proof,$(PROOF_DIR)/stub_store_mutant.sv,$(PROOF_DIR)/skip_range.log,$(SKIP_RANGE_STEP))
	grep "SAT proof finished - no model found: SUCCESS" $(PROOF_DIR)/skip_range.log

skip-range-proof-case:
	@mkdir -p $(PROOF_DIR)
	$(MUTANT_SED) -f tests/cases/skip_first_reset_always.sed rtl/stub_store.sv > $(PROOF_DIR)/stub_store_skip_bad.sv
	! $(MUTANT_SED) rtl/stub_store.sv | cmp -s - $(PROOF_DIR)/stub_store_skip_bad.sv
	! $(call skip_range_proof,$(PROOF_DIR)/stub_store_skip_bad.sv,$(PROOF_DIR)/skip_range_bad.log,$(SKIP_RANGE_STEP))
	grep "SAT proof finished - model found: FAIL" $(PROOF_DIR)/skip_range_bad.log
	! $(call skip_range_proof,$(PROOF_DIR)/stub_store_skip_bad.sv,$(PROOF_DIR)/skip_range_bad_run.log,$(SKIP_RANGE_RUN))
	grep "SAT proof finished - model found: FAIL" $(PROOF_DIR)/skip_range_bad_run.log
	grep -E '^ +[0-9]+ +\\mismatch +1 ' $(PROOF_DIR)/skip_range_bad_run.log
