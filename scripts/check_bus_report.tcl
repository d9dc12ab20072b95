# -----------------------------------------------------------------------------
# check_bus_report.tcl  Routed length and slack of the planned buses
# -----------------------------------------------------------------------------
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

set database $build_dir/7_final.odb
if {[info exists ::env(BUS_DB)]} {
    set database $::env(BUS_DB)
}
set bus_plan $flow_dir/bus_plan.tcl
if {[info exists ::env(BUS_PLAN)]} {
    set bus_plan $::env(BUS_PLAN)
}
source $bus_plan

# Length source
# The guide and placement estimates serve a first look at a database before
# its detailed route. They can fail a segment but never pass the check.
set lengths routed
if {[info exists ::env(BUS_LENGTHS)]} {
    set lengths $::env(BUS_LENGTHS)
}
if {$lengths ni {routed guides placement}} {
    puts "check_bus_report: FAIL unknown length source $lengths"
    exit 1
}

# =============================================================================
# Limits
# =============================================================================
# A segment may be routed this much longer than its plan
set margin_pct  25
set margin_um   40

# =============================================================================
# Database
# =============================================================================
# A database with global routes only has no wires, and every bus would read
# as open, so the routed check refuses it outright.
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {$lengths eq "routed" && !$routed} {
    puts "check_bus_report: FAIL $database has no routed wires"
    exit 1
}
if {$lengths eq "guides" && !$guided} {
    puts "check_bus_report: FAIL $database has no global-route guides"
    exit 1
}

# =============================================================================
# Timing at the slow corner
# =============================================================================
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}

# Without a clock tree the clock pin drives every register, and the clocks
# are left ideal.
set clock_fanout [[[$block findBTerm core_clk] getNet] getITermCount]
set ::clock_tree_built [expr {$clock_fanout < 100}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
read_sdc constraints/${design_name}_func.sdc
load_parasitics

set spef [file rootname $database].spef
if {$lengths eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {$lengths eq "guides"} {
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "global-route parasitics not loaded: $message"
        estimate_parasitics -placement
        set parasitics "placement estimate, the guides gave none"
    } else {
        set parasitics "global-route estimate"
    }
} elseif {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    # The extractor's result reaches the timer only through a SPEF file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file rootname $database]_buses.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted in this run"
}
sta::worst_slack_cmd max

# =============================================================================
# Registers
# =============================================================================
# Registers are keyed by the name that station patterns match (the plan's
# netlist name with channel indices) and their bit index. Clock gates count
# as registers, because their enable pin ends a timed path.
set register_names [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set register_names $inst [plan_instance_name $inst]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set register_names $inst [plan_instance_name $inst]
    }
}

# =============================================================================
# Routed distance
# =============================================================================
# Nodes are wire ends, via landings and points where another path joins a
# wire, keyed by layer and position in database units. The router joins some
# pieces with small patches instead of a shared point, so pieces left apart
# are joined where two of their nodes on one layer lie within 0.2 um.
proc wire_graph {net} {
    set nodes [dict create]
    set segments {}
    set adjacent [dict create]
    # The decoder is left to leak, because deleting it from Tcl corrupted the heap
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set key [list [[$decoder getLayer] getName] $x $y]
            dict set nodes $key 1
            if {$previous ne "" && [lindex $previous 0] eq [lindex $key 0] && $previous ne $key} {
                lappend segments [list {*}$previous $x $y]
            }
            set previous $key
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            if {$previous eq ""} continue
            set key [list [[$decoder getLayer] getName] {*}[lrange $previous 1 2]]
            dict set nodes $key 1
            dict lappend adjacent $previous [list $key 0]
            dict lappend adjacent $key [list $previous 0]
            set previous $key
        }
    }

    # Each segment is split at every node that lies on it
    set columns [dict create]
    set rows [dict create]
    dict for {key unused} $nodes {
        lassign $key layer x y
        dict lappend columns [list $layer $x] [list $y $key]
        dict lappend rows [list $layer $y] [list $x $key]
    }
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        if {$x1 == $x2} {
            set low [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            set line [dict get $columns [list $layer $x1]]
        } elseif {$y1 == $y2} {
            set low [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            set line [dict get $rows [list $layer $y1]]
        } else {
            continue
        }
        set on {}
        foreach entry $line {
            if {[lindex $entry 0] >= $low && [lindex $entry 0] <= $high} {
                lappend on $entry
            }
        }
        set on [lsort -integer -index 0 $on]
        for {set index 1} {$index < [llength $on]} {incr index} {
            lassign [lindex $on [expr {$index - 1}]] from_position from_key
            lassign [lindex $on $index] to_position to_key
            set length [expr {$to_position - $from_position}]
            dict lappend adjacent $from_key [list $to_key $length]
            dict lappend adjacent $to_key [list $from_key $length]
        }
    }

    # Pieces joined by patches
    set piece [dict create]
    set count 0
    dict for {key unused} $nodes {
        if {[dict exists $piece $key]} continue
        incr count
        set queue [list $key]
        dict set piece $key $count
        for {set head 0} {$head < [llength $queue]} {incr head} {
            set here [lindex $queue $head]
            if {![dict exists $adjacent $here]} continue
            foreach pair [dict get $adjacent $here] {
                set next [lindex $pair 0]
                if {![dict exists $piece $next]} {
                    dict set piece $next $count
                    lappend queue $next
                }
            }
        }
    }
    if {$count > 1} {
        set reach [expr {round(0.2 * $::dbu)}]
        set keys [dict keys $nodes]
        foreach first $keys {
            lassign $first layer x y
            foreach second $keys {
                if {[dict get $piece $first] >= [dict get $piece $second]} continue
                lassign $second other_layer other_x other_y
                set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_layer eq $layer && $length <= $reach} {
                    dict lappend adjacent $first [list $second $length]
                    dict lappend adjacent $second [list $first $length]
                }
            }
        }
    }
    return [list $nodes $adjacent]
}

