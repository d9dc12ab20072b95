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
BANK_VARIANTS := bank_four_flows bank_table_one bank_held_four bank_link_two \
                 bank_through_at_pick bank_visibility bank_visibility_eighteen

# Four flows are the fewest at which a squashed pop carries a head fill, and
# they fit the limit only with one class.
bank_four_flows_SET          := FLOW_COUNT=4 CLASS_COUNT=1
bank_table_one_SET           := TABLE_ENTRIES=1
bank_held_four_SET           := HELD_BUCKETS=4
bank_link_two_SET            := LINK_ENTRIES=2
bank_through_at_pick_SET     := THROUGH_AT_PICK=true
bank_visibility_SET          := WATCHING=true FLOW_COUNT=2
bank_visibility_eighteen_SET := WATCHING=true FLOW_COUNT=2 VISIBILITY=18

# The visibility check with 3 flows and the base model with 3 requests run
# past the limit of make model, so they have a target, a limit and a thread
# count of their own. Run it without -j, because each verifier takes every
# thread.
BANK_LONG := bank_visibility_three bank_visibility_twenty_four bank_requests_three

bank_visibility_three_SET       := WATCHING=true
bank_visibility_twenty_four_SET := WATCHING=true VISIBILITY=24
bank_requests_three_SET         := REQUEST_LIMIT=3
MODEL_LONG_SECONDS              ?= 2400
MODEL_LONG_THREADS              ?= 4

# Hazard runs turn off one design feature each and must fail with the
# message given. A fill taken at any age differs from the right one only
# when a squashed pop carries a fill, which needs 4 flows.
BANK_HAZARDS := bank_no_squash bank_no_undo bank_no_drop bank_fill_any_age \
                bank_no_fill_bypass bank_no_flag_mask bank_no_ingest_hold \
                bank_no_forward bank_no_margin

bank_no_squash_SET         := SQUASH=false
bank_no_squash_EXPECT      := pop confirmed after passing over a bucket that kept its flows
bank_no_undo_SET           := UNDO=false
bank_no_undo_EXPECT        := picked pop neither answered nor undone
# Without the drop, either of two errors is found first, depending on the
# order in which the threads explore.
bank_no_drop_SET           := DROP=false
bank_no_drop_EXPECT        := pop picked a bucket with a provisional pop\|picked pop neither answered nor undone
bank_fill_any_age_SET      := FILL_AGE=false FLOW_COUNT=4 CLASS_COUNT=1
bank_fill_any_age_EXPECT   := head fill of a live pop lost
bank_no_fill_bypass_SET    := FILL_BYPASS=false
bank_no_fill_bypass_EXPECT := pop of a bucket whose head is pending
bank_no_flag_mask_SET      := FLAG_MASK=false
bank_no_flag_mask_EXPECT   := pop of an empty bucket
bank_no_ingest_hold_SET    := INGEST_HOLD=false
bank_no_ingest_hold_EXPECT := ingest picked a bucket with a provisional pop
bank_no_forward_SET        := LINK_FORWARD=false
bank_no_forward_EXPECT     := read of undefined value
bank_no_margin_SET         := HELD_BUCKETS=1 HELD_MARGIN=0
bank_no_margin_EXPECT      := changed bucket with no free held bucket

# Each fault found in the pipeline as specified is kept as a run with the
# base model's fix turned off, and the run must fail.
BANK_FAULTS := bank_through_read

bank_through_read_SET    := THROUGH_BYPASS=false
bank_through_read_EXPECT := bucket count matches the reference

constant_edits = $(foreach pair,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(pair))) *:\).*/\1 $(word 2,$(subst =, ,$(pair)));/')
constant_checks = $(foreach pair,$(1),grep -q '^  $(word 1,$(subst =, ,$(pair))) *: $(word 2,$(subst =, ,$(pair)));' $(2) &&) true

.PHONY: model model-hazards model-long model-reference model-rate

model: $(foreach name,$(MURPHI_MODELS) $(BANK_VARIANTS),$(MODEL_BUILD)/$(name).log) model-hazards

model-hazards: $(foreach name,$(BANK_HAZARDS) $(BANK_FAULTS),$(MODEL_BUILD)/$(name).fail)

model-long: MODEL_SECONDS = $(MODEL_LONG_SECONDS)
model-long: MODEL_THREADS = $(MODEL_LONG_THREADS)
model-long: $(foreach name,$(BANK_LONG),$(MODEL_BUILD)/$(name).log)

# A variant whose constant was not found would check the base model again,
# so every replacement is confirmed.
$(foreach name,$(BANK_VARIANTS) $(BANK_LONG) $(BANK_HAZARDS) $(BANK_FAULTS),$(MODEL_BUILD)/$(name).m): $(MODEL_BUILD)/%.m: model/murphi/bank_pipeline.m model/model.mk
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
	timeout $(MODEL_SECONDS) $(abspath $<) > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q "No error found" $@.run
	grep "states, " $@.run
	mv $@.run $@

# A hazard run passes only when the verifier stops on the expected error
# within the time limit.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) $(abspath $<) > $@.run 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$*: verifier exit $$status, expected an error"; exit 1; fi
	grep -q "error(s) found" $@.run || { echo "$*: no error reported"; exit 1; }
	grep -q "$($*_EXPECT)" $@.run || { echo "$*: error differs from '$($*_EXPECT)'"; grep -A2 "error trace for" $@.run; exit 1; }
	grep -A2 "error trace for" $@.run | tail -1
	mv $@.run $@

model-reference:
	cd model && python3 -m pytest -q -p no:cacheprovider test_reference.py

model-rate:
	python3 model/cycle_model.py
