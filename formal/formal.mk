# -----------------------------------------------------------------------------
# formal.mk  Proofs of the summary select and the bank hold
# -----------------------------------------------------------------------------
# The frozen select is taken from the history at run time. FORMAL_THREADS
# caps the solver processes, of which the proof starts three.
FORMAL_BUILD   ?= build/formal
FORMAL_THREADS ?= 2
FROZEN_COMMIT  := cb16d06
PROOF_FILES    := formal/summary_sel.sby formal/summary_sel_miter.sv formal/formal_clock.v \
                  tb/netlist/icg_cell.v rtl/clock_gate.sv

.PHONY: proof-summary-sel proof-summary-sel-test

# Proof folder $(1) holding the frozen select, renamed, and $(2) as the revised one
define proof_folder
	rm -rf $(1) && mkdir -p $(1)
	git show $(FROZEN_COMMIT):rtl/summary_sel.sv > $(1)/frozen.sv \
	    || { echo "proof: the frozen select of $(FROZEN_COMMIT) is not in the history"; exit 1; }
	sed 's/^module summary_sel #(/module summary_sel_frozen #(/' $(1)/frozen.sv > $(1)/summary_sel_frozen.sv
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
# Write-back hold of a calendar bank
# =============================================================================
POP_HOLD_FILES := formal/pop_hold.sby formal/pop_hold.sv formal/sram_cal_cut.v rtl/cal_bank.sv rtl/pop_pipe.sv

.PHONY: proof-pop-hold proof-pop-hold-test

# The three tasks must end in PASS, and the cover must show the hold raised
# while the best bucket lies in its bank.
proof-pop-hold:
	rm -rf $(FORMAL_BUILD)/pop_hold && mkdir -p $(FORMAL_BUILD)/pop_hold
	cp $(POP_HOLD_FILES) $(FORMAL_BUILD)/pop_hold/
	cd $(FORMAL_BUILD)/pop_hold && sby -f -j $(FORMAL_THREADS) pop_hold.sby reach reach_cover effect \
	    > sby.log 2>&1 || { grep "summary:\|DONE" sby.log; echo "proof: FAIL"; exit 1; }
	for task in reach reach_cover effect; do \
	    grep -q "^PASS" $(FORMAL_BUILD)/pop_hold/pop_hold_$$task/status \
	        || { echo "proof: FAIL $$task"; exit 1; }; \
	    echo "proof: PASS $$task"; \
	done
	grep -q "reached cover statement pop_hold_reach.held_reached" $(FORMAL_BUILD)/pop_hold/sby.log \
	    || { echo "proof: the write-back hold was never reached"; exit 1; }
	grep "Elapsed clock time" $(FORMAL_BUILD)/pop_hold/sby.log

# Case $(1) under tests/cases applied to rtl/$(2) must fail task $(3) on
# assertion $(4) with a counterexample.
define pop_hold_rejects
	rm -rf $(FORMAL_BUILD)/$(1) && mkdir -p $(FORMAL_BUILD)/$(1)
	cp $(POP_HOLD_FILES) $(FORMAL_BUILD)/$(1)/
	patch -s -o - rtl/$(2) tests/cases/$(1).patch > $(FORMAL_BUILD)/$(1)/$(2)
	cd $(FORMAL_BUILD)/$(1) && if sby -f -j $(FORMAL_THREADS) pop_hold.sby $(3) > sby.log 2>&1; then \
	    echo "proof: $(1) passed"; exit 1; fi
	grep -q "^FAIL" $(FORMAL_BUILD)/$(1)/pop_hold_$(3)/status
	grep "failed assertion pop_hold_$(3).$(4) " $(FORMAL_BUILD)/$(1)/sby.log \
	    || { echo "proof: no counterexample to $(4) for $(1)"; exit 1; }
	@echo "proof: $(1) rejected by $(4)"
endef

# A full flag that waits for the last free entry breaks the reach task. A
# wait flag that needs the bucket at P5 makes the hold visible to the find.
proof-pop-hold-test:
	$(call pop_hold_rejects,cal_bank_full_late,cal_bank.sv,reach,full_while_held)
	$(call pop_hold_rejects,pop_pipe_waiting_inverted,pop_pipe.sv,effect,outputs_match)
