# -----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of canalo_sch
# -----------------------------------------------------------------------------
SHELL               := /bin/bash
DESIGN              := canalo_sch
BUILD               := build/$(DESIGN)
CALENDAR_BANKS      ?= 4
NUM_THREADS         ?= 12
PLACE_REGIONS       ?= 0
PLACE_TIMING_DRIVEN ?= 1
export CALENDAR_BANKS NUM_THREADS PLACE_REGIONS PLACE_TIMING_DRIVEN

.PHONY: all bench mutants coverage ci signoff signoff-early model views clean

all: final

# Stage fragments
include flow/synth.mk
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
-include model/model.mk
include tb/bench.mk
include formal/formal.mk

# Function checks
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/$(DESIGN).toml --only coverage --out build/signoff/coverage

# Continuous integration
ci:
	scripts/ci_steps.sh

# Sign-off
signoff-early: $(BUILD)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/4_place.odb --out build/signoff/early

signoff: final views
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN)
	scripts/own_checks.sh

clean:
	rm -rf build/$(DESIGN) build/signoff
