# -----------------------------------------------------------------------------
# synth.mk  Synthesis and netlist timing targets
# -----------------------------------------------------------------------------
SYNTH_SOURCES := $(wildcard rtl/*.sv)
SYNTH_SCRIPTS := flow/synth.tcl flow/config.tcl design.json
SYNTH_THREADS := $(shell echo $$(( $(NUM_THREADS) < 4 ? $(NUM_THREADS) : 4 )))

.PHONY: synth synth-timing

synth: $(BUILD)/1_synth.v

# ABC writes its scratch files under TMPDIR, which must be local.
$(BUILD)/1_synth.v: $(SYNTH_SOURCES) $(SYNTH_SCRIPTS)
	mkdir -p $(BUILD)
	BUILD_DIR=$(BUILD) TMPDIR=/tmp NUM_THREADS=$(SYNTH_THREADS) yosys -q -c flow/synth.tcl -l $(BUILD)/1_synth.log

synth-timing: $(BUILD)/1_synth.v flow/synth_timing.tcl flow/lib.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
	BUILD_DIR=$(BUILD) NUM_THREADS=$(SYNTH_THREADS) SYNTH_TIMING_MODE=func openroad -no_init -exit flow/synth_timing.tcl | tee $(BUILD)/1_synth_timing.log
	BUILD_DIR=$(BUILD) NUM_THREADS=$(SYNTH_THREADS) SYNTH_TIMING_MODE=shift openroad -no_init -exit flow/synth_timing.tcl | tee -a $(BUILD)/1_synth_timing.log