proc term_box {term} {
    set box [$term getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Wire nodes inside a pin box. A wire that ends just outside the box is
# taken within 1 um.
proc nodes_at {nodes term} {
    lassign [term_box $term] x_low y_low x_high y_high
    foreach reach [list 0 $::dbu] {
        set inside {}
        dict for {key unused} $nodes {
            lassign $key layer x y
            if {$x >= $x_low - $reach && $x <= $x_high + $reach && $y >= $y_low - $reach && $y <= $y_high + $reach} {
                lappend inside $key
            }
        }
        if {[llength $inside]} {
            return $inside
        }
    }
    return {}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# =============================================================================
# Guide distance
# =============================================================================
# Guides are taken as the gcells they cover, keyed by routing level and gcell
# index. A step to the next gcell on one level costs the distance between
# their centres and a step between levels costs nothing, so a length is good
# to about one gcell at each end.
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set die [$block getDieArea]
    foreach axis {x y} high [list [$die xMax] [$die yMax]] {
        set lines [set grid_$axis]
        set centres_$axis [lmap low $lines next [concat [lrange $lines 1 end] $high] {
            expr {($low + $next) / 2.0}
        }]
    }
}

proc gcell {axis position} {
    return [expr {max(0, [lsearch -sorted -integer -bisect [set ::grid_$axis] $position])}]
}

proc term_gcell {term} {
    lassign [term_box $term] x1 y1 x2 y2
    return [list [gcell x [expr {($x1 + $x2) / 2}]] [gcell y [expr {($y1 + $y2) / 2}]]]
}

proc guide_distances {net driver loads} {
    set cells [dict create]
    set levels {}
    foreach guide [$net getGuides] {
        set level [[$guide getLayer] getRoutingLevel]
        lappend levels $level
        set box [$guide getBox]
        for {set x [gcell x [$box xMin]]} {$x <= [gcell x [expr {[$box xMax] - 1}]]} {incr x} {
            for {set y [gcell y [$box yMin]]} {$y <= [gcell y [expr {[$box yMax] - 1}]]} {incr y} {
                dict set cells [list $level $x $y] 1
            }
        }
    }
    set levels [lsort -unique -integer $levels]

    # Nearest guided gcell to a pin, on any level
    set stacks [dict create]
    dict for {key unused} $cells {
        dict lappend stacks [lrange $key 1 2] $key
    }
    set nearest {}
    foreach term [concat [list $driver] $loads] {
        lassign [term_gcell $term] x y
        if {[dict exists $stacks [list $x $y]]} {
            dict set nearest $term [dict get $stacks [list $x $y]]
            continue
        }
        set best ""
        dict for {key unused} $cells {
            set span [expr {abs([lindex $key 1] - $x) + abs([lindex $key 2] - $y)}]
            if {$best eq "" || $span < $best} {
                set best $span
            }
        }
        set at {}
        dict for {key unused} $cells {
            if {abs([lindex $key 1] - $x) + abs([lindex $key 2] - $y) == $best} {
                lappend at $key
            }
        }
        dict set nearest $term $at
    }

    set distance [dict create]
    set queue [dict get $nearest $driver]
    foreach key $queue {
        dict set distance $key 0.0
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set key [lindex $queue $head]
        lassign $key level x y
        set here [dict get $distance $key]
        set steps {}
        foreach other $levels {
            if {$other != $level} {
                lappend steps [list $other $x $y] 0.0
            }
        }
        foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
            set next [list $level [expr {$x + $dx}] [expr {$y + $dy}]]
            if {![dict exists $cells $next]} continue
            set length [expr {abs([lindex $::centres_x [lindex $next 1]] - [lindex $::centres_x $x]) \
                              + abs([lindex $::centres_y [lindex $next 2]] - [lindex $::centres_y $y])}]
            lappend steps $next $length
        }
        foreach {next length} $steps {
            if {![dict exists $cells $next]} continue
            set candidate [expr {$here + $length}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                lappend queue $next
            }
        }
    }

    set result [dict create]
    foreach load $loads {
        set found ""
        foreach key [dict get $nearest $load] {
            if {[dict exists $distance $key] && ($found eq "" || [dict get $distance $key] < $found)} {
                set found [dict get $distance $key]
            }
        }
        dict set result $load [expr {$found eq "" ? "" : $found / double($::dbu)}]
    }
    return $result
}

# Routed um from the driver of a net to each load, "" for a load that the
# wire does not reach. Every net is searched once, from its driver. The
# estimates take the guides instead, or the pin-to-pin distance.
proc load_distances {net} {
    global distances lengths
    set name [$net getName]
    if {[info exists distances($name)]} {
        return $distances($name)
    }
    set driver [net_driver $net]
    set loads [concat [$net getITerms] [$net getBTerms]]
    set result [dict create]
    if {$lengths eq "placement" && $driver ne ""} {
        foreach load $loads {
            dict set result $load [pin_distance $driver $load]
        }
        set distances($name) $result
        return $result
    }
    if {$lengths eq "guides" && $driver ne "" && [llength [$net getGuides]]} {
        set result [guide_distances $net $driver $loads]
        set distances($name) $result
        return $result
    }
    if {$lengths ne "routed" || [$net getWire] eq "NULL" || $driver eq ""} {
        foreach load $loads {
            dict set result $load ""
        }
        set distances($name) $result
        return $result
    }
    lassign [wire_graph $net] nodes adjacent

    # Shortest distances from the driver. Routed nets are nearly trees, so
    # a queue that revisits a node only when its distance improves is quick.
    set distance [dict create]
    set queue [nodes_at $nodes $driver]
    foreach key $queue {
        dict set distance $key 0
    }
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set key [lindex $queue $head]
        if {![dict exists $adjacent $key]} continue
        set here [dict get $distance $key]
        foreach pair [dict get $adjacent $key] {
            lassign $pair next length
            set candidate [expr {$here + $length}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                lappend queue $next
            }
        }
    }

    foreach load $loads {
        set found ""
        foreach key [nodes_at $nodes $load] {
            if {[dict exists $distance $key] && ($found eq "" || [dict get $distance $key] < $found)} {
                set found [dict get $distance $key]
            }
        }
        dict set result $load [expr {$found eq "" ? "" : $found / double($::dbu)}]
    }
    set distances($name) $result
    return $result
}

