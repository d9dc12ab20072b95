# -----------------------------------------------------------------------------
# formal.mk  Equivalence proof of the summary select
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
