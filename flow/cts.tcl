# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, gate balancing and post-tree repair
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/4_place.odb
load_liberty
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_dont_use $dont_use_cells
set_placement_padding -global -left $place_padding_sites -right $place_padding_sites
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port group registers, found while every register is still clocked
set port_group_of [dict create]
foreach {group patterns} $port_register_groups {
    foreach inst [port_group_registers $patterns] {
        dict set port_group_of [$inst getName] ${group}_ports
    }
}

# =============================================================================
# Procedures
# =============================================================================
# Clock nets below a net, through the buffers of the tree
proc tree_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# Register clock pins on a list of nets
proc net_flops {nets} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc net_load_location {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Late arrival of the rising edge at an instance pin in ps, worst over the
# corners. The fall would count half a period as well.
proc iterm_arrival_ps {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [expr {[$path arrival] * 1e12}]
}

# Arrival at the driver of a tree net. The clock port's net has no driving
# instance and gets none, because its wire from the die edge is not in the
# arrival and it must never be a tap.
proc net_arrival_ps {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [iterm_arrival_ps $iterm]
        }
    }
    return ""
}

proc mean {values} {
    if {![llength $values]} {
        return 0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_arrival_ps {iterms} {
    set times {}
    foreach iterm $iterms {
        set time [iterm_arrival_ps $iterm]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [mean $times]
}

proc refresh_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# A new clock buffer 2 um up and right of a tree net's driver
proc place_beside_driver {buffer tap_net} {
    lassign [net_driver_location $tap_net] x y
    set offset [expr {round(2 * $::dbu)}]
    $buffer setLocation [expr {$x + $offset}] [expr {$y + $offset}]
    $buffer setPlacementStatus PLACED
}

# Tree net nearest a target arrival, each micron from the net's driver
# counting as ps_per_um of error
proc best_tap {tap_arrival x y target {ps_per_um 1.0}} {
    set best ""
    set best_cost 1e18
    dict for {name arrival} $tap_arrival {
        lassign [net_driver_location [[ord::get_db_block] findNet $name]] net_x net_y
        set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($::dbu)}]
        set cost [expr {abs($arrival - $target) + $ps_per_um * $distance}]
        if {$cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    return $best
}

# =============================================================================
# Clock gates
# =============================================================================
# Every gate becomes an SLVT ICGx4, which has the same 2.06 fF clock pin.
# The x4 gate holds its delay if a gated net gets many sinks without a root
# buffer (23 fF: 66 ps against 167 ps at SS). The gate is clocked ahead of
# the registers by its subtree, so an enable path has that much less time,
# and the RVT gate's 84 ps of setup made the fetched-set gate's enable the
# worst path of the tree stage (-112.8 ps); the SLVT gate took 31 ps off it.
set gates {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match ICG* $master_name]} continue
    lappend gates $inst
    $inst swapMaster [[ord::get_db] findMaster [regsub {^ICGx[0-9]+_ASAP7_75t_[A-Z]+$} $master_name ICGx4_ASAP7_75t_SL]]
}
puts "cts: [llength $gates] clock gates, now ICGx4 SLVT"

# =============================================================================
# Macro clock pins off the tree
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
# The tree builder treats a clock gate like a macro and puts every gate of
# core_clk on a separate sparse tree. To set the gated registers' arrival
# directly, the gate clock pins are taken off core_clk, each gated net is
# built as a root of its own, and the gates are hung on the register tree
# afterwards at the depth that matches their subtree's latency.
set gate_clock_pins {}
set gated_names {}
foreach inst $gates {
    set iterm [$inst findITerm CLK]
    lappend gate_clock_pins [list $iterm [[$iterm getNet] getName]]
    lappend gated_names [[[$inst findITerm GCLK] getNet] getName]
    $iterm disconnect
}

# =============================================================================
# Regional branches
# =============================================================================
# Built as one tree, core_clk reached the bank channels' registers 50 to
# 60 ps after the centre's, a third of it in the long leaf clusters of the
# narrow channels (runs/route_retap.rst), and bank reads into the centre
# lost that as skew. The ungated registers of each region outside the centre
# are moved onto a branch net with a root buffer of its own at their
# centroid. Each branch is built as a tree alone, over its region only, and
# hung on the centre's tree like the gates, at the tap whose arrival plus the
# branch's latency meets the centre registers' mean.
#
# A port register group gets a branch of its own in the same way, so that
# its registers share one small subtree.
set regions [floorplan_regions]
set branch_sinks [dict create]
foreach iterm [[$block findNet core_clk] getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set region [region_of $regions $x $y]
    if {[dict exists $port_group_of [$inst getName]]} {
        dict lappend branch_sinks [dict get $port_group_of [$inst getName]] $iterm
    } elseif {$region in $clock_branch_regions} {
        dict lappend branch_sinks $region $iterm
    }
}

set branches {}
dict for {region iterms} $branch_sinks {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_branch_buffer] core_clk_${region}_root]
    set net [odb::dbNet_create $block core_clk_${region}]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $root setLocation [expr {round($x_sum / [llength $iterms])}] [expr {round($y_sum / [llength $iterms])}]
    $root setPlacementStatus PLACED
    lappend branches [list $region $root [$net getName]]
    puts "cts: branch $region, [llength $iterms] registers"
}
set branch_names [lmap entry $branches {lindex $entry 2}]