# Manhattan distance in um between two pins
proc pin_distance {from to} {
    lassign [term_box $from] x1 y1 x2 y2
    lassign [term_box $to] x3 y3 x4 y4
    return [expr {(abs($x1 + $x2 - $x3 - $x4) + abs($y1 + $y2 - $y3 - $y4)) / 2.0 / $::dbu}]
}

# Routed um of a net on each layer
proc layer_lengths {net} {
    global layer_memo
    if {[info exists layer_memo($net)]} {
        return $layer_memo($net)
    }
    set result [dict create]
    if {[$net getWire] ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set previous ""
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
                set previous ""
            } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
                set layer [[$decoder getLayer] getName]
                lassign [$decoder getPoint] x y
                if {$previous ne "" && [lindex $previous 0] eq $layer} {
                    set length [expr {(abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])) / double($::dbu)}]
                    if {![dict exists $result $layer]} {
                        dict set result $layer 0.0
                    }
                    dict set result $layer [expr {[dict get $result $layer] + $length}]
                }
                set previous [list $layer $x $y]
            } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                if {$previous ne ""} {
                    set previous [list [[$decoder getLayer] getName] {*}[lrange $previous 1 2]]
                }
            }
        }
    }
    set layer_memo($net) $result
    return $result
}

# =============================================================================
# Ways
# =============================================================================
# A way runs from a pin of one end of a segment through cells to the other
# end. Scan pins and ports are left out, because chains are timed only in
# shift mode, and so are clock pins behind a clock gate and the reset and
# scan enable nets.
proc skipped_pin {term} {
    if {[string match *dbITerm* $term] && [[$term getMTerm] getName] in {SI SE CLK clk rclk wclk}} {
        return 1
    }
    if {[string match *dbBTerm* $term] && [string match $::scan_out_port* [$term getName]]} {
        return 1
    }
    set net [$term getNet]
    return [expr {$net ne "NULL" && [dict exists $::static_nets [$net getName]]}]
}

# Resets and scan enable reach the port registers straight from their pins,
# and a longest way would otherwise end on them. Their nets are left out up
# to the first cell that is not a buffer or an inverter. The reset
# synchronizer stages only retime the reset, so the nets behind them are
# left out as well.
# A cell that only combines such nets (the core reset with the port reset
# pin) is left out as well.
proc all_inputs_static {inst current} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $current && ![dict exists $::static_nets [$net getName]]} {
            return 0
        }
    }
    return 1
}

set static_nets [dict create]
set queue {}
foreach port [list core_rst_n ring_rst_n $scan_enable_port] {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
    }
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $static_nets [$net getName]]} continue
    dict set static_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        set buffer [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        set stage [expr {[dict exists $register_names $inst] && [[$iterm getMTerm] getName] eq "D"}]
        set combined [expr {!$buffer && !$stage && ![dict exists $register_names $inst]
                            && ![[$inst getMaster] isBlock] && [all_inputs_static $inst $net]}]
        if {!$buffer && !$stage && !$combined} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# =============================================================================
# Ends
# =============================================================================
# An end list splits into station names, port patterns, macro {master pin}
# pairs and local stations, whose ways are dropped as the near end's own.
proc split_ends {words} {
    set names {}
    set ports {}
    set macros {}
    set locals {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "port"} {
            lappend ports [lindex $words [incr index]]
        } elseif {$word eq "macro"} {
            lappend macros [split [lindex $words [incr index]] /]
        } elseif {$word eq "local"} {
            lappend locals [lindex $words [incr index]]
        } else {
            lappend names $word
        }
    }
    return [list $names $ports $macros $locals]
}

