# -----------------------------------------------------------------------------
# eco.tcl  Post-route repair of slew and hold on extracted parasitics
# -----------------------------------------------------------------------------
# Routed wires raise slews and shift hold past what global-route parasitics
# showed: on the frozen netlist 71 pins ended over the 320 ps slew limit and
# three link macro enables missed hold by up to 8.4 ps at FF after routing
# (runs/route_frozen.rst). This stage extracts the routed database, repairs
# slew and capacitance on placement estimates and hold on the extracted
# parasitics, legalizes the new cells,
# removes the wires of every net whose pins changed or moved, and routes
# those nets again. Setup is not repaired here (see groute.tcl).
#
# The stage is a trial: 7_final.odb is still made from 6_route.odb. Its
# router starts with a pass over the whole die: on the first route's
# database, on 4 threads, it reached a tenth of the die in 6 minutes and had
# not reached a fifth after 23, when the trial was stopped.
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
# Pins and cell locations of every net, to find the nets that repair touched
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc load_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# =============================================================================
# Timing before repair
# =============================================================================
load_extracted $build_dir/6_3_eco_before.spef
puts "eco: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# =============================================================================
# Repair
# =============================================================================
# With only the extracted parasitics loaded, repair_design falls back to
# wire-load models (EST-0027) and, in a trial on the first route's database,
# saw 3 of the 71 pins over the slew limit. It therefore works on placement
# estimates with the margin of the earlier stages, and hold repair on the
# extracted parasitics read again.
set before [net_signatures]
global_route -start_incremental
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
set_case_analysis 0 [get_ports $scan_enable_port]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_3_eco_before.spef
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 1
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose

# Wires of changed nets are removed so that the router connects them again
set after [net_signatures]
set dirty 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr dirty
}
puts "eco: $dirty nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/6_3_congestion.rpt

# =============================================================================
# Detailed route of the changed nets
# =============================================================================
# ECO_DROUTE_ITERATIONS can cap a trial run.
if {[info exists ::env(ECO_DROUTE_ITERATIONS)]} {
    set droute_iterations_eco $::env(ECO_DROUTE_ITERATIONS)
}
detailed_route \
    -output_drc $build_dir/6_3_route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $droute_iterations_eco \
    -verbose 1
check_antennas -report_file $build_dir/6_3_antenna.rpt
global_connect
write_db $build_dir/6_3_eco.odb

# =============================================================================
# Timing after repair
# =============================================================================
load_extracted $build_dir/6_3_eco_after.spef
puts "eco: after repair"
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