# The net names are joined into one string because the tree builder splits
# its argument on spaces, and a list would add escapes to the bracketed names.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -clk_nets [join [concat {core_clk ring_clk} $gated_names $branch_names] " "] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -dont_use_dummy_load

# =============================================================================
# Clock gates on the register tree
# =============================================================================
# Subtree latency is measured from a probe clock on the gate clock pins,
# with a 30 ps edge like that of a tree net. Each gate then moves to the
# tree net whose arrival plus that latency comes nearest the mean of the
# ungated registers.
set_propagated_clock [all_clocks]
set probe_pins [lmap entry $gate_clock_pins {sta::find_pin "[[[lindex $entry 0] getInst] getName]/CLK"}]
create_clock -name gate_probe -period 1111 $probe_pins
set_clock_transition 30 [get_clocks gate_probe]
set_propagated_clock [get_clocks gate_probe]
refresh_timing

set root_names [lsort -unique [lmap entry [concat $gate_clock_pins $macro_clock_pins] {lindex $entry 1}]]
set register_latency [dict create]
set tap_arrival [dict create]
foreach root_name $root_names {
    set nets [tree_nets [$block findNet $root_name]]
    dict set register_latency $root_name [mean_arrival_ps [net_flops $nets]]
    set arrivals [dict create]
    foreach net $nets {
        set arrival [net_arrival_ps $net]
        if {$arrival ne ""} {
            dict set arrivals [$net getName] $arrival
        }
    }
    dict set tap_arrival $root_name $arrivals
}

set subtree_latency [dict create]
foreach entry $gate_clock_pins {
    set gate [[lindex $entry 0] getInst]
    set flops [net_flops [tree_nets [[$gate findITerm GCLK] getNet]]]
    dict set subtree_latency [$gate getName] [mean_arrival_ps $flops]
}
delete_clock [get_clocks gate_probe]
refresh_timing
set register_arrivals [lsearch -all -inline -not [lmap iterm [net_flops [tree_nets [$block findNet core_clk]]] {iterm_arrival_ps $iterm}] {}]
puts [format "cts: tree alone, ungated registers %6.1f to %6.1f ps" \
    [tcl::mathfunc::min 1e9 {*}$register_arrivals] [tcl::mathfunc::max 0 {*}$register_arrivals]]

foreach entry $gate_clock_pins {
    lassign $entry iterm root_name
    set gate [$iterm getInst]
    set target [expr {[dict get $register_latency $root_name] - [dict get $subtree_latency [$gate getName]]}]
    lassign [$gate getLocation] x y
    set best [best_tap [dict get $tap_arrival $root_name] $x $y $target]
    $iterm connect [$block findNet $best]
    puts [format "cts: gate  %-48s subtree %6.1f ps, target %6.1f ps, tap %s at %6.1f ps" \
        [$gate getName] [dict get $subtree_latency [$gate getName]] $target $best \
        [dict get $tap_arrival $root_name $best]]
}

