# -----------------------------------------------------------------------------
# flow.mk  Physical stages from floorplan to GDS
# -----------------------------------------------------------------------------
PHYS_THREADS   ?= $(NUM_THREADS)
OPENROAD       := BUILD_DIR=$(BUILD) NUM_THREADS=$(PHYS_THREADS) openroad -no_init -exit
KLAYOUT        := klayout -zz
FLOW_COMMON    := flow/config.tcl flow/lib.tcl

# Run a stage script into its log, and show the log's end when it fails
define run_stage
	mkdir -p $(BUILD)
	$(OPENROAD) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

.PHONY: floorplan pdn place cts groute route eco final gds placed-image layout-image check-floorplan check-floorplan-test check-slvt check-slvt-test

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
groute:    $(BUILD)/6_1_groute.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/6_3_eco.odb
final:     $(BUILD)/7_final.gds
gds:       $(BUILD)/7_final.gds

# =============================================================================
# Stages
# =============================================================================
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/bus_plan.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,flow/pdn.tcl,$(BUILD)/3_pdn.log)

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb flow/place.tcl flow/station_place.tcl flow/bus_plan.tcl flow/scan_stitch.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/place.tcl,$(BUILD)/4_place.log)

$(BUILD)/5_1_cts_tree.odb: $(BUILD)/4_place.odb flow/cts.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/cts.tcl,$(BUILD)/5_1_cts_tree.log)

$(BUILD)/5_cts.odb: $(BUILD)/5_1_cts_tree.odb flow/cts_repair.tcl flow/macro_hold.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/cts_repair.tcl,$(BUILD)/5_cts.log)

$(BUILD)/6_1_groute.odb: $(BUILD)/5_cts.odb flow/groute.tcl flow/macro_hold.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/groute.tcl,$(BUILD)/6_1_groute.log)

$(BUILD)/6_route.odb: $(BUILD)/6_1_groute.odb flow/droute.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/droute.tcl,$(BUILD)/6_2_droute.log)

$(BUILD)/6_route.spef: $(BUILD)/6_route.odb flow/extract.tcl $(FLOW_COMMON)
	$(call run_stage,flow/extract.tcl,$(BUILD)/6_2_extract.log)

$(BUILD)/6_3_eco.odb: $(BUILD)/6_route.odb $(BUILD)/6_route.spef flow/eco.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/eco.tcl,$(BUILD)/6_3_eco.log)

$(BUILD)/7_final.odb: $(BUILD)/6_3_eco.odb flow/finish.tcl constraints/$(DESIGN)_func.sdc $(FLOW_COMMON)
	$(call run_stage,flow/finish.tcl,$(BUILD)/7_final.log)

# =============================================================================
# Stream out
# =============================================================================
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/7_final.gds: $(BUILD)/7_final.odb flow/stream.py
	$(KLAYOUT) -r flow/stream.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(BUILD)/7_final.def \
	    -rd design=$(DESIGN) \
	    -rd lef_files="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" \
	    -rd allow_empty="fake.*" \
	    -rd out_file=$@ > $(BUILD)/7_stream.log 2>&1 || { tail -20 $(BUILD)/7_stream.log; exit 1; }

# =============================================================================
# Pictures
# =============================================================================
# The placed database has no DEF of its own, so one is written for the picture
placed-image: $(BUILD)/4_place.odb flow/layout_image.py
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/4_place.odb $(BUILD)/4_place.def | $(OPENROAD) /dev/stdin > $(BUILD)/4_place_def.log 2>&1
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -r flow/layout_image.py \
	    -rd def_file=$(BUILD)/4_place.def \
	    -rd lef_files="$(GDS_LEFS)" \
	    -rd view=placed \
	    -rd out_file=runs/canalo_sch_placed.png

layout-image: $(BUILD)/7_final.gds flow/layout_image.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -r flow/layout_image.py \
	    -rd def_file=$(BUILD)/7_final.def \
	    -rd lef_files="$(GDS_LEFS)" \
	    -rd view=routed \
	    -rd out_file=runs/canalo_sch_layout.png