# Stations of some names as {name patterns}, with an error for a name that
# is not in the stations table
proc station_specs {names} {
    set specs {}
    foreach name $names {
        if {![dict exists $::station_table $name]} {
            error "station $name is not in the stations table"
        }
        lappend specs [list $name [lindex [dict get $::station_table $name] 2]]
    }
    return $specs
}

# Index that a % pattern gives a register, "" where it does not match
proc pattern_index {pattern name bit} {
    set range ""
    regexp {^(.*)@([^@]+)$} $pattern -> pattern range
    if {$range eq "%"} {
        return [expr {[plan_match $pattern $name $bit ""] ? $bit : ""}]
    }
    set expression [string map {[ \\[ ] \\] . \\. * .* % ([0-9]+)} $pattern]
    if {![regexp "^$expression\$" $name -> index]} {
        return ""
    }
    if {$range ne "" && ![plan_match $pattern@$range $name $bit $index]} {
        return ""
    }
    return $index
}

# Station of a register among some stations: its name, with the index where
# the matching pattern has a %, or "". With a group index only that index
# matches.
proc station_key {inst specs {index ""}} {
    if {![dict exists $::register_names $inst]} {
        return ""
    }
    set names [dict get $::register_names $inst]
    lassign $names name bit
    foreach spec $specs {
        lassign $spec station patterns
        foreach pattern $patterns {
            if {[string first % $pattern] < 0} {
                if {[plan_match_names $pattern $names ""]} {
                    return $station
                }
            } elseif {$index ne ""} {
                if {[plan_match_names $pattern $names $index]} {
                    return "$station\[$index\]"
                }
            } else {
                set found [pattern_index $pattern $name $bit]
                if {$found ne ""} {
                    return "$station\[$found\]"
                }
            }
        }
    }
    return ""
}

# Every item that a plan end names, as station:NAME, port:PATTERN or
# macro:MASTER/PIN, and the pairs of a from item and a to item that some
# segment plans
proc end_items_of {words} {
    lassign [split_ends $words] names ports macros locals
    set items {}
    foreach name [concat $names $locals] {
        lappend items station:$name
    }
    foreach pattern $ports {
        lappend items port:$pattern
    }
    foreach spec $macros {
        lappend items macro:[join $spec /]
    }
    return $items
}

set planned_pairs [dict create]
set plan_ports {}
set plan_macros {}
foreach {bus segment from to plan_list layers} $bus_segments {
    foreach a [end_items_of $from] {
        foreach b [end_items_of $to] {
            dict set planned_pairs $a|$b 1
        }
    }
    foreach item [concat [end_items_of $from] [end_items_of $to]] {
        if {[string match port:* $item]} {
            lappend plan_ports [string range $item 5 end]
        } elseif {[string match macro:* $item]} {
            lappend plan_macros [split [string range $item 6 end] /]
        }
    }
}
set plan_ports [lsort -unique $plan_ports]
set plan_macros [lsort -unique $plan_macros]

# Plan items of a register, port or macro pin
proc object_items {pin} {
    set items {}
    if {[string match *dbBTerm* $pin]} {
        foreach pattern $::plan_ports {
            if {[string match $pattern [$pin getName]]} {
                lappend items port:$pattern
            }
        }
        return $items
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        foreach spec $::plan_macros {
            if {[macro_end $inst [[$pin getMTerm] getName] [list $spec]]} {
                lappend items macro:[join $spec /]
            }
        }
        return $items
    }
    foreach {name entry} $::station_table {
        if {[station_key $inst [list [list $name [lindex $entry 2]]]] ne ""} {
            lappend items station:$name
        }
    }
    return $items
}

# Is a register, port or macro pin met on a way another planned end of the
# near end, a source of it (backward) or a destination (forward)?
proc planned_elsewhere {pin direction} {
    foreach item [object_items $pin] {
        foreach near $::near_items {
            set pair [expr {$direction eq "backward" ? "$item|$near" : "$near|$item"}]
            if {[dict exists $::planned_pairs $pair]} {
                return 1
            }
        }
    }
    return 0
}

# Doubled brackets hold a set of indices, single ones are literal
proc glob_pattern {pattern} {
    return [string map {[[ {\[[} ]] {]\]} [ {\[} ] {\]}} $pattern]
}

# Is a macro pin one of some {master pin} specs? With own set, only the
# group's macro counts.
proc macro_end {inst pin specs {own 0}} {
    if {$own && $inst ne $::group_macro} {
        return 0
    }
    foreach spec $specs {
        lassign $spec master_name pattern
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $pin]} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# A logic cell belongs to the receiving station when every load that its
# outputs reach through logic is in the to list of the segment, and to the
# sending station when every one is in the from list. Within one region a
# cell may serve both, as the port schedule of a macro does. Returns to,
# from or "".
proc own_cell {inst} {
    if {[cone_within $inst receiving]} {
        return to
    }
    if {[cone_within $inst sending]} {
        return from
    }
    return [expr {$::one_region && [cone_within $inst both] ? "to" : ""}]
}

# Region of a plan item, with west and east taken as one
proc item_region {item} {
    lassign [split $item :] kind name
    switch -- $kind {
        station {
            set region [lindex [dict get $::station_table $name] 0]
        }
        macro {
            set region [dict get {fakeram7_256x256 bank fakeram7_2048x39 link fakeregfile_64x64 centre
                                  fakeregfile_32x46 centre} [lindex [split $name /] 0]]
        }
        default {
            set region port
        }
    }
    regsub {^(west|east)_} $region {} region
    return $region
}

