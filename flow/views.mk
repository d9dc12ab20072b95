# -----------------------------------------------------------------------------
# views.mk  Hand-off views, their checks, port clocks and buses
# -----------------------------------------------------------------------------
VIEWS_DIR  := $(BUILD)/views
CHECK_DIR  := $(BUILD)/check
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef \
              $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib \
              $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
              $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).gds \
              $(VIEWS_DIR)/scan_chains.rpt $(VIEWS_DIR)/scan_chains.txt \
              $(VIEWS_DIR)/bus_plan.tcl $(VIEWS_DIR)/pending \
              $(patsubst runs/%,$(VIEWS_DIR)/runs/%,$(wildcard runs/*.rst runs/*.csv))

VIEWS_TIMING_DB ?= $(BUILD)/7_final.odb
PORT_CLOCK_DB   ?= $(BUILD)/7_final.odb
BUS_DB          ?= $(BUILD)/7_final.odb

.PHONY: views views-test check-views-timing check-views-timing-test \
        check-port-clock check-port-clock-test check-bus check-bus-test

# Run a view step of views.tcl into its log
define run_view
	mkdir -p $(VIEWS_DIR)
	$(1) $(OPENROAD) flow/views.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# =============================================================================
# Hand-off views
# =============================================================================
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD)/7_final.odb flow/views.tcl $(FLOW_COMMON)
	$(call run_view,VIEW=abstract,$(VIEWS_DIR)/abstract.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD)/7_final.odb flow/views.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_view,VIEW=model VIEW_CORNER=$*,$(VIEWS_DIR)/model_$*.log)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD)/7_final.odb flow/views.tcl constraints/$(DESIGN)_%.sdc $(FLOW_COMMON)
	$(call run_view,VIEW=sdc VIEW_MODE=$*,$(VIEWS_DIR)/sdc_$*.log)

# The netlist and SPEF are written beside the final database by its stage
$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/7_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/7_final.v $@

$(VIEWS_DIR)/$(DESIGN).spef: $(BUILD)/7_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/7_final.spef $@

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/7_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Scan chain report and order, written by the placement stage
$(VIEWS_DIR)/scan_chains.%: $(BUILD)/7_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/scan_chains.$* $@

# Bus plan, pending list and run records
$(VIEWS_DIR)/bus_plan.tcl: flow/bus_plan.tcl
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pending: signoff/pending
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/runs/%: runs/%
	mkdir -p $(VIEWS_DIR)/runs
	cp $< $@

# The abstract must refuse a layout with a fabric track left open, and one
# with a supply strap on a fabric track
views-test: $(BUILD)/7_final.odb
	mkdir -p $(CHECK_DIR)
	VIEWS_DB=$(BUILD)/7_final.odb BAD_DB=$(CHECK_DIR)/fabric_unblocked.odb \
	    $(OPENROAD) tests/cases/views_fabric_unblocked.tcl > $(CHECK_DIR)/fabric_unblocked_case.log 2>&1
	if VIEW=abstract VIEWS_DB=$(CHECK_DIR)/fabric_unblocked.odb VIEWS_DIR=$(CHECK_DIR)/fabric_unblocked \
	    $(OPENROAD) flow/views.tcl > $(CHECK_DIR)/fabric_unblocked.log 2>&1; then \
	    echo "the abstract step passed an open fabric track"; exit 1; fi
	grep -q "views: FAIL 1 of .* fabric tracks have no M7 obstruction" $(CHECK_DIR)/fabric_unblocked.log
	VIEWS_DB=$(BUILD)/7_final.odb BAD_DB=$(CHECK_DIR)/strap_on_fabric.odb \
	    $(OPENROAD) tests/cases/views_strap_on_fabric.tcl > $(CHECK_DIR)/strap_on_fabric_case.log 2>&1
	if VIEW=abstract VIEWS_DB=$(CHECK_DIR)/strap_on_fabric.odb VIEWS_DIR=$(CHECK_DIR)/strap_on_fabric \
	    $(OPENROAD) flow/views.tcl > $(CHECK_DIR)/strap_on_fabric.log 2>&1; then \
	    echo "the abstract step passed a supply strap on a fabric track"; exit 1; fi
	grep -q "views: FAIL 1 M7 supply shapes reach fabric tracks, the first VDD at x = " $(CHECK_DIR)/strap_on_fabric.log
	@echo "the abstract step rejected the open fabric track and the strap on a fabric track"

# =============================================================================
# Timing model against the flat block
# =============================================================================
# Each corner is judged in a session of its own, and both always run
check-views-timing: $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	    log=$(CHECK_DIR)/views_timing_$$corner.log; \
	    VIEWS_TIMING_DB=$(VIEWS_TIMING_DB) VIEWS_TIMING_LIB=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    VIEWS_TIMING_CORNER=$$corner $(OPENROAD) scripts/check_views_timing.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^database/,$$p' $$log; \
	    grep -q '^check_views_timing:' $$log || tail -20 $$log; \
	done; \
	exit $$status

# The check must reject a slow model whose disp_rsp_valid rise is 10 ps late,
# and one written with the inputs' driving cell left on
check-views-timing-test: $(VIEWS_DIR)/$(DESIGN)_slow.lib
	mkdir -p $(CHECK_DIR)
	VIEWS_LIB=$< BAD_LIB=$(CHECK_DIR)/arc_altered.lib \
	    $(OPENROAD) tests/cases/views_arc_altered.tcl > $(CHECK_DIR)/arc_altered_case.log 2>&1 \
	    || { cat $(CHECK_DIR)/arc_altered_case.log; exit 1; }
	if VIEWS_TIMING_DB=$(VIEWS_TIMING_DB) VIEWS_TIMING_LIB=$(CHECK_DIR)/arc_altered.lib VIEWS_TIMING_CORNER=slow \
	    $(OPENROAD) scripts/check_views_timing.tcl > $(CHECK_DIR)/arc_altered.log 2>&1; then \
	    echo "check_views_timing passed a clock-to-output arc 10 ps late"; exit 1; fi
	grep '^disp_rsp_valid .* output .* rise .* FAIL' $(CHECK_DIR)/arc_altered.log
	grep -q '^check_views_timing: FAIL 1 of ' $(CHECK_DIR)/arc_altered.log
	VIEWS_DB=$(VIEWS_TIMING_DB) BAD_LIB=$(CHECK_DIR)/driving_cell.lib \
	    $(OPENROAD) tests/cases/views_driving_cell.tcl > $(CHECK_DIR)/driving_cell_case.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/driving_cell_case.log; exit 1; }
	if VIEWS_TIMING_DB=$(VIEWS_TIMING_DB) VIEWS_TIMING_LIB=$(CHECK_DIR)/driving_cell.lib VIEWS_TIMING_CORNER=slow \
	    $(OPENROAD) scripts/check_views_timing.tcl > $(CHECK_DIR)/driving_cell.log 2>&1; then \
	    echo "check_views_timing passed a model written with the driving cell"; exit 1; fi
	grep '^core_clk .* tree_max rise .* FAIL' $(CHECK_DIR)/driving_cell.log
	grep -q '^disp_rsp_valid .* output .* rise .* FAIL' $(CHECK_DIR)/driving_cell.log
	@echo "check_views_timing rejected the altered arc and the driving cell"

# =============================================================================
# Port register clocks
# =============================================================================
# Each corner is judged in a session of its own, and both always run
check-port-clock: $(PORT_CLOCK_DB)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	    log=$(CHECK_DIR)/port_clock_$$corner.log; \
	    PORT_CLOCK_DB=$(PORT_CLOCK_DB) PORT_CLOCK_CORNER=$$corner \
	        $(OPENROAD) scripts/check_port_clock.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^database/,$$p' $$log; \
	    grep -q '^check_port_clock:' $$log || tail -20 $$log; \
	done; \
	exit $$status

# The check must reject delay cells ahead of one port register's clock pin
check-port-clock-test: $(PORT_CLOCK_DB)
	mkdir -p $(CHECK_DIR)
	PORT_CLOCK_DB=$(PORT_CLOCK_DB) BAD_DB=$(CHECK_DIR)/port_clock_delay.odb \
	    $(OPENROAD) tests/cases/port_clock_delay.tcl > $(CHECK_DIR)/port_clock_delay_case.log 2>&1
	if PORT_CLOCK_DB=$(CHECK_DIR)/port_clock_delay.odb PORT_CLOCK_CORNER=slow \
	    $(OPENROAD) scripts/check_port_clock.tcl > $(CHECK_DIR)/port_clock_delay.log 2>&1; then \
	    echo "check_port_clock passed a delayed port register"; exit 1; fi
	register=$$(sed -n 's/^port_clock_delay: //p' $(CHECK_DIR)/port_clock_delay_case.log); \
	grep -q '^current_slot .* FAIL' $(CHECK_DIR)/port_clock_delay.log && \
	grep -qF "latest $$register" $(CHECK_DIR)/port_clock_delay.log
	@echo "check_port_clock rejected the delayed port register"

# =============================================================================
# Bus report
# =============================================================================
check-bus: $(BUS_DB)
	mkdir -p $(CHECK_DIR)
	BUS_DB=$(BUS_DB) $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_report.log 2>&1; \
	    status=$$?; \
	    sed -n '/^database/,$$p' $(CHECK_DIR)/bus_report.log; \
	    grep -q '^check_bus_report:' $(CHECK_DIR)/bus_report.log || tail -20 $(CHECK_DIR)/bus_report.log; \
	    exit $$status

# The check must reject a register cut into a bus way, a segment and a
# branch planned far too short, and a bus net without wires
check-bus-test: $(BUS_DB)
	mkdir -p $(CHECK_DIR)
	BUS_DB=$(BUS_DB) BAD_DB=$(CHECK_DIR)/bus_register_inserted.odb \
	    $(OPENROAD) tests/cases/bus_register_inserted.tcl > $(CHECK_DIR)/bus_register_inserted_case.log 2>&1
	if BUS_DB=$(CHECK_DIR)/bus_register_inserted.odb \
	    $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_register_inserted.log 2>&1; then \
	    echo "check_bus_report passed a register inside a bus way"; exit 1; fi
	grep -A12 '^bank_cmd   g_bank\[2\]' $(CHECK_DIR)/bus_register_inserted.log \
	    | grep -qF '    way through register inserted_register outside the stations'
	if BUS_DB=$(BUS_DB) BUS_PLAN=tests/cases/bus_segment_short.tcl \
	    $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_segment_short.log 2>&1; then \
	    echo "check_bus_report passed a segment planned at 1 um"; exit 1; fi
	test $$(grep -c '^link_data .* first .* FAIL longer than the limit' $(CHECK_DIR)/bus_segment_short.log) -eq 4
	if BUS_DB=$(BUS_DB) BUS_PLAN=tests/cases/bus_branch_short.tcl \
	    $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_branch_short.log 2>&1; then \
	    echo "check_bus_report passed a branch planned at 0 um"; exit 1; fi
	grep '^link_addr ' $(CHECK_DIR)/bus_branch_short.log | grep -F 'g_link[2]' | grep -q 'FAIL longer than the limit'
	! grep '^link_addr ' $(CHECK_DIR)/bus_branch_short.log | grep -vF 'g_link[2]' | grep -q FAIL
	BUS_DB=$(BUS_DB) BAD_DB=$(CHECK_DIR)/bus_wire_removed.odb \
	    $(OPENROAD) tests/cases/bus_wire_removed.tcl > $(CHECK_DIR)/bus_wire_removed_case.log 2>&1
	if BUS_DB=$(CHECK_DIR)/bus_wire_removed.odb \
	    $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_wire_removed.log 2>&1; then \
	    echo "check_bus_report passed an unrouted bus net"; exit 1; fi
	net=$$(sed -n 's/^bus_wire_removed: //p' $(CHECK_DIR)/bus_wire_removed_case.log); \
	grep -qF "    unrouted $$net" $(CHECK_DIR)/bus_wire_removed.log
	@echo "check_bus_report rejected the inserted register, the short segment, the short branch and the unrouted net"
