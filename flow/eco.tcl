# -----------------------------------------------------------------------------
# eco.tcl  Post-route timing on extracted parasitics
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/6_route.odb
load_liberty
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

# =============================================================================
# Procedures
# =============================================================================
proc load_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_eco {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

# =============================================================================
# Timing
# =============================================================================
load_extracted $build_dir/6_3_eco.spef
report_eco "routed"

# =============================================================================
# Repair
# =============================================================================
# No repair is made on the routed database for now. A Vt swap of 63 cells
# inside an incremental global route took setup from -21.2 ps to +5.9 ps,
# but the closing global_route -end_incremental left 200 of the swapped
# cells' nets open in the GDS (sign-off LVS), and hold buffers rerouted
# over the whole die climbed past 1.7 million markers (record "Route of
# the restructured select"). The stage extracts and reports the routed
# database as it is.
write_db $build_dir/6_3_eco.odb

# =============================================================================
# Reports
# =============================================================================
report_design_area
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
