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
# Holding the bus stations at their planned places is a trial until a route
# of it closes (runs/bus_stations.rst), so it runs only with STATION_HOLDS=1.
if {$station_holds} {
    set station_step anchor
    source $flow_dir/station_place.tcl
}

# =============================================================================
# Global placement
# =============================================================================
# The band leaves most rows beside the macros nearly empty, so a target well
# above the average density keeps each unit together near its macros.
set place_density 0.60
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites

# Bus budgets (trial)
# The bank ways wander through the centre with slack to spare, so the
# timing-driven placer leaves them alone. A tighter delay on every path into
# and out of the calendar and link macros puts their nets among the ones it
# weights. The budget is lifted again before repair.
set budget_into {}
set budget_from {}
if {$bus_budget_ps > 0} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeram7_2048x39}} continue
        foreach iterm [$inst getITerms] {
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {[[$iterm getMTerm] getName] eq "clk"} {
                lappend budget_from $pin
            } elseif {[$iterm isInputSignal]} {
                lappend budget_into $pin
            }
        }
    }
    set budget_delay [expr {[get_property [get_clocks core_clk] period] - $bus_budget_ps}]
    set_max_delay $budget_delay -to $budget_into
    set_max_delay $budget_delay -from $budget_from
    puts [format "place: bus budget %d ps, %d macro inputs, %d macro clocks" \
        $bus_budget_ps [llength $budget_into] [llength $budget_from]]
    report_worst_slack -max
}

set budget_options {}
if {$bus_budget_ps > 0} {
    set budget_options [list -timing_driven_net_weight_max $bus_budget_weight]
}
global_placement \
    -pad_left $place_padding_sites \
    -pad_right $place_padding_sites \
    -timing_driven \
    {*}$budget_options \
    -routability_driven \
    -density $place_density

if {$bus_budget_ps > 0} {
    unset_path_exceptions -to $budget_into
    unset_path_exceptions -from $budget_from
    report_worst_slack -max
}

if {$station_holds} {
    set station_step release
    source $flow_dir/station_place.tcl
}

# =============================================================================
# Port register groups
# =============================================================================
# Placed freely, the 43 dispatch response registers spread over 95 um of the
# north rows and 16 leaf clusters of the tree, and their clock arrivals over
# 42 ps against the port skew limit of 30 ps (runs/route_retap.rst). Each
# group is gathered into a block of rows at the median of its placed
# registers, which keeps the data wires from the centre as long as before
# on average. Legalization follows in the repair below. Held stations put
# these registers beside their pins instead.
if {!$station_holds} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach {group patterns} $port_register_groups {
        set registers [port_group_registers $patterns]
        set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
        set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
        set x0 [lindex $xs [expr {[llength $xs] / 2}]]
        set y0 [lindex $ys [expr {[llength $ys] / 2}]]
        set pitch [expr {[[[lindex $registers 0] getMaster] getWidth] + 2 * $site_width}]
        set x_start [expr {$x0 - $pitch * $port_group_row_length / 2}]
        set index 0
        foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers] {
            set column [expr {$index % $port_group_row_length}]
            set row [expr {$index / $port_group_row_length}]
            $inst setLocation [expr {$x_start + $column * $pitch}] [expr {$y0 + $row * $row_height}]
            incr index
        }
        puts [format "place: %s group, %d registers gathered at (%.1f, %.1f) um" $group [llength $registers] \
            [expr {$x0 / double([$block getDbUnitsPerMicron])}] [expr {$y0 / double([$block getDbUnitsPerMicron])}]]
    }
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

# =============================================================================
# Setup repair
# =============================================================================
# Sizing and Vt swaps only. The failing paths of the centre fail by logic
# depth with short wires, so buffering gains little here, and a trial pass
# with buffering had not finished one iteration after ten minutes.
detailed_placement
estimate_parasitics -placement
if {$station_holds == 2} {
    write_db $build_dir/4_place_prerepair.odb
    report_worst_slack -max
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout}
}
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
