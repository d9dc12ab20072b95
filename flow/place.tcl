# -----------------------------------------------------------------------------
# place.tcl  Timing-driven placement, scan stitch and repair
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/3_pdn.odb
load_liberty
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# =============================================================================
# Bus stations
# =============================================================================
set station_step anchor
source $flow_dir/station_place.tcl

# =============================================================================
# Global placement
# =============================================================================
# The band leaves most rows beside the macros nearly empty, so a target well
# above the average density keeps each unit together near its macros.
set place_density 0.60
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
global_placement \
    -pad_left $place_padding_sites \
    -pad_right $place_padding_sites \
    -timing_driven \
    -routability_driven \
    -density $place_density

set station_step release
source $flow_dir/station_place.tcl

# =============================================================================
# Scan chains
# =============================================================================
source $flow_dir/scan_stitch.tcl

# =============================================================================
# Electrical repair
# =============================================================================
# The scan enable is held at 0 by case analysis, which hides it from
# buffer_ports and repair_design, so the case is lifted while they run.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# =============================================================================
# Setup repair
# =============================================================================
# Sizing and Vt swaps only. The failing paths of the centre fail by logic
# depth with short wires, so buffering gains little here, and a trial pass
# with buffering had not finished one iteration after ten minutes.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_gate_cloning -max_passes 3 -max_iterations 400

# =============================================================================
# Legalization
# =============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build_dir/4_place.odb

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
