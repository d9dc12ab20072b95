# -----------------------------------------------------------------------------
# views.mk  Hand-off views, port clock and bus checks
# -----------------------------------------------------------------------------
VIEWS_DIR  := $(BUILD)/views
CHECK_DIR  := $(BUILD)/check
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef \
              $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib \
              $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc \
              $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).gds

PORT_CLOCK_DB ?= $(BUILD)/7_final.odb
BUS_DB        ?= $(BUILD)/7_final.odb

.PHONY: views views-test check-port-clock check-port-clock-test check-bus check-bus-test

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

# The SPEF is written beside the final database by the same stage
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD)/7_final.odb flow/views.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_view,VIEW=model VIEW_CORNER=$*,$(VIEWS_DIR)/model_$*.log)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD)/7_final.odb flow/views.tcl constraints/$(DESIGN)_%.sdc $(FLOW_COMMON)
	$(call run_view,VIEW=sdc VIEW_MODE=$*,$(VIEWS_DIR)/sdc_$*.log)

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/7_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/7_final.v $@

$(VIEWS_DIR)/$(DESIGN).spef: $(BUILD)/7_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/7_final.spef $@

$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/7_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The abstract must refuse a layout with a fabric track left open
views-test: $(BUILD)/7_final.odb
	mkdir -p $(CHECK_DIR)
	VIEWS_DB=$(BUILD)/7_final.odb BAD_DB=$(CHECK_DIR)/fabric_unblocked.odb \
	    $(OPENROAD) tests/cases/views_fabric_unblocked.tcl > $(CHECK_DIR)/fabric_unblocked_case.log 2>&1
	if VIEW=abstract VIEWS_DB=$(CHECK_DIR)/fabric_unblocked.odb VIEWS_DIR=$(CHECK_DIR)/fabric_unblocked \
	    $(OPENROAD) flow/views.tcl > $(CHECK_DIR)/fabric_unblocked.log 2>&1; then \
	    echo "the abstract step passed an open fabric track"; exit 1; fi
	grep -q "views: FAIL 1 of .* fabric tracks have no M7 obstruction" $(CHECK_DIR)/fabric_unblocked.log
	@echo "the abstract step rejected the open fabric track"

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

# The check must reject a bus net without wires and a segment planned far
# too short
check-bus-test: $(BUS_DB)
	mkdir -p $(CHECK_DIR)
	BUS_DB=$(BUS_DB) BAD_DB=$(CHECK_DIR)/bus_wire_removed.odb \
	    $(OPENROAD) tests/cases/bus_wire_removed.tcl > $(CHECK_DIR)/bus_wire_removed_case.log 2>&1
	if BUS_DB=$(CHECK_DIR)/bus_wire_removed.odb \
	    $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_wire_removed.log 2>&1; then \
	    echo "check_bus_report passed an unrouted bus net"; exit 1; fi
	net=$$(sed -n 's/^bus_wire_removed: //p' $(CHECK_DIR)/bus_wire_removed_case.log); \
	grep -qF "    unrouted $$net" $(CHECK_DIR)/bus_wire_removed.log
	if BUS_DB=$(BUS_DB) BUS_PLAN=tests/cases/bus_segment_short.tcl \
	    $(OPENROAD) scripts/check_bus_report.tcl > $(CHECK_DIR)/bus_segment_short.log 2>&1; then \
	    echo "check_bus_report passed a segment planned at 1 um"; exit 1; fi
	grep -q '^now_slot .* first .* FAIL longer than the limit' $(CHECK_DIR)/bus_segment_short.log
	@echo "check_bus_report rejected the unrouted net and the short segment"
