# -----------------------------------------------------------------------------
# model.mk  Murphi models and reference model targets
# -----------------------------------------------------------------------------

MODEL_BUILD   ?= build/docs/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MURPHI_MODELS := bank_pipeline ring_handshake

.PHONY: model model-reference model-rate

model: $(foreach name,$(MURPHI_MODELS),$(MODEL_BUILD)/$(name).log)

# Stuttering detection also reports a state whose rules all lead back to it.
# A clock rule that is always enabled hides slower stalls, which the models'
# progress and liveness properties catch.
$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A verifier cut off by the time limit fails, like one that finds an error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) ./$< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	grep "states, " $@.run
	mv $@.run $@

model-reference:
	cd model && python3 -m pytest -q -p no:cacheprovider test_reference.py

model-rate:
	python3 model/cycle_model.py