# =============================================================================
# Regional branches on the centre tree
# =============================================================================
# After the tree is built, each branch's own root buffer is removed and a
# head buffer beside the driver of the centre tree net it taps drives the
# branch net, and with it the long wire out to the tree builder's root
# buffer of the region. Tapped at the centre's root net, the branches still
# came 60 to 70 ps after the centre's registers in a trial, so the centre is
# delayed by whole buffer stages behind its root until it is no longer
# earlier than the latest branch. The heads are then moved by measured
# arrival, like the macro pins below, until each region's mean register
# arrival is within the tolerance of the centre's.
#
# The stage count is a ceiling, not a setting. With at most three stages the
# north and south row branches of commit 3b6ce68 (1,665 and 2,386
# registers) stayed 43 ps behind the centre, and the routed find and select
# paths from those rows into the centre lost 56 to 110 ps to it
# (runs/tree_rows.rst). Six stages meet them.
set branch_head_buffer  BUFx8_ASAP7_75t_L
set centre_delay_buffer BUFx12f_ASAP7_75t_L
set centre_delay_stages 8
set branch_tolerance_ps 4
set branch_tap_passes   6
set branch_ps_per_um    0.2

# Target offset of a branch's mean arrival from the centre's, in ps. On the
# route of commit 937c4db the dispatch branch met the centre within 10 ps at
# this stage, but with routed parasitics at SS its registers came 34.2 and
# 34.6 ps ahead of the mean register arrival, past the port groups' 30 ps
# (scripts/check_port_clock.tcl), while at FF they were 16.4 ps ahead. The
# branch is the smallest of the tree (51 registers) and is shortened least
# by routed wire, so it is aimed behind the centre here. Aimed 25 ps behind
# on the route of commit 35fa384, it stopped 13.8 ps behind, and its
# registers still came 32.8 and 33.8 ps ahead at SS, so the aim is 40 ps.
# The current-slot registers, hung on the north row branch on the route of
# commit 5fc626d, came 32.5 ps behind the mean at SS. They now get a branch
# of their own, aimed like the dispatch branch, which is the nearest in size.
set branch_offset_ps [dict create dispatch_ports 40 current_slot_ports 40]

set centre_flops [net_flops [tree_nets [$block findNet core_clk]]]
set root_net ""
foreach iterm [[$block findNet core_clk] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root_net [[[$iterm getInst] findITerm Y] getNet]
    }
}

set branch_heads {}
foreach entry $branches {
    lassign $entry region root net_name
    odb::dbInst_destroy $root
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $branch_head_buffer] core_clk_${region}_head]
    [$head findITerm A] connect $root_net
    [$head findITerm Y] connect [$block findNet $net_name]
    place_beside_driver $head $root_net
    lappend branch_heads [list $region $head $net_name [$root_net getName]]
}

proc branch_means {} {
    set means {}
    foreach entry $::branch_heads {
        lappend means [mean_arrival_ps [net_flops [tree_nets [[ord::get_db_block] findNet [lindex $entry 2]]]]]
    }
    return $means
}

# Centre delay stages between the root buffer and the centre's tree
set head_names [lmap entry $branch_heads {[lindex $entry 1] getName}]
for {set stage 1} {$stage <= $centre_delay_stages && [llength $branch_heads]} {incr stage} {
    refresh_timing
    set centre_mean [mean_arrival_ps $centre_flops]
    set latest [tcl::mathfunc::max {*}[branch_means]]
    puts [format "cts: centre delay %d stages, centre %6.1f ps, latest branch %6.1f ps" \
        [expr {$stage - 1}] $centre_mean $latest]
    if {$centre_mean >= $latest - $branch_tolerance_ps} break
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $centre_delay_buffer] core_clk_centre_delay_$stage]
    set delayed_net [odb::dbNet_create $block core_clk_centre_delayed_$stage]
    $delayed_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $head_names} continue
        $iterm disconnect
        $iterm connect $delayed_net
    }
    [$delay findITerm A] connect $root_net
    [$delay findITerm Y] connect $delayed_net
    place_beside_driver $delay $root_net
}

# Taps for the branches: the centre's tree, the root net and the delay stages
refresh_timing
set branch_nets {}
foreach entry $branch_heads {
    foreach net [tree_nets [$block findNet [lindex $entry 2]]] {
        lappend branch_nets [$net getName]
    }
}
set centre_taps [dict create]
foreach net [tree_nets $root_net] {
    if {[$net getName] in $branch_nets} continue
    set arrival [net_arrival_ps $net]
    if {$arrival ne ""} {
        dict set centre_taps [$net getName] $arrival
    }
}

