# -----------------------------------------------------------------------------
# eco.tcl  Post-route setup and hold repair on extracted parasitics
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
# Pins, cell locations and footprints of every net, to find the nets that
# repair touched. A Vt swap keeps the footprint, so the flavour is left out.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/$footprint"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Masters of every instance, to count the swaps
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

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
# Timing before repair
# =============================================================================
load_extracted $build_dir/6_3_eco_before.spef
report_eco "before repair"

# =============================================================================
# Setup by Vt swap
# =============================================================================
# The three Vt flavours of a cell share one layout footprint and pin shapes,
# so a swap changes no wire and the routed database stays clean. Sizing and
# buffering would move cells and reopen detailed routing. The margin covers
# the difference between this extraction and sign-off's.
#
# A swap calls back into the global router, which must be set up for it even
# where no net is routed again: outside an incremental route, a swap on the
# routed database stopped openroad with a segmentation fault.
set before [net_signatures]
set masters_before [instance_masters]
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps \
    -max_passes $eco_setup_passes -max_iterations $eco_setup_iterations
set swapped 0
dict for {name master} [instance_masters] {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
        incr swapped
    }
}
puts "eco: $swapped cells swapped to a faster Vt"
report_eco "after Vt swap"

# =============================================================================
# Hold
# =============================================================================
# Hold buffers are not added on the routed database. In the route of commit
# 937c4db, 96 hold buffers touched 427 nets, and the router's first pass
# over their removed wires climbed past 1.7 million markers (record "Route
# of the restructured select"), so the remaining hold misses are only
# reported here.
global_route -end_incremental -congestion_report_file $build_dir/6_3_congestion.rpt
puts [format "eco: worst hold slack %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1
write_db $build_dir/6_3_eco.odb

# =============================================================================
# Timing after repair
# =============================================================================
load_extracted $build_dir/6_3_eco_after.spef
report_design_area
report_eco "after repair"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
