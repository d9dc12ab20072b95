# -----------------------------------------------------------------------------
# station_regions_repair.tcl  Setup repair of the STATION_HOLDS=2 trial in a
#                             session of its own
# -----------------------------------------------------------------------------
# The placement stage of the trial stops on the resizer's journal assertion
# (commitEco) at its first setup move, after writing 4_place_prerepair.odb.
# This script takes that database and repeats the stage's repair and
# legalization, with buffer removal left out, and writes 4_place.odb.
# Run: BUILD_DIR=<trial build folder> NUM_THREADS=4 openroad -no_init -exit \
#      scripts/trials/station_regions_repair.tcl   (runs/bus_stations.rst, section 4)
set flow_dir flow
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/4_place_prerepair.odb
load_liberty
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 3 -max_iterations 400
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_place.odb

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -to [get_pins ing_ready\$_SDFF_PP0_/D] -fields {fanout}
