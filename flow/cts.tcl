# -----------------------------------------------------------------------------
# cts.tcl  Clock tree with SRAM clocks on its leaves
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/4_place.odb
load_liberty
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================
# The tree builder would put the 17 macros on a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the net here
# and hung on the register tree's nearest leaf afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"

# =============================================================================
# Tree
# =============================================================================
# Clock wires are estimated on M5, which has under half the resistance of the
# platform's average clock layer.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels \
    -dont_use_dummy_load

# =============================================================================
# SRAM clock pins back on the leaves
# =============================================================================
# Each pin is driven by a buffer of its own from the nearest leaf net of the
# tree that it came from, a leaf being a buffer output that clocks scan flops.
# The macro then sees the registers' insertion delay plus one buffer, and its
# 25 fF clock pin does not slow the leaf.
proc leaf_nets {root_name} {
    set found {}
    set pending [list [[ord::get_db_block] findNet $root_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master_name]} {
                set clocks_flops 1
            } elseif {[string match BUF* $master_name]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$clocks_flops} {
            lappend found $net
        }
    }
    return $found
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

set macro_clock_buffer BUFx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set leaves_of [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    if {![dict exists $leaves_of $root_name]} {
        dict set leaves_of $root_name [leaf_nets $root_name]
    }
    lassign [$iterm getAvgXY] found macro_x macro_y
    set best ""
    set best_distance 1e18
    foreach net [dict get $leaves_of $root_name] {
        set location [net_driver_location $net]
        if {$location eq ""} continue
        lassign $location x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $root_name]
    }
    set macro [$iterm getInst]
    set name [string map {. _ [ _ ] _ / _} [$macro getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] ${name}_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {round($macro_x + $side * 3 * $dbu)}] [expr {round($macro_y)}]
    $buffer setPlacementStatus PLACED
}

# =============================================================================
# Constraints with the tree
# =============================================================================
# Port budgets follow the mean arrival at the registers, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
estimate_parasitics -placement
repair_clock_nets
report_clock_skew
report_clock_latency

# =============================================================================
# Electrical repair
# =============================================================================
# Setup and hold repair are left out until the tree is balanced. The deepest
# bank paths fail by logic depth that sizing cannot recover, and the gated
# branches leave the macros up to 400 ps from the earliest flops. A setup pass
# of 50 iterations moved WNS from -546 to -428 ps, and a hold pass over the
# 5,000 failing endpoints had not finished after 6 minutes.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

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
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
