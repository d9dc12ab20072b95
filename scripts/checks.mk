# -----------------------------------------------------------------------------
# checks.mk  Scan shift and four-state reset simulations
# -----------------------------------------------------------------------------
# BUILD is the flow output folder under test, and RESET_NETLIST the netlist
# of the reset check. NUM_THREADS sets the Verilator build jobs, at most 3.
# Both simulations run on one thread, in the sims folder of BUILD.
BUILD         ?= build/canalo_sch
NUM_THREADS   ?= 3
SIM_DIR       := $(BUILD)/sims
SIM_THREADS   := $(shell echo $$(( $(NUM_THREADS) < 3 ? $(NUM_THREADS) : 3 )))
RESET_NETLIST ?= $(BUILD)/1_synth.v
OPENROAD_ONE  := openroad -no_init -exit -threads 1

.PHONY: check-scan check-scan-test check-reset check-reset-test

# =============================================================================
# Cell models
# =============================================================================
# Functions only, from one corner. Yosys leaves out the clock gate, whose
# model is tb/netlist/icg_cell.v.
SIM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBS    := $(foreach vt,LVT RVT SLVT, \
                   $(SIM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(SIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(SIM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(SIM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(SIM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(SIM_DIR)/cell_models.v: $(SIM_LIBS) scripts/checks.mk
	mkdir -p $(SIM_DIR)
	yosys -q -l $(SIM_DIR)/cell_models.log -p 'read_liberty -ignore_miss_func $(SIM_LIBS); write_verilog -noattr $@'

# =============================================================================
# Scan shift
# =============================================================================
SCAN_SIM := python3 scripts/scan_shift_sim.py --models $(SIM_DIR)/cell_models.v \
                --report $(BUILD)/scan_chains.rpt --order $(BUILD)/scan_chains.txt --threads $(SIM_THREADS)

check-scan: $(BUILD)/4_place.odb $(SIM_DIR)/cell_models.v
	$(SCAN_SIM) --database $(BUILD)/4_place.odb --work $(SIM_DIR)/scan

# The check must reject a chain one flop short and two chains with swapped inputs
check-scan-test: $(BUILD)/4_place.odb $(SIM_DIR)/cell_models.v
	mkdir -p $(SIM_DIR)
	SCAN_DB=$(BUILD)/4_place.odb SCAN_ORDER=$(BUILD)/scan_chains.txt BAD_DB=$(SIM_DIR)/scan_broken_chains.odb \
	    $(OPENROAD_ONE) tests/cases/scan_broken_chains.tcl
	if $(SCAN_SIM) --database $(SIM_DIR)/scan_broken_chains.odb --work $(SIM_DIR)/scan_broken_chains \
	    > $(SIM_DIR)/scan_broken_chains.log 2>&1; then \
	    echo "scan_shift_sim passed broken chains"; exit 1; fi
	grep "scan_shift: FAIL" $(SIM_DIR)/scan_broken_chains.log
	grep -q "scan_shift: FAIL chain 0: .* follows scan_in\[1\]" $(SIM_DIR)/scan_broken_chains.log
	grep -q "scan_shift: FAIL chain 1: .* follows scan_in\[0\]" $(SIM_DIR)/scan_broken_chains.log
	grep -q "scan_shift: FAIL chain 3: .* after [0-9]* cycles" $(SIM_DIR)/scan_broken_chains.log
	grep -q "scan_shift: FAIL 3 of 8 chains" $(SIM_DIR)/scan_broken_chains.log
	@echo "scan_shift_sim rejected the short chain and the swapped pair"

# =============================================================================
# Four-state reset
# =============================================================================
RESET_SIM := python3 scripts/reset_sim.py --models $(SIM_DIR)/cell_models.v

check-reset: $(RESET_NETLIST) $(SIM_DIR)/cell_models.v
	$(RESET_SIM) --netlist $(RESET_NETLIST) --work $(SIM_DIR)/reset

# The check must reject a netlist in which rej_valid is never reset. Its
# rej_valid must be unknown already with the reset held, ahead of any traffic.
check-reset-test: $(RESET_NETLIST) $(SIM_DIR)/cell_models.v
	mkdir -p $(SIM_DIR)
	python3 tests/cases/reset_lost.py $(RESET_NETLIST) $(SIM_DIR)/reset_lost.v --register rej_valid
	if $(RESET_SIM) --netlist $(SIM_DIR)/reset_lost.v --work $(SIM_DIR)/reset_lost \
	    > $(SIM_DIR)/reset_lost.log 2>&1; then \
	    echo "reset_sim passed a netlist without the rej_valid reset"; exit 1; fi
	grep "reset_sim: FAIL" $(SIM_DIR)/reset_lost.log
	grep -q "reset_sim: FAIL rej_valid is unknown .* first with the reset held" $(SIM_DIR)/reset_lost.log
	@echo "reset_sim rejected the netlist without the rej_valid reset"

# =============================================================================
# Bus crossings and station boxes
# =============================================================================
# The bus report must reject a logic cell on a crossing that the receiving
# station does not own, and a station register outside its box. Both cases
# run on BUS_DB, and BUS_LENGTHS=placement lets them run on a placed
# database. The routed cases of the bus report follow in check-bus-test.
BUS_DB      ?= $(BUILD)/7_final.odb
BUS_LENGTHS ?= routed
BUS_CHECKS  := $(BUILD)/check

.PHONY: check-bus-stations-test
check-bus-test: check-bus-stations-test

check-bus-stations-test: $(BUS_DB)
	mkdir -p $(BUS_CHECKS)
	BUS_DB=$(BUS_DB) BAD_DB=$(BUS_CHECKS)/bus_logic_inserted.odb \
	    openroad -no_init -exit tests/cases/bus_logic_inserted.tcl > $(BUS_CHECKS)/bus_logic_inserted_case.log 2>&1 \
	    || { tail -20 $(BUS_CHECKS)/bus_logic_inserted_case.log; exit 1; }
	if BUS_DB=$(BUS_CHECKS)/bus_logic_inserted.odb BUS_LENGTHS=$(BUS_LENGTHS) \
	    openroad -no_init -exit scripts/check_bus_report.tcl > $(BUS_CHECKS)/bus_logic_inserted.log 2>&1; then \
	    echo "check_bus_report passed a logic cell on a crossing"; exit 1; fi
	grep -A12 '^confirm .* confirm>confirm_port ' $(BUS_CHECKS)/bus_logic_inserted.log \
	    | grep -qF '    way through cell inserted_logic (AND2x2_ASAP7_75t_L), not a buffer'
	grep '^confirm .* confirm>confirm_port ' $(BUS_CHECKS)/bus_logic_inserted.log | grep -q 'FAIL.* way outside the stations'
	BUS_DB=$(BUS_DB) BAD_DB=$(BUS_CHECKS)/bus_station_moved.odb \
	    openroad -no_init -exit tests/cases/bus_station_moved.tcl > $(BUS_CHECKS)/bus_station_moved_case.log 2>&1 \
	    || { tail -20 $(BUS_CHECKS)/bus_station_moved_case.log; exit 1; }
	if BUS_DB=$(BUS_CHECKS)/bus_station_moved.odb BUS_LENGTHS=$(BUS_LENGTHS) \
	    openroad -no_init -exit scripts/check_bus_report.tcl > $(BUS_CHECKS)/bus_station_moved.log 2>&1; then \
	    echo "check_bus_report passed a station register outside its box"; exit 1; fi
	register=$$(sed -n 's/^bus_station_moved: //p' $(BUS_CHECKS)/bus_station_moved_case.log); \
	grep -q '^station  *request  *box west_pins .* FAIL outside its box' $(BUS_CHECKS)/bus_station_moved.log && \
	grep -qF "    $$register " $(BUS_CHECKS)/bus_station_moved.log
	@echo "check_bus_report rejected the logic cell on the crossing and the station outside its box"
