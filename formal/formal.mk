# -----------------------------------------------------------------------------
# formal.mk  Proofs of the summary select and the held margin
# -----------------------------------------------------------------------------
# The frozen select is taken from the history at run time, and the functional
# mends made since are applied to it from FROZEN_MENDS. FORMAL_THREADS caps
# the solver processes, of which the proof starts three.
FORMAL_BUILD   ?= build/formal
FORMAL_THREADS ?= 2
FROZEN_COMMIT  := cb16d06
FROZEN_MENDS   := formal/summary_sel_mends.patch
PROOF_FILES    := formal/summary_sel.sby formal/summary_sel_miter.sv formal/formal_clock.v \
                  tb/netlist/icg_cell.v rtl/clock_gate.sv

.PHONY: proof-summary-sel proof-summary-sel-test

# Proof folder $(1) holding the frozen select, mended and renamed, and $(2) as
# the revised one
define proof_folder
	rm -rf $(1) && mkdir -p $(1)
	git show $(FROZEN_COMMIT):rtl/summary_sel.sv > $(1)/frozen.sv \
	    || { echo "proof: the frozen select of $(FROZEN_COMMIT) is not in the history"; exit 1; }
	patch -s -F0 -r - -o - $(1)/frozen.sv $(FROZEN_MENDS) > $(1)/mended.sv \
	    || { echo "proof: $(FROZEN_MENDS) does not apply to the frozen select"; exit 1; }
	sed 's/^module summary_sel #(/module summary_sel_frozen #(/' $(1)/mended.sv > $(1)/summary_sel_frozen.sv
	grep -q '^module summary_sel_frozen #(' $(1)/summary_sel_frozen.sv \
	    || { echo "proof: no module header to rename in the frozen select"; exit 1; }
	cp $(2) $(1)/summary_sel_revised.sv
	cp $(PROOF_FILES) $(1)/
endef

# =============================================================================
# Proof
# =============================================================================
# Both tasks must end in PASS. A time-out, an error or an unknown ends in FAIL.
proof-summary-sel:
	$(call proof_folder,$(FORMAL_BUILD)/summary_sel,rtl/summary_sel.sv)
	cd $(FORMAL_BUILD)/summary_sel && sby -f -j $(FORMAL_THREADS) summary_sel.sby lemmas equivalence \
	    > sby.log 2>&1 || { grep "summary:\|DONE" sby.log; echo "proof: FAIL"; exit 1; }
	for task in lemmas equivalence; do \
	    grep -q "^PASS" $(FORMAL_BUILD)/summary_sel/summary_sel_$$task/status \
	        || { echo "proof: FAIL $$task"; exit 1; }; \
	    echo "proof: PASS $$task"; \
	done
	grep "Elapsed clock time" $(FORMAL_BUILD)/summary_sel/sby.log

# =============================================================================
# Bad inputs
# =============================================================================
# Case $(1) under tests/cases applied to the select must fail task $(2) on
# assertion $(3) with a counterexample.
define proof_rejects
	$(call proof_folder,$(FORMAL_BUILD)/$(1),rtl/summary_sel.sv)
	patch -s -o - rtl/summary_sel.sv tests/cases/$(1).patch > $(FORMAL_BUILD)/$(1)/summary_sel_revised.sv
	cd $(FORMAL_BUILD)/$(1) && if sby -f -j $(FORMAL_THREADS) summary_sel.sby $(2) > sby.log 2>&1; then \
	    echo "proof: $(1) passed"; exit 1; fi
	grep -q "^FAIL" $(FORMAL_BUILD)/$(1)/summary_sel_$(2)/status
	grep "failed assertion summary_sel_miter.$(3) " $(FORMAL_BUILD)/$(1)/sby.log \
	    || { echo "proof: no counterexample to $(3) for $(1)"; exit 1; }
	@echo "proof: $(1) rejected by $(3)"
endef

# The widened offset breaks the replace lemma. A fetch that ignores an
# eviction lies outside the cut signals and must fail the equivalence task.
proof-summary-sel-test:
	$(call proof_rejects,summary_sel_cast_widened,lemmas,replace_matches)
	$(call proof_rejects,summary_sel_evict_ignored,equivalence,outputs_match)

# =============================================================================
# Held bucket margin of a calendar bank
# =============================================================================
HELD_MARGIN_FILES := formal/held_margin.sby formal/held_margin.sv formal/sram_cal_cut.v rtl/cal_bank.sv

.PHONY: proof-held-margin proof-held-margin-test

# The proof takes its held sizes from its own defaults, so they must match
# the sizes set in the top.
define held_sizes
	sed -n 's/^ *localparam int \(HELD_[A-Z]*\) *= *\([0-9]*\);.*/\1=\2/p' rtl/canalo_sch.sv > $(1)/sizes_top
	sed -n 's/^ *parameter *int \(HELD_[A-Z]*\) *= *\([0-9]*\),.*/\1=\2/p' formal/held_margin.sv > $(1)/sizes_proof
	test -s $(1)/sizes_top && cmp -s $(1)/sizes_top $(1)/sizes_proof \
	    || { echo "proof: held sizes of the top and the proof differ"; exit 1; }
endef