proc cone_within {inst side} {
    upvar #0 $side ends
    upvar #0 own_memo_$side memo
    if {[info exists memo($inst)]} {
        return $memo($inst)
    }
    set memo($inst) 1
    set own 1
    foreach output [$inst getITerms] {
        if {!$own} break
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set matched 0
            foreach pattern $ends(ports) {
                if {[string match $pattern [$bterm getName]]} {
                    set matched 1
                }
            }
            if {!$matched} {
                set own 0
            }
        }
        foreach load [$net getITerms] {
            if {!$own} break
            if {![$load isInputSignal] || [skipped_pin $load]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} {
                set own [macro_end $cell [[$load getMTerm] getName] $ends(macros)]
            } elseif {[dict exists $::register_names $cell]} {
                set own [expr {[station_key $cell $ends(specs)] ne ""}]
            } else {
                set own [cone_within $cell $side]
            }
        }
    }
    set memo($inst) $own
    return $own
}

# What a way meets at a pin: {far object key}, {near}, {outside item}, or
# {cell inst} and {logic inst} for a buffer and for a receiving station's
# own logic cell to pass through. A way back into the near end is that
# station's own hold or enable logic and is dropped.
proc meet {pin direction} {
    if {[string match *dbBTerm* $pin]} {
        foreach pattern $::far(ports) {
            if {[string match $pattern [$pin getName]]} {
                return [list far $pin port]
            }
        }
        if {[planned_elsewhere $pin $direction]} {
            return [list near]
        }
        return [list outside [list port [$pin getName]]]
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set pin_name [[$pin getMTerm] getName]
        if {[macro_end $inst $pin_name $::far(macros)]} {
            return [list far $inst macro]
        }
        if {[macro_end $inst $pin_name $::near(macros) 1] || [planned_elsewhere $pin $direction]} {
            return [list near]
        }
        return [list outside [list macro $name/$pin_name]]
    }
    if {[dict exists $::register_names $inst]} {
        set key [station_key $inst $::far(specs) $::group_index]
        if {$key ne ""} {
            return [list far $inst $key]
        }
        if {[station_key $inst $::near(specs)] ne "" || [station_key $inst $::local_specs] ne ""
            || [planned_elsewhere $pin $direction]} {
            return [list near]
        }
        return [list outside [list register $name]]
    }
    if {[is_buffer $inst]} {
        return [list cell $inst]
    }
    switch -- [own_cell $inst] {
        to   { return [list logic $inst] }
        from { return [list near] }
    }
    return [list outside [list cell "$name ([$master getName])"]]
}

proc cell_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal] && ![skipped_pin $iterm]} {
            lappend found $iterm
        }
    }
    return $found
}

# Longest way from a pin to each far end that it reaches, forward to the
# loads or backward to the driver. The result is {ends unrouted outside},
# where ends maps a far end's key to {routed_um pins_um far_object nets
# logic_cells far_pins}, and the unrouted nets and the things outside the
# ends are those of every way.
proc way {term direction} {
    global way_memo
    set memo_key [list $term $direction]
    if {[info exists way_memo($memo_key)]} {
        return $way_memo($memo_key)
    }
    set way_memo($memo_key) [list [dict create] {} {}]
    set net [$term getNet]
    set steps {}
    if {$net ne "NULL" && $direction eq "forward"} {
        dict for {load routed} [load_distances $net] {
            if {$load eq $term || [skipped_pin $load]} continue
            if {[string match *dbITerm* $load] && [$load isOutputSignal]} continue
            lappend steps $load $routed [pin_distance $term $load]
        }
    } elseif {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver ne ""} {
            lappend steps $driver [dict get [load_distances $net] $term] [pin_distance $driver $term]
        }
    }

    set ends [dict create]
    set unrouted {}
    set outside {}
    foreach {pin routed direct} $steps {
        if {$routed eq ""} {
            lappend unrouted [$net getName]
            set routed $direct
        }
        set met [meet $pin $direction]
        set kind [lindex $met 0]
        if {$kind eq "near"} continue
        if {$kind eq "outside"} {
            lappend outside [lindex $met 1]
            continue
        }
        if {$kind eq "far"} {
            lassign $met - object key
            set beyond [dict create $key [list 0 0 $object {} 0 [list $pin]]]
        } else {
            set object [lindex $met 1]
            set beyond [dict create]
            foreach next [cell_pins $object $direction] {
                lassign [way $next $direction] next_ends next_unrouted next_outside
                lappend unrouted {*}$next_unrouted
                lappend outside {*}$next_outside
                dict for {key entry} $next_ends {
                    if {$kind eq "logic"} {
                        lset entry 4 [expr {[lindex $entry 4] + 1}]
                    }
                    if {![dict exists $beyond $key] || [lindex $entry 0] >= [lindex [dict get $beyond $key] 0]} {
                        dict set beyond $key $entry
                    }
                }
            }
        }
        dict for {key entry} $beyond {
            lassign $entry far_routed far_direct far_object far_nets levels far_pins
            set total [expr {$routed + $far_routed}]
            if {[dict exists $ends $key]} {
                set pins [concat [lindex [dict get $ends $key] 5] $far_pins]
                if {$total < [lindex [dict get $ends $key] 0]} {
                    dict set ends $key [lreplace [dict get $ends $key] 5 5 $pins]
                    continue
                }
                set far_pins $pins
            }
            dict set ends $key [list $total [expr {$direct + $far_direct}] $far_object \
                                    [concat [list $net] $far_nets] $levels [lsort -unique $far_pins]]
        }
    }
    set result [list $ends [lsort -unique $unrouted] [lsort -unique $outside]]
    set way_memo($memo_key) $result
    return $result
}

