# -----------------------------------------------------------------------------
# model.mk  Murphi models and reference model targets
# -----------------------------------------------------------------------------

MODEL_BUILD   ?= build/docs/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MURPHI_MODELS := bank_pipeline ring_handshake

# -----------------------------------------------------------------------------
# Bank model variants
# -----------------------------------------------------------------------------

# Each variant is bank_pipeline.m with the listed constants replaced.
BANK_VARIANTS := bank_visibility bank_table_one bank_held_two

bank_visibility_SET := WATCHING=true FLOW_COUNT=2
bank_table_one_SET  := TABLE_ENTRIES=1
bank_held_two_SET   := HELD_BUCKETS=2

# The visibility check with 3 flows runs past the limit of make model, so it
# has a target and a limit of its own.
BANK_LONG := bank_visibility_three bank_visibility_fifteen

bank_visibility_three_SET   := WATCHING=true
bank_visibility_fifteen_SET := WATCHING=true VISIBILITY=15
MODEL_LONG_SECONDS          ?= 900

# Hazard runs turn off one design feature each and must fail with the
# message given. A pop that passes over a better bucket is seen only by the
# visibility check with 3 flows, and at a bound of 15 cycles, which the
# design meets, it fails within the limit.
BANK_HAZARDS := bank_no_fill_bypass bank_no_forward bank_no_late_count bank_no_cancel

bank_no_fill_bypass_SET    := FILL_BYPASS=false
bank_no_fill_bypass_EXPECT := pop of a bucket whose head is pending
bank_no_forward_SET        := LINK_FORWARD=false
bank_no_forward_EXPECT     := read of undefined value
bank_no_late_count_SET     := LATE_COUNT=false WATCHING=true VISIBILITY=15
bank_no_late_count_EXPECT  := response from a lower bucket
bank_no_cancel_SET         := POP_CANCEL=false
bank_no_cancel_EXPECT      := popped flows are in exactly one pop stage

constant_edits = $(foreach pair,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(pair))) *:\).*/\1 $(word 2,$(subst =, ,$(pair)));/')
constant_checks = $(foreach pair,$(1),grep -q '^  $(word 1,$(subst =, ,$(pair))) *: $(word 2,$(subst =, ,$(pair)));' $(2) &&) true

.PHONY: model model-hazards model-long model-reference model-rate

model: $(foreach name,$(MURPHI_MODELS) $(BANK_VARIANTS),$(MODEL_BUILD)/$(name).log) model-hazards

model-hazards: $(foreach name,$(BANK_HAZARDS),$(MODEL_BUILD)/$(name).fail)

model-long: MODEL_SECONDS = $(MODEL_LONG_SECONDS)
model-long: $(foreach name,$(BANK_LONG),$(MODEL_BUILD)/$(name).log)

# A variant whose constant was not found would check the base model again,
# so every replacement is confirmed.
$(foreach name,$(BANK_VARIANTS) $(BANK_LONG) $(BANK_HAZARDS),$(MODEL_BUILD)/$(name).m): $(MODEL_BUILD)/%.m: model/murphi/bank_pipeline.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(call constant_edits,$($*_SET)) model/murphi/bank_pipeline.m > $@.tmp
	$(call constant_checks,$($*_SET),$@.tmp) || { echo "$*: constant not replaced"; exit 1; }
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

# Stuttering detection also reports a state whose rules all lead back to it.
# A clock rule that is always enabled hides slower stalls, which the models'
# progress and liveness properties catch.
$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A verifier cut off by the time limit fails, like one that finds an error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) ./$< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	grep "states, " $@.run
	mv $@.run $@

# A hazard run passes only when the verifier stops on the expected error
# within the time limit.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) ./$< > $@.run 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$*: verifier exit $$status, expected an error"; exit 1; fi
	grep -q "error(s) found" $@.run || { echo "$*: no error reported"; exit 1; }
	grep -q "$($*_EXPECT)" $@.run || { echo "$*: error differs from '$($*_EXPECT)'"; grep -A2 "error trace for" $@.run; exit 1; }
	grep -A2 "error trace for" $@.run | tail -1
	mv $@.run $@

model-reference:
	cd model && python3 -m pytest -q -p no:cacheprovider test_reference.py

model-rate:
	python3 model/cycle_model.py
