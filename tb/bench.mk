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

# A bench built with one module changed by a case under tests/cases must fail
# the named run with the named line. Arguments: case, module file, bank count,
# run, failing line.
define bench_case_rule
$(BENCH_BUILD)/$(1)/banks$(3)/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) tests/cases/$(1).patch tb/bench.mk
	rm -rf $(BENCH_BUILD)/$(1) && mkdir -p $(BENCH_BUILD)/$(1)/rtl $(BENCH_BUILD)/$(1)/banks$(3)
	patch -s -o - $(2) tests/cases/$(1).patch > $(BENCH_BUILD)/$(1)/rtl/$(notdir $(2))
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --x-initial unique --x-assign unique --top-module canalo_sch_tb -DBENCH_BANKS=$(3) \
	    --Mdir $(BENCH_BUILD)/$(1)/obj -j $(BENCH_THREADS) --output-groups 4 -o ../banks$(3)/bench \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    $(BENCH_MODELS) $(filter-out $(2),$(BENCH_RTL)) $(BENCH_BUILD)/$(1)/rtl/$(notdir $(2)) $(BENCH_TB) \
	    > $(BENCH_BUILD)/$(1)/build.log 2>&1 || { tail -30 $(BENCH_BUILD)/$(1)/build.log; exit 1; }

bench-case-$(1): $(BENCH_BUILD)/$(1)/banks$(3)/bench
	if python3 tb/run_bench.py --build $(BENCH_BUILD)/$(1) --banks $(3) --only +test=$(4); then \
	    echo "not rejected: $(1)"; exit 1; \
	fi
	grep -q "BENCH FAIL $(4): $(5)" "$(BENCH_BUILD)/$(1)/banks$(3)/test=$(4).log" \
	    || { echo "$(1) rejected, but not by the expected check"; exit 1; }
	echo "rejected: $(1)"
endef

.PHONY: bench-race-test bench-status-test bench-rate-test bench-case-ring_node_abort_forgotten \
        bench-case-csr_status_spare_bit bench-case-link_room_twelve bench-case-enq_pipe_two_groups_whole

# The reset case at the end of run core_reset must reject a ring node that
# forgets an aborted read, so that the next read starts a new access.
$(eval $(call bench_case_rule,ring_node_abort_forgotten,rtl/ring_node.sv,8,core_reset,core reset acting .* next HORIZON read answered))

bench-race-test: bench-case-ring_node_abort_forgotten

# A STATUS read must show 0 in every bit outside its three fields.
$(eval $(call bench_case_rule,csr_status_spare_bit,rtl/csr.sv,4,limits,STATUS reads 0x[0-9a-f]*. with bits set outside its fields))

bench-status-test: bench-case-csr_status_spare_bit

# The full-rate case must reject 12 link buffer entries with the bitmap port
# given up after two losses, which hold an ingest now and then.
$(eval $(call bench_case_rule,link_room_twelve,rtl/canalo_sch.sv,4,workload,full-rate case below one ingest and one response per cycle))

# The two-group case must reject a stop of the whole class while late
# ingests of that class lie in two groups.
$(eval $(call bench_case_rule,enq_pipe_two_groups_whole,rtl/enq_pipe.sv,8,collide,.*in groups 14 and 15))

bench-rate-test: bench-case-link_room_twelve bench-case-enq_pipe_two_groups_whole