# Worst setup slack in ps through some database pins, "" where none is timed
proc worst_slack_ps {terms} {
    set worst ""
    foreach term $terms {
        if {[string match *dbBTerm* $term]} {
            set pin [sta::find_pin [$term getName]]
        } else {
            set pin [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Name of a pin, port or instance
proc term_name {term} {
    if {$term eq ""} {
        return "-"
    }
    if {[string match *dbITerm* $term]} {
        return [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]
    }
    return [string map {\\ {}} [$term getName]]
}

# Position of a pin or an instance in um
proc place_of {object} {
    if {[string match *dbInst* $object]} {
        set box [$object getBBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        set box [term_box $object]
    }
    lassign $box x1 y1 x2 y2
    return [format "(%.1f, %.1f)" [expr {($x1 + $x2) / 2.0 / $::dbu}] [expr {($y1 + $y2) / 2.0 / $::dbu}]]
}


# Pins where the ways of one end start: input ports and outputs going
# forward, output ports and inputs going backward
proc start_pins {ports macros specs index direction} {
    set found {}
    set io_type [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne $io_type} continue
        foreach pattern $ports {
            if {[string match $pattern [$bterm getName]]} {
                lappend found $bterm
                break
            }
        }
    }
    if {$::group_macro ne ""} {
        foreach iterm [$::group_macro getITerms] {
            set output [$iterm isOutputSignal]
            if {$direction eq "forward" ? !$output : !([$iterm isInputSignal])} continue
            if {[macro_end $::group_macro [[$iterm getMTerm] getName] $macros 1]} {
                lappend found $iterm
            }
        }
    }
    dict for {inst name} $::register_names {
        if {[station_key $inst $specs $index] eq ""} continue
        foreach iterm [cell_pins $inst $direction] {
            lappend found $iterm
        }
    }
    return $found
}

# Boxes in database units that hold a station, and what they are
proc station_holder {station index} {
    lassign [dict get $::station_table $station] region box
    if {$box ne "region"} {
        set found [plan_station_box $station $index]
        return [list [list [lrange $found 0 3]] "box [string map [list % $index] $box]"]
    }
    if {$region in {bank link} && $index ne ""} {
        set west [expr {$index < ($region eq "bank" ? $::calendar_banks / 2 : 2)}]
        set region [expr {$west ? "west_$region" : "east_$region"}]
    }
    set regions [expr {$region in {bank link} ? [list west_$region east_$region] : [list $region]}]
    set boxes {}
    foreach name $regions {
        lappend boxes {*}[dict get [plan_region_boxes] $name]
    }
    return [list $boxes "region [join $regions {, }]"]
}

# =============================================================================
# Report
# =============================================================================
# A trial plan or an estimate writes a report of its own beside the
# database, so that the routed report is kept.
set report_file [file rootname $database]_buses
if {[info exists ::env(BUS_PLAN)]} {
    append report_file _[file rootname [file tail $bus_plan]]
}
if {$lengths ne "routed"} {
    append report_file _$lengths
}
set way_cells [expr {[info exists ::env(BUS_WAY_CELLS)] && $::env(BUS_WAY_CELLS) ne "0"}]
if {$way_cells} {
    append report_file _ways
}
append report_file .rpt
set report [open $report_file w]
fconfigure $report -buffering line
proc report_line {line} {
    puts $::report $line
    puts $line
}

report_line "database    $database"
report_line "bus plan    $bus_plan"
report_line "lengths     [dict get {
    routed    {routed wire along the longest way}
    guides    {global-route guides, gcell to gcell, estimate}
    placement {pin to pin Manhattan distance, estimate}} $lengths]"
report_line "parasitics  $parasitics, $clocks, slow corner"
report_line "limit       plan + $margin_pct% + $margin_um um"
report_line "through     buffers and inverters, and the receiving station's own logic (counted in logic)"
report_line "layers      share of routed wire on the planned layers, nets of the longest way"
report_line ""
set line_format "%-10s %-46s %-8s %-8s %5s %6s %6s %8s %9s %5s %9s %7s %6s  %s"
report_line [format $line_format bus group segment follow pins plan limit \
    pins_um length_um logic slack_ps layers unrouted status]

set station_table [dict create]
foreach {name region box patterns} $stations {
    dict set station_table $name [list $region $box $patterns]
}

# One line of the report for a group: its ways' results against the plan
proc group_line {bus group_name segment direction pins plan_list layers results} {
    global margin_pct margin_um lengths failures segment_count way_cells line_format
    incr segment_count
    lassign $results routed direct longest nets levels unrouted outside far_pins

    set plan ""
    foreach {pattern length} $plan_list {
        if {[string match [glob_pattern $pattern] $group_name]} {
            set plan $length
            break
        }
    }
    set limit [expr {$plan eq "" ? "" : $plan * (1 + $margin_pct / 100.0) + $margin_um}]
    set slack [worst_slack_ps [concat $pins $far_pins]]

    set share -
    if {$lengths eq "routed" && [llength $nets]} {
        set total 0.0
        set planned 0.0
        foreach net $nets {
            dict for {layer length} [layer_lengths $net] {
                set total [expr {$total + $length}]
                if {$layer in $layers} {
                    set planned [expr {$planned + $length}]
                }
            }
        }
        if {$total > 0} {
            set share [format %.0f%% [expr {100.0 * $planned / $total}]]
        }
    }

    # Every cause is named, the length first
    set causes {}
    if {![llength $pins]} {
        lappend causes "no pins"
    } elseif {$longest eq ""} {
        lappend causes "no way between the ends"
    } elseif {$plan eq ""} {
        lappend causes "no plan for the group"
    } elseif {$routed > $limit} {
        lappend causes "longer than the limit"
    }
    if {[llength $outside]} {
        lappend causes "way outside the stations"
    }
    if {[llength $unrouted]} {
        lappend causes "unrouted nets"
    }
    set status [expr {[llength $causes] ? "FAIL [join $causes {, }]" : "ok"}]
    report_line [format $line_format $bus $group_name $segment $direction [llength $pins] \
        [expr {$plan eq "" ? "-" : $plan}] [expr {$limit eq "" ? "-" : [format %.0f $limit]}] \
        [format %.1f $direct] [format %.1f $routed] $levels \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $share [llength $unrouted] $status]
    foreach item [lrange $outside 0 9] {
        lassign $item kind name
        if {$kind eq "cell"} {
            report_line "    way through cell $name, not a buffer"
        } elseif {$kind eq "port"} {
            report_line "    way to port $name outside the ends"
        } else {
            report_line "    way through $kind $name outside the stations"
        }
    }
    if {[llength $outside] > 10} {
        report_line "    and [expr {[llength $outside] - 10}] more outside the ends"
    }
    foreach net [lrange $unrouted 0 4] {
        report_line "    unrouted $net"
    }
    if {$longest ne ""} {
        lassign $longest pin station
        report_line "    longest between [term_name $pin] [place_of $pin] and [term_name $station] [place_of $station]"
    }

    # Driver of each net on the longest way, in way order
    if {$way_cells} {
        foreach net $nets {
            set driver [net_driver $net]
            if {$driver eq ""} {
                report_line "      net [$net getName] without a driver"
            } elseif {[string match *dbBTerm* $driver]} {
                report_line "      port [$driver getName] [place_of $driver]"
            } else {
                report_line "      [term_name $driver] [[[$driver getInst] getMaster] getName] [place_of $driver]"
            }
        }
    }
    incr failures [expr {$status ne "ok"}]
}

# Longest of a set of way results, by far end key ("" for all keys)
proc longest_of {pins results {wanted_key *}} {
    set routed 0.0
    set direct 0.0
    set longest ""
    set nets {}
    set levels 0
    set unrouted {}
    set outside {}
    set far_pins {}
    foreach result $results pin $pins {
        lassign $result ends way_unrouted way_outside
        lappend unrouted {*}$way_unrouted
        lappend outside {*}$way_outside
        dict for {key entry} $ends {
            if {$wanted_key ne "*" && $wanted_key ne $key} continue
            lappend far_pins {*}[lindex $entry 5]
            if {$longest eq "" || [lindex $entry 0] > $routed} {
                lassign $entry routed direct object nets levels
                set longest [list $pin $object]
            }
        }
    }
    return [list $routed $direct $longest $nets $levels [lsort -unique $unrouted] [lsort -unique $outside] \
                [lsort -unique $far_pins]]
}

set failures 0
set segment_count 0
foreach {bus segment from to plan_list layers} $bus_segments {
    set ends_from [split_ends $from]
    set ends_to [split_ends $to]

    # Ways start at the pins of the end that has them, or at the to list's
    # registers, from where they follow only what loads the receiving
    # station
    set from_pins [expr {[llength [lindex $ends_from 1]] || [llength [lindex $ends_from 2]]}]
    set direction [expr {$from_pins ? "forward" : "backward"}]
    set near_items [end_items_of [expr {$direction eq "forward" ? $from : $to}]]
    lassign [expr {$direction eq "forward" ? [list $ends_from $ends_to] : [list $ends_to $ends_from]}] near_ends far_ends

    if {[catch {
        set near_specs [station_specs [lindex $near_ends 0]]
        set far_specs [station_specs [lindex $far_ends 0]]
        set from_specs [station_specs [lindex $ends_from 0]]
        set to_specs [station_specs [lindex $ends_to 0]]
        set local_specs [station_specs [concat [lindex $ends_from 3] [lindex $ends_to 3]]]
    } message]} {
        report_line [format "%-10s %-46s %-8s FAIL %s" $bus - $segment $message]
        incr segment_count
        incr failures
        continue
    }
    foreach side {near far receiving sending both own_memo_receiving own_memo_sending own_memo_both} {
        array unset $side
    }
    array set near [list specs $near_specs ports [lindex $near_ends 1] macros [lindex $near_ends 2]]
    array set far [list specs $far_specs ports [lindex $far_ends 1] macros [lindex $far_ends 2]]
    array set receiving [list specs [concat $to_specs $local_specs] ports [lindex $ends_to 1] macros [lindex $ends_to 2]]
    array set sending [list specs $from_specs ports [lindex $ends_from 1] macros [lindex $ends_from 2]]
    array set both [list specs [concat $to_specs $from_specs $local_specs] \
                         ports [concat [lindex $ends_to 1] [lindex $ends_from 1]] \
                         macros [concat [lindex $ends_to 2] [lindex $ends_from 2]]]
    set one_region [expr {[llength [lsort -unique [lmap item [end_items_of [concat $from $to]] {item_region $item}]]] == 1}]

    # One group for each macro where the ways start
    set masters [lsort -unique [lmap spec $near(macros) {lindex $spec 0}]]
    if {[llength $masters]} {
        set groups {}
        foreach master_name $masters {
            foreach entry [plan_macros $master_name] {
                lappend groups [lindex $entry 2]
            }
        }
        if {![llength $groups]} {
            report_line [format "%-10s %-46s %-8s FAIL no macro of $masters" $bus - $segment]
            incr segment_count
            incr failures
            continue
        }
        foreach group_macro $groups {
            set group_name [plan_canonical [string map {\\ {}} [$group_macro getName]]]
            set group_index ""
            regexp {\[([0-9]+)\]} $group_name -> group_index
            array unset way_memo
            set pins [start_pins $near(ports) $near(macros) $near_specs $group_index $direction]
            set results [lmap pin $pins {way $pin $direction}]
            group_line $bus $group_name $segment $direction $pins $plan_list $layers [longest_of $pins $results]
        }
        continue
    }

    # One group for the ports
    set group_macro ""
    set group_index ""
    if {[llength $near(ports)]} {
        array unset way_memo
        set pins [start_pins $near(ports) {} $near_specs "" $direction]
        set results [lmap pin $pins {way $pin $direction}]
        group_line $bus all $segment $direction $pins $plan_list $layers [longest_of $pins $results]
        continue
    }

    # One group for each pair of stations
    array unset way_memo
    foreach spec $near_specs {
        lassign $spec station patterns
        set indices [expr {[string first % $patterns] >= 0 ? [plan_indices $patterns] : [list ""]}]
        foreach index $indices {
            set near_key [expr {$index eq "" ? $station : "$station\[$index\]"}]
            set pins [start_pins {} {} [list $spec] $index $direction]
            set results [lmap pin $pins {way $pin $direction}]
            set keys {}
            foreach result $results {
                lappend keys {*}[dict keys [lindex $result 0]]
            }
            set keys [lsort -unique $keys]
            if {![llength $keys]} {
                group_line $bus $near_key $segment $direction $pins $plan_list $layers [longest_of $pins $results]
            }
            foreach key $keys {
                set pair [expr {$direction eq "forward" ? "$near_key>$key" : "$key>$near_key"}]
                group_line $bus $pair $segment $direction $pins $plan_list $layers \
                    [longest_of $pins $results $key]
            }
        }
    }
}

# =============================================================================
# Stations against their boxes
# =============================================================================
# Each station's registers and own enable and select cells must lie inside
# its box, and a station held by region inside its region.
report_line ""
set station_format "%-10s %-24s %-24s %6s %7s  %s"
report_line [format $station_format station name held cells outside status]
foreach {station region box patterns} $stations {
    set indices [expr {[string first % $patterns] >= 0 ? [plan_indices $patterns] : [list ""]}]
    foreach index $indices {
        set key [expr {$index eq "" ? $station : "$station\[$index\]"}]
        if {[catch {station_holder $station $index} holder]} {
            report_line [format $station_format station $key - - - "FAIL $holder"]
            incr failures
            continue
        }
        lassign $holder boxes held
        set registers [plan_members $patterns $index]
        set cells [expr {$box eq "region" ? $registers : [plan_station_cells $registers]}]
        set away {}
        foreach inst $cells {
            set cell_box [$inst getBBox]
            set inside 0
            foreach holder_box $boxes {
                lassign $holder_box x0 y0 x1 y1
                if {[$cell_box xMin] >= $x0 && [$cell_box xMax] <= $x1 && [$cell_box yMin] >= $y0 && [$cell_box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend away $inst
            }
        }
        set status ok
        if {![llength $registers]} {
            set status "FAIL no registers"
        } elseif {[llength $away]} {
            set status [expr {$box eq "region" ? "FAIL outside its region" : "FAIL outside its box"}]
        }
        report_line [format $station_format station $key $held [llength $cells] [llength $away] $status]
        foreach inst [lrange $away 0 2] {
            report_line "    [string map {\\ {}} [$inst getName]] [place_of $inst] outside [join [lmap holder_box $boxes {
                format "(%.1f %.1f %.1f %.1f)" {*}[lmap value $holder_box {expr {$value / double($dbu)}}]
            }] { }]"
        }
        incr failures [expr {$status ne "ok"}]
        incr segment_count
    }
}
close $report

if {$lengths ne "routed"} {
    puts "check_bus_report: estimate from $lengths only, $failures of $segment_count bus segments and stations fail, see $report_file"
    exit 1
}
if {$failures} {
    puts "check_bus_report: FAIL $failures of $segment_count bus segments and stations, see $report_file"
    exit 1
}
puts "check_bus_report: ok all $segment_count bus segments and stations within their plan, see $report_file"
