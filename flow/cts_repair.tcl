# -----------------------------------------------------------------------------
# cts_repair.tcl  Hold and setup repair on the built tree
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

# The repair runs in a session of its own on the saved tree. In the session
# that built the tree, repair_timing -setup stopped twice on a database
# journal assertion (commitEco) at its first move, on two of three trees of
# one placement; from the saved database the same repair ran.
read_db $build_dir/5_1_cts_tree.odb
load_liberty
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_wire_rc -clock -layer M5
source $flow_dir/macro_hold.tcl
set_macro_hold_margin

# =============================================================================
# Setup repair
# =============================================================================
# None on the tree. On the tree of commit d71ef0c, repair_timing -setup
# stopped on a database journal assertion (commitEco) at its first move,
# after the hold repair and alone in a fresh session, with and without
# buffer removal. Setup is repaired at global route.

# =============================================================================
# Hold repair
# =============================================================================
# Both corners are loaded, so hold is repaired at FF and SS together. The HB
# delay cells are freed for this step only.
set hold_margin_ps      10
set hold_buffer_percent 15
detailed_placement
estimate_parasitics -placement
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -allow_setup_violations
set_dont_use $dont_use_cells

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build_dir/5_cts.odb

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_regions "end of stage"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