# =============================================================================
# Floorplan check
# =============================================================================
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database with a dispatch pin moved to the east edge
check-floorplan-test: $(BUILD)/4_place.odb
	FLOORPLAN_DB=$(BUILD)/4_place.odb BAD_DB=$(BUILD)/check/pin_moved.odb \
	    $(OPENROAD) tests/cases/floorplan_pin_moved.tcl
	if FLOORPLAN_DB=$(BUILD)/check/pin_moved.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/check/pin_moved.log 2>&1; then \
	    echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	grep -q "FAIL pins_dispatch_response" $(BUILD)/check/pin_moved.log
	@echo "check_floorplan rejected the moved pin"

# =============================================================================
# SLVT share check
# =============================================================================
# The ECO stage swaps cells to SLVT after the route, so the share is taken on
# the final database. CI, which stops at placement, names the placed one.
SLVT_DB ?= $(BUILD)/7_final.odb

check-slvt: $(SLVT_DB)
	SLVT_DB=$(SLVT_DB) $(OPENROAD) scripts/check_slvt.tcl

# The check must reject a database whose cells were all swapped to SLVT
check-slvt-test: $(SLVT_DB)
	mkdir -p $(BUILD)/check
	SLVT_DB=$(SLVT_DB) BAD_DB=$(BUILD)/check/slvt_overuse.odb \
	    $(OPENROAD) tests/cases/slvt_overuse.tcl
	if SLVT_DB=$(BUILD)/check/slvt_overuse.odb $(OPENROAD) scripts/check_slvt.tcl \
	    > $(BUILD)/check/slvt_overuse.log 2>&1; then \
	    echo "check_slvt passed a database that is all SLVT"; exit 1; fi
	grep -q "check_slvt: FAIL" $(BUILD)/check/slvt_overuse.log
	@echo "check_slvt rejected the all-SLVT database"

# =============================================================================
# Database wires in the GDS
# =============================================================================
# Every wire shape of the database, as its own path iterator draws it, must
# lie inside the GDS. Sign-off's gds/wires item once disagreed with the
# stream on three short segments (record "Route with the post-route Vt swap")
WIRE_SHAPES := $(BUILD)/check/wire_shapes.txt

$(WIRE_SHAPES): $(BUILD)/7_final.odb scripts/dump_wire_shapes.py
	mkdir -p $(BUILD)/check
	openroad -python -no_init scripts/dump_wire_shapes.py $(BUILD)/7_final.odb $@ > $(BUILD)/check/wire_shapes.log 2>&1 \
	    || { tail -5 $(BUILD)/check/wire_shapes.log; exit 1; }

.PHONY: check-gds-wires check-gds-wires-test
check-gds-wires: $(BUILD)/7_final.gds $(WIRE_SHAPES)
	$(KLAYOUT) -r scripts/check_gds_wires.py -rd gds_file=$(BUILD)/7_final.gds \
	    -rd shapes_file=$(WIRE_SHAPES) -rd design=$(DESIGN)

# The check must reject a GDS with a window cut out of one M2 wire, and
# count as missing each piece of database wire that the window covers
check-gds-wires-test: $(BUILD)/7_final.gds $(WIRE_SHAPES)
	$(KLAYOUT) -r tests/cases/gds_wire_removed.py -rd gds_file=$(BUILD)/7_final.gds \
	    -rd shapes_file=$(WIRE_SHAPES) -rd design=$(DESIGN) -rd out_file=$(BUILD)/check/wire_removed.gds \
	    > $(BUILD)/check/wire_removed_case.log 2>&1 || { cat $(BUILD)/check/wire_removed_case.log; exit 1; }
	cat $(BUILD)/check/wire_removed_case.log
	if $(KLAYOUT) -r scripts/check_gds_wires.py -rd gds_file=$(BUILD)/check/wire_removed.gds \
	    -rd shapes_file=$(WIRE_SHAPES) -rd design=$(DESIGN) > $(BUILD)/check/wire_removed.log 2>&1; then \
	    echo "check_gds_wires passed a GDS with a wire cut"; exit 1; fi
	pieces=$$(sed -n 's/^gds_wire_removed: M2 cut at .*, \([0-9][0-9]*\) pieces of database wires$$/\1/p' \
	    $(BUILD)/check/wire_removed_case.log); \
	test -n "$$pieces" && test "$$pieces" -ge 1 && \
	grep -q "FAIL $$pieces pieces of database wires missing" $(BUILD)/check/wire_removed.log
	@echo "check_gds_wires rejected the cut wire"
