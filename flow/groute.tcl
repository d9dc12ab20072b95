# -----------------------------------------------------------------------------
# groute.tcl  Global route on M2-M7, repair on global-route parasitics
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
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set_wire_rc -clock -layer M5
source $flow_dir/macro_hold.tcl
set_macro_hold_margin

# =============================================================================
# Global route
# =============================================================================
# With 0.25 on every layer the frozen netlist's global route used M2 19.6%,
# M3 20.9% and M4 to M7 1 to 12%, and the first detailed-routing pass left
# 24,732 markers, 14,000 of them on M2 (end-of-line keep-outs, shorts and
# spacing beside the dense centre's pins). M2 and M3 are derated further so
# that global route lifts more wire onto the nearly empty upper layers and
# leaves M2 to pin access. The fabric obstructions already take a third of
# the M7 tracks, so M7 keeps the same adjustment as M4 to M6.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$signal_layer_max 0.25
pin_access
global_route \
    -congestion_report_file $build_dir/6_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
puts "groute: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# =============================================================================
# Repair on global-route parasitics
# =============================================================================
# Routed wires are longer than the placement estimates, which took 37 ps of
# hold back on the 63ec7db netlist and 31 ps of setup on the second route
# (tree stage -52.9 ps, global route -83.8 ps). Inside one incremental route:
# slew and capacitance first, then setup by sizing on the global-route
# parasitics, then hold at both corners with the HB delay cells freed, so
# that hold repair sees the resized cells (the other order left hold at
# -6.5 ps in a trial, runs/route_retap.rst). The moved cells are legalized
# and rerouted incrementally. An earlier openroad stopped on a database
# journal assertion (commitEco) in setup repair after global route; this one
# does not, inside the incremental block.
set hold_margin_ps      10
set hold_buffer_percent 5
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
set_case_analysis 0 [get_ports $scan_enable_port]
puts "groute: before setup repair"
report_worst_slack -max
report_tns
repair_timing -setup -skip_buffer_removal {*}$groute_setup_repair_args
puts "groute: after setup repair"
report_worst_slack -max
report_tns
report_worst_slack -min
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent -allow_setup_violations
set_dont_use $dont_use_cells

# Legalization and reroute
# detailed_placement puts back the row orientation of the 27,031 cells that
# tree repair mirrored, which moves their pins, and the incremental router
# then reroutes every net on them alone and without negotiation (23,512 nets
# after the first round). In the dense centre some took long detours, 104 to
# 324 um for one net behind u_enq_pipe.e5_valid, and setup fell from -80 ps
# to -217 ps. Mirroring again restores the orientations, so that only the
# nets of new, resized or moved cells are rerouted (1,345).
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build_dir/6_1_congestion_repair.rpt

# Buffer removal is left out of setup repair here. With it, on this
# netlist, the incremental router stopped in the first pass with
# GRT-0228 (edge usage 65535 against a limit of 3300), an underflow of its
# usage count.

# Second round on the new routes
# Inside the incremental block the nets that repair touched are estimated
# from placement, and once routed they took the restructured select's trial
# from -37.9 ps back to -114.6 ps (hold repair allowed to cost setup there).
# A second round on the routed parasitics, with hold repair that keeps
# setup, ended that trial at -55.7 ps, TNS -0.37 ns and hold +10.0 ps.
estimate_parasitics -global_routing
puts "groute: second round"
report_worst_slack -max
report_tns
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -max_passes 2
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build_dir/6_1_congestion_second.rpt

# Third round: slew and capacitance on the final global routes
# The route of commit 937c4db left this stage with 115 slew misses on its
# own global-route parasitics (up to 726 ps against 320 ps, a BUFx2 driving
# 13 loads 60 um away, place13792), and 103 of them stayed at extraction:
# the first round's repair_design came before setup and hold repair and the
# rerouting of their nets, and nothing checked the design rules after them.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build_dir/6_1_congestion_drv.rpt
global_connect

write_db $build_dir/6_1_groute.odb

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 3
report_checks -path_delay min -corner fast -group_path_count 3