for {set pass 1} {$pass <= $branch_tap_passes && [llength $branch_heads]} {incr pass} {
    refresh_timing
    set centre_mean [mean_arrival_ps $centre_flops]
    set moved 0
    set updated {}
    foreach entry $branch_heads branch_mean [branch_means] {
        lassign $entry region head net_name tap
        set offset 0.0
        if {[dict exists $branch_offset_ps $region]} {
            set offset [dict get $branch_offset_ps $region]
        }
        set error [expr {$branch_mean - $centre_mean - $offset}]
        set tap_now [net_arrival_ps [$block findNet $tap]]
        puts [format "cts: branch pass %d %-12s centre %6.1f ps, branch %6.1f ps (offset %4.1f), tap %s at %6.1f ps" \
            $pass $region $centre_mean $branch_mean $offset $tap $tap_now]
        if {abs($error) > $branch_tolerance_ps && $pass < $branch_tap_passes} {
            lassign [net_load_location [$block findNet $net_name]] x y
            set best [best_tap $centre_taps $x $y [expr {$tap_now - $error}] $branch_ps_per_um]
            if {$best ne $tap} {
                [$head findITerm A] disconnect
                [$head findITerm A] connect [$block findNet $best]
                place_beside_driver $head [$block findNet $best]
                set tap $best
                incr moved
            }
        }
        lappend updated [list $region $head $net_name $tap]
    }
    set branch_heads $updated
    if {!$moved} break
}

# The macros may tap the branches too, but not the long wires out to them
if {[llength $branch_heads]} {
    refresh_timing
    set arrivals [dict create]
    foreach net [tree_nets [$block findNet core_clk]] {
        if {[$net getName] in [lmap entry $branch_heads {lindex $entry 2}]} continue
        set arrival [net_arrival_ps $net]
        if {$arrival ne ""} {
            dict set arrivals [$net getName] $arrival
        }
    }
    dict set tap_arrival core_clk $arrivals
}

# =============================================================================
# Macro clock pins on the register tree
# =============================================================================
# Each macro clock pin gets two buffers of its own: a head beside the driver
# of the tree net it taps, so that the tree net carries only a short stub and
# one buffer input, and a tail 3 um from the pin in the channel, so that the
# long wire between them does not see the macro's 25 fF pin. The pins are
# clocked macro_lead_ps ahead of the registers' mean: the macro inputs need
# 50 ps of hold at every corner, and on the frozen netlist a tree that
# clocked the macros 110 ps after the registers took 1,050 hold buffers,
# many on the paths into the macros' write data, which then missed setup by
# up to 217 ps at sign-off (runs/route_frozen.rst).
#
# The first tap counts macro_buffer_ps for the buffers and their wire. The
# pin arrivals are then measured and each head moves to the tap that
# corrects its error, for up to macro_tap_passes passes. Two trials showed
# the pieces of this: reading only the tap driver's arrival left the pins
# 110 to 150 ps late; one buffer beside the macro on a high tree net put the
# pins on time but loaded that net, so that the registers below it were
# clocked 40 to 70 ps late; and one buffer beside the tap driver, driving
# the long wire and the pin, left the distant link macros 110 to 165 ps late
# even from the root.
set macro_head_buffer  BUFx8_ASAP7_75t_L
set macro_tail_buffer  BUFx4_ASAP7_75t_L
set macro_buffer_ps    100
set macro_lead_ps      20
set macro_tolerance_ps 8
set macro_tap_passes   5
set macro_ps_per_um    0.5

# The bitmap macros are clocked after the registers instead. The write data
# is the end of the set and write-back merge (1,075 ps of data at
# placement), and the read address comes from the select, while the read
# data had 439 ps to spare at the tree stage. Both clock pins of the 64x64
# macros are therefore aimed at the registers' mean plus the lag below, and
# hold repair pays for it on the short paths into the write port.
set macro_lag_ps {fakeregfile_64x64 60}
proc macro_offset_ps {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[dict exists $::macro_lag_ps $master]} {
        return [expr {-[dict get $::macro_lag_ps $master]}]
    }
    return $::macro_lead_ps
}

