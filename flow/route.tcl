# -----------------------------------------------------------------------------
# route.tcl  Global and detailed routing on M1-M7
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/5_cts.odb
load_liberty
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

# =============================================================================
# Global route
# =============================================================================
# The fabric obstructions already take a third of the M7 tracks, so M7 keeps
# the same adjustment as the layers below it.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.25
global_route \
    -congestion_report_file $build_dir/6_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# =============================================================================
# Detailed route
# =============================================================================
# Iterations are capped at 12. On the earlier netlist the first pass took
# 11 GB on 8 threads, and the last iterations of a long run mostly move a
# few markers around.
detailed_route \
    -output_drc $build_dir/6_route_drc.rpt \
    -droute_end_iter 12 \
    -verbose 1

# =============================================================================
# Antennas
# =============================================================================
# The kit has no antenna rules and no diode cell, so repair has nothing to
# act on and the check must find no net.
check_antennas -report_file $build_dir/6_antenna.rpt

write_db $build_dir/6_route.odb

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
