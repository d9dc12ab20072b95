# -----------------------------------------------------------------------------
# bench.mk  Bench builds at other bank counts, with assertions
# -----------------------------------------------------------------------------

BENCH_BUILD   ?= build/bench
BENCH_THREADS ?= 4
BENCH_BANKS   ?= 4 8

BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS := $(wildcard rtl/macros/*.sv) tb/bench_cells.sv
BENCH_TB     := tb/canalo_sch_tb_pkg.sv tb/canalo_sch_tb.sv

.PHONY: bench-banks bench-banks-test

# Same flags as the sign-off bench, plus --assert and the bank count
$(BENCH_BUILD)/banks%/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tb/bench.mk
	mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --top-module canalo_sch_tb -DBENCH_BANKS=$* \
	    --Mdir $(@D)/obj -j $(BENCH_THREADS) --output-groups 4 -o ../bench \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }

bench-banks: $(foreach banks,$(BENCH_BANKS),$(BENCH_BUILD)/banks$(banks)/bench)
	python3 tb/run_bench.py --build $(BENCH_BUILD) --banks $(BENCH_BANKS)

# Each stand-in under tests/cases must be judged a failure, and so must a
# bank count that was never built.
BENCH_CASES := $(wildcard tests/cases/bench_*.sh)

bench-banks-test:
	for case in $(BENCH_CASES); do \
	    rm -rf $(BENCH_BUILD)/cases && mkdir -p $(BENCH_BUILD)/cases/banks4; \
	    cp $$case $(BENCH_BUILD)/cases/banks4/bench; \
	    if python3 tb/run_bench.py --build $(BENCH_BUILD)/cases --banks 4 --seconds 3 --only +test=workload; then \
	        echo "not rejected: $$case"; exit 1; \
	    fi; \
	    echo "rejected: $$case"; \
	done
	if python3 tb/run_bench.py --build $(BENCH_BUILD)/cases --banks 6 --only +test=workload; then \
	    echo "not rejected: a missing build"; exit 1; \
	fi
	echo "rejected: a missing build"

# The reset case at the end of run core_reset must reject a ring node that
# forgets an aborted read, so that the next read starts a new access.
RACE_BUILD := $(BENCH_BUILD)/race

.PHONY: bench-race-test

bench-race-test:
	rm -rf $(RACE_BUILD) && mkdir -p $(RACE_BUILD)/rtl $(RACE_BUILD)/banks8
	patch -s -o - rtl/ring_node.sv tests/cases/ring_node_abort_forgotten.patch > $(RACE_BUILD)/rtl/ring_node.sv
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --top-module canalo_sch_tb -DBENCH_BANKS=8 \
	    --Mdir $(RACE_BUILD)/obj -j $(BENCH_THREADS) --output-groups 4 -o ../banks8/bench \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(BENCH_MODELS) $(filter-out rtl/ring_node.sv,$(BENCH_RTL)) $(RACE_BUILD)/rtl/ring_node.sv $(BENCH_TB) \
	    > $(RACE_BUILD)/build.log 2>&1 || { tail -30 $(RACE_BUILD)/build.log; exit 1; }
	if python3 tb/run_bench.py --build $(RACE_BUILD) --banks 8 --only +test=core_reset; then \
	    echo "not rejected: ring_node_abort_forgotten"; exit 1; \
	fi
	grep -q "BENCH FAIL core_reset: core reset acting .* next HORIZON read answered" \
	    "$(RACE_BUILD)/banks8/test=core_reset.log" \
	    || { echo "ring_node_abort_forgotten rejected, but not by the reset case"; exit 1; }
	echo "rejected: ring_node_abort_forgotten"