# The proofs at 8 and 4 banks and the cover must end in PASS, and the cover
# must reach the raised flag and the last free entry.
proof-held-margin:
	rm -rf $(FORMAL_BUILD)/held_margin && mkdir -p $(FORMAL_BUILD)/held_margin
	$(call held_sizes,$(FORMAL_BUILD)/held_margin)
	cp $(HELD_MARGIN_FILES) $(FORMAL_BUILD)/held_margin/
	cd $(FORMAL_BUILD)/held_margin && sby -f -j $(FORMAL_THREADS) held_margin.sby prove four cover \
	    > sby.log 2>&1 || { grep "summary:\|DONE" sby.log; echo "proof: FAIL"; exit 1; }
	for task in prove four cover; do \
	    grep -q "^PASS" $(FORMAL_BUILD)/held_margin/held_margin_$$task/status \
	        || { echo "proof: FAIL $$task"; exit 1; }; \
	    echo "proof: PASS $$task"; \
	done
	for point in full_raised last_entry; do \
	    grep -q "reached cover statement held_margin.$$point " $(FORMAL_BUILD)/held_margin/sby.log \
	        || { echo "proof: cover $$point not reached"; exit 1; }; \
	done
	grep "Elapsed clock time" $(FORMAL_BUILD)/held_margin/sby.log

# Case $(1) under tests/cases applied to $(2) must fail the bmc task on
# assertion $(3) with a counterexample.
define held_margin_rejects
	rm -rf $(FORMAL_BUILD)/$(1) && mkdir -p $(FORMAL_BUILD)/$(1)
	cp $(HELD_MARGIN_FILES) $(FORMAL_BUILD)/$(1)/
	patch -s -o - $(2) tests/cases/$(1).patch > $(FORMAL_BUILD)/$(1)/$(notdir $(2))
	cd $(FORMAL_BUILD)/$(1) && if sby -f -j $(FORMAL_THREADS) held_margin.sby bmc > sby.log 2>&1; then \
	    echo "proof: $(1) passed"; exit 1; fi
	grep -q "^FAIL" $(FORMAL_BUILD)/$(1)/held_margin_bmc/status
	grep "failed assertion held_margin.$(3) " $(FORMAL_BUILD)/$(1)/sby.log \
	    || { echo "proof: no counterexample to $(3) for $(1)"; exit 1; }
	@echo "proof: $(1) rejected by $(3)"
endef

# A margin of 2 and a flag raised one entry late each leave a pick without
# a free held entry.
proof-held-margin-test:
	$(call held_margin_rejects,held_margin_two,formal/held_margin.sv,pick_finds_entry)
	$(call held_margin_rejects,cal_bank_full_one_late,rtl/cal_bank.sv,pick_finds_entry)

# =============================================================================
# Enqueue result register
# =============================================================================
# The mutant loads g_slot at every edge, not only behind a valid D3. The
# proof shows that no output of the pipe, and no state that a valid G reads,
# tells the two apart, and the cover shows that set_slot does differ while
# G is empty.
ENQ_RESULT_FILES := formal/enq_result.sby formal/enq_result_miter.sv formal/formal_clock.v \
                    tb/netlist/icg_cell.v rtl/clock_gate.sv rtl/enq_pipe.sv

.PHONY: proof-enq-result proof-enq-result-test

define enq_result_folder
	rm -rf $(1) && mkdir -p $(1)
	cp $(ENQ_RESULT_FILES) $(1)/
	sed 's/^module enq_pipe #(/module enq_pipe_mutant #(/' rtl/enq_pipe.sv > $(1)/enq_pipe_renamed.sv
	grep -q '^module enq_pipe_mutant #(' $(1)/enq_pipe_renamed.sv \
	    || { echo "proof: no module header to rename in the enqueue pipe"; exit 1; }
	patch -s -o - $(1)/enq_pipe_renamed.sv tests/cases/enq_pipe_g_slot_always.patch > $(1)/enq_pipe_mutant.sv
endef

proof-enq-result:
	$(call enq_result_folder,$(FORMAL_BUILD)/enq_result)
	cd $(FORMAL_BUILD)/enq_result && sby -f -j $(FORMAL_THREADS) enq_result.sby prove cover \
	    > sby.log 2>&1 || { grep "summary:\|DONE" sby.log; echo "proof: FAIL"; exit 1; }
	for task in prove cover; do \
	    grep -q "^PASS" $(FORMAL_BUILD)/enq_result/enq_result_$$task/status \
	        || { echo "proof: FAIL $$task"; exit 1; }; \
	    echo "proof: PASS $$task"; \
	done
	grep -q "reached cover statement enq_result_miter.slot_differs " $(FORMAL_BUILD)/enq_result/sby.log \
	    || { echo "proof: cover slot_differs not reached"; exit 1; }
	grep "Elapsed clock time" $(FORMAL_BUILD)/enq_result/sby.log

# A mutant copy that never loads g_slot must fail slots_match.
proof-enq-result-test:
	$(call enq_result_folder,$(FORMAL_BUILD)/enq_pipe_g_slot_frozen)
	patch -s -o - $(FORMAL_BUILD)/enq_pipe_g_slot_frozen/enq_pipe_mutant.sv tests/cases/enq_pipe_g_slot_frozen.patch > $(FORMAL_BUILD)/enq_pipe_g_slot_frozen/enq_pipe_frozen.sv
	mv $(FORMAL_BUILD)/enq_pipe_g_slot_frozen/enq_pipe_frozen.sv $(FORMAL_BUILD)/enq_pipe_g_slot_frozen/enq_pipe_mutant.sv
	cd $(FORMAL_BUILD)/enq_pipe_g_slot_frozen && if sby -f -j $(FORMAL_THREADS) enq_result.sby bmc > sby.log 2>&1; then \
	    echo "proof: enq_pipe_g_slot_frozen passed"; exit 1; fi
	grep -q "^FAIL" $(FORMAL_BUILD)/enq_pipe_g_slot_frozen/enq_result_bmc/status
	grep "failed assertion enq_result_miter.slots_match " $(FORMAL_BUILD)/enq_pipe_g_slot_frozen/sby.log \
	    || { echo "proof: no counterexample to slots_match for enq_pipe_g_slot_frozen"; exit 1; }
	@echo "proof: enq_pipe_g_slot_frozen rejected by slots_match"
