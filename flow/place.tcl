# -----------------------------------------------------------------------------
# place.tcl  Placement, region holds, scan stitch and repair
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
# Regions and station boxes
# =============================================================================
# With the holds on, station cells are packed into their boxes and fixed,
# and every other cell is pulled into its region after global placement and
# legalized inside it.
if {$place_regions} {
    foreach station_step {groups pack loosen} {
        source $flow_dir/station_place.tcl
    }
}

# =============================================================================
# Global placement
# =============================================================================
# The band leaves most rows beside the macros nearly empty, so a target well
# above the average density keeps each unit together near its macros.
# With the holds on, timing-driven mode is left off. Its virtual repair
# rebuffered all 84,000 driver pins at each of its two passes, about 17
# minutes each on this netlist, and the region pull afterwards moves most of
# what it weighted.
set place_density 0.60
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set timing_options [expr {$place_regions || !$place_timing_driven ? {} : {-timing_driven}}]
global_placement \
    -pad_left $place_padding_sites \
    -pad_right $place_padding_sites \
    {*}$timing_options \
    -routability_driven \
    -density $place_density

if {$place_regions} {
    set station_step hold
    source $flow_dir/station_place.tcl
}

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
if {$place_regions} {
    foreach station_step {adopt hold} {
        source $flow_dir/station_place.tcl
    }
}
write_db $build_dir/4_place_global.odb

# =============================================================================
# Legalization, in fences with the holds on
# =============================================================================
if {$place_regions} {
    foreach station_step {fence pack} {
        source $flow_dir/station_place.tcl
    }
}
detailed_placement
if {$place_regions} {
    set station_step count
    source $flow_dir/station_place.tcl
}

# =============================================================================
# Setup repair
# =============================================================================
# Sizing and Vt swaps only. The failing paths of the centre fail by logic
# depth with short wires, so buffering gains little here, and a trial pass
# with buffering had not finished one iteration after ten minutes.
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_gate_cloning -max_passes 3 -max_iterations 400

# =============================================================================
# Final legalization
# =============================================================================
# Repair removed some buffers, so the holders are looked up again by name,
# and it resized some station cells, so the boxes are packed again. The
# station cells are then freed, so that the detailed placer keeps the
# padding that the placement check asks for around them (DPL-0011 on 87
# fixed cells otherwise), and the fence of their region holds them.
if {$place_regions} {
    foreach station_step {adopt pack free} {
        source $flow_dir/station_place.tcl
    }
}
detailed_placement
optimize_mirroring
if {$place_regions} {
    foreach station_step {count release} {
        source $flow_dir/station_place.tcl
    }
}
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