set macro_buffers {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found macro_x macro_y
    set target [expr {[dict get $register_latency $root_name] - [macro_offset_ps $iterm] - $macro_buffer_ps}]
    set best [best_tap [dict get $tap_arrival $root_name] $macro_x $macro_y $target $macro_ps_per_um]

    set macro [$iterm getInst]
    set name [string map {. _ [ _ ] _ / _ \\ {}} [$macro getName]]_[[$iterm getMTerm] getName]
    set head [odb::dbInst_create $block [[ord::get_db] findMaster $macro_head_buffer] ${name}_head]
    set tail [odb::dbInst_create $block [[ord::get_db] findMaster $macro_tail_buffer] ${name}_buffer]
    set link_net [odb::dbNet_create $block ${name}_link]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $link_net setSigType CLOCK
    $pin_net setSigType CLOCK
    [$head findITerm A] connect [$block findNet $best]
    [$head findITerm Y] connect $link_net
    [$tail findITerm A] connect $link_net
    [$tail findITerm Y] connect $pin_net
    $iterm connect $pin_net
    place_beside_driver $head [$block findNet $best]
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    $tail setLocation [expr {round($macro_x + $side * 3 * $dbu)}] [expr {round($macro_y)}]
    $tail setPlacementStatus PLACED
    lappend macro_buffers [list $iterm $head $root_name $best]
}

for {set pass 1} {$pass <= $macro_tap_passes} {incr pass} {
    refresh_timing
    foreach root_name [lsort -unique [lmap entry $macro_buffers {lindex $entry 2}]] {
        dict set register_latency $root_name [mean_arrival_ps [net_flops [tree_nets [$block findNet $root_name]]]]
    }
    set moved 0
    set updated {}
    foreach entry $macro_buffers {
        lassign $entry iterm buffer root_name tap
        set macro [$iterm getInst]
        set pin_target [expr {[dict get $register_latency $root_name] - [macro_offset_ps $iterm]}]
        set arrival [iterm_arrival_ps $iterm]
        set error [expr {$arrival - $pin_target}]
        set tap_now [dict get $tap_arrival $root_name $tap]
        puts [format "cts: macro pass %d %-48s target %6.1f ps, pin %6.1f ps, tap %s at %6.1f ps" \
            $pass [$macro getName]/[[$iterm getMTerm] getName] $pin_target $arrival $tap $tap_now]
        if {abs($error) > $macro_tolerance_ps && $pass < $macro_tap_passes} {
            lassign [$iterm getAvgXY] found macro_x macro_y
            set best [best_tap [dict get $tap_arrival $root_name] $macro_x $macro_y \
                [expr {$tap_now - $error}] $macro_ps_per_um]
            if {$best ne $tap} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect [$block findNet $best]
                place_beside_driver $buffer [$block findNet $best]
                set tap $best
                incr moved
            }
        }
        lappend updated [list $iterm $buffer $root_name $tap]
    }
    set macro_buffers $updated
    set register_arrivals [lsearch -all -inline -not [lmap iterm [net_flops [tree_nets [$block findNet core_clk]]] {iterm_arrival_ps $iterm}] {}]
    puts [format "cts: macro pass %d moved %d buffers; ungated registers %6.1f to %6.1f ps" \
        $pass $moved [tcl::mathfunc::min 1e9 {*}$register_arrivals] [tcl::mathfunc::max 0 {*}$register_arrivals]]
    if {!$moved} break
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
estimate_parasitics -placement
report_clock_skew
report_clock_latency

sta::worst_slack_cmd max
set ungated [mean_arrival_ps [net_flops [tree_nets [$block findNet core_clk]]]]
puts [format "cts: ungated core_clk registers %6.1f ps" $ungated]
foreach inst $gates {
    set flops [net_flops [tree_nets [[$inst findITerm GCLK] getNet]]]
    puts [format "cts: gated  %-48s %4d registers %6.1f ps" [$inst getName] [llength $flops] [mean_arrival_ps $flops]]
}
report_clock_regions "tree before repair"

# =============================================================================
# Electrical repair
# =============================================================================
# A fanout limit for repair only: on the frozen netlist a BUFx6f drove 129
# read-data multiplexer pins, and the routed wire took them to 388 ps of slew
# against 320 ps at sign-off, though global-route parasitics had kept them
# inside the margin.
set_max_fanout $repair_max_fanout [current_design]
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
write_db $build_dir/5_1_cts_tree.odb

