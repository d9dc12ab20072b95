# -----------------------------------------------------------------------------
# droute.tcl  Detailed route on the global routes, antenna check
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/6_1_groute.odb
load_liberty
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics

# =============================================================================
# Detailed route
# =============================================================================
# The marker report is written every fifth iteration, so a run that stops
# converging can be read before it ends. The router ends early once no
# marker is left, and DROUTE_ITERATIONS can cap a trial run. The first three
# passes cover the whole die and take about half an hour each on 14 threads
# here; the later ones work only around markers.
set droute_iterations 20
if {[info exists ::env(DROUTE_ITERATIONS)]} {
    set droute_iterations $::env(DROUTE_ITERATIONS)
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
detailed_route \
    -output_drc $build_dir/6_2_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $droute_iterations \
    -verbose 1

# =============================================================================
# Antennas
# =============================================================================
# The kit has no antenna rules and no diode cell, so repair has nothing to
# act on and the check must find no net.
check_antennas -report_file $build_dir/6_2_antenna.rpt

write_db $build_dir/6_route.odb

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
