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

# Registers and macros end a segment
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [$pin instance]] 1
}

proc is_station {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    return [dict exists $::registers [string map {\\ {}} [$inst getName]]]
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

# =============================================================================
# Segments
# =============================================================================
# A segment is the longest routed way from a pin through logic cells to the
# next register or macro, or back from a pin to the previous one. Scan pins
# are left out, because chains are timed only in shift mode, and so are
# clock pins behind a clock gate and the reset and scan enable nets. Each
# result is {routed_um pins_um unrouted_nets station}, where the station ends
# the longest way and the unrouted nets are those of every way.
proc skipped_pin {term} {
    if {[string match *dbITerm* $term] && [[$term getMTerm] getName] in {SI SE CLK clk rclk wclk}} {
        return 1
    }
    set net [$term getNet]
    return [expr {$net ne "NULL" && [dict exists $::static_nets [$net getName]]}]
}

# Resets and scan enable reach the port registers straight from their pins,
# and a longest way would otherwise end on them. Their nets are left out up
# to the first cell that is not a buffer or an inverter.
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
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

proc forward {driver} {
    global forward_memo
    if {[info exists forward_memo($driver)]} {
        return $forward_memo($driver)
    }
    set forward_memo($driver) {0 0 {} {}}
    set best {0 0 {} {}}
    set unrouted {}
    set net [$driver getNet]
    if {$net ne "NULL"} {
        dict for {load routed} [load_distances $net] {
            if {$load eq $driver || [skipped_pin $load]} continue
            if {[string match *dbITerm* $load] && [$load isOutputSignal]} continue
            set direct [pin_distance $driver $load]
            if {$routed eq ""} {
                lappend unrouted [$net getName]
                set routed $direct
            }
            set beyond [list 0 0 {} $load]
            if {[string match *dbITerm* $load]} {
                set inst [$load getInst]
                set beyond [list 0 0 {} $inst]
                if {![is_station $inst]} {
                    set beyond {0 0 {} {}}
                    foreach output [$inst getITerms] {
                        if {![$output isOutputSignal]} continue
                        set candidate [forward $output]
                        lappend unrouted {*}[lindex $candidate 2]
                        if {[lindex $candidate 0] >= [lindex $beyond 0]} {
                            set beyond $candidate
                        }
                    }
                }
            }
            set total [expr {$routed + [lindex $beyond 0]}]
            if {$total >= [lindex $best 0]} {
                set best [list $total [expr {$direct + [lindex $beyond 1]}] {} [lindex $beyond 3]]
            }
        }
    }
    set result [lreplace $best 2 2 [lsort -unique $unrouted]]
    set forward_memo($driver) $result
    return $result
}

proc backward {load} {
    global backward_memo
    if {[info exists backward_memo($load)]} {
        return $backward_memo($load)
    }
    set backward_memo($load) {0 0 {} {}}
    set result {0 0 {} {}}
    set net [$load getNet]
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver ne ""} {
        set routed [dict get [load_distances $net] $load]
        set direct [pin_distance $driver $load]
        set unrouted {}
        if {$routed eq ""} {
            lappend unrouted [$net getName]
            set routed $direct
        }
        set before [list 0 0 {} $driver]
        if {[string match *dbITerm* $driver]} {
            set inst [$driver getInst]
            set before [list 0 0 {} $inst]
            if {![is_station $inst]} {
                set before {0 0 {} {}}
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal] || [skipped_pin $input]} continue
                    set candidate [backward $input]
                    lappend unrouted {*}[lindex $candidate 2]
                    if {[lindex $candidate 0] >= [lindex $before 0]} {
                        set before $candidate
                    }
                }
            }
        }
        set result [list [expr {$routed + [lindex $before 0]}] [expr {$direct + [lindex $before 1]}] \
                        [lsort -unique $unrouted] [lindex $before 3]]
    }
    set backward_memo($load) $result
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
        return [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [$term getName]
}

# Output or data input pins of the stations
proc station_pins {stations side} {
    set found {}
    foreach inst $stations {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK} || [skipped_pin $iterm]} continue
            if {$side eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Bus ends: ports, or one group of macro pins for each instance
proc bus_groups {patterns io_type} {
    global block
    set groups [dict create]
    foreach pattern $patterns {
        if {[string first / $pattern] < 0} {
            foreach bterm [$block getBTerms] {
                if {[string match $pattern [$bterm getName]] && ($io_type eq "" || [$bterm getIoType] eq $io_type)} {
                    dict lappend groups ports $bterm
                }
            }
            continue
        }
        lassign [split $pattern /] master_name pin_pattern
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            foreach iterm [$inst getITerms] {
                if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
                    dict lappend groups [$inst getName] $iterm
                }
            }
        }
    }
    return $groups
}

# =============================================================================
# Buses
# =============================================================================
# Where the bus pins launch data (input ports, macro outputs), the first
# segment runs from each pin to the register at the end of its longest way,
# and the second onwards from those registers. Where they receive data, the
# last segment runs into each pin from the register at the start of its
# longest way, and the one before it into those registers.
# A trial plan or an estimate writes a report of its own beside the
# database, so that the routed report is kept.
set report_file [file rootname $database]_buses
if {[info exists ::env(BUS_PLAN)]} {
    append report_file _[file rootname [file tail $bus_plan]]
}
if {$lengths ne "routed"} {
    append report_file _$lengths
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
report_line ""
report_line [format "%-10s %-44s %-7s %5s %8s %9s %7s %8s %8s %9s %9s %8s  %s" \
    bus group segment pins trunk_um branch_um plan_um limit_um pins_um length_um slack_ps unrouted status]

# Branch of a group in a planned segment, 0 where no pattern matches
proc branch_um {segment group} {
    set name [string map {\\ {}} $group]
    foreach {pattern length} [lindex $segment 1] {
        if {[string match $pattern $name]} {
            return $length
        }
    }
    return 0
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

# One report line for a segment, 1 if it fails
proc judge {bus group label pins segment results} {
    global margin_pct margin_um
    set trunk [lindex $segment 0]
    set branch [branch_um $segment $group]
    set plan [expr {$trunk + $branch}]
    set limit [expr {$plan * (1 + $margin_pct / 100.0) + $margin_um}]
    set routed 0.0
    set direct 0.0
    set longest ""
    set unrouted {}
    foreach result $results pin $pins {
        if {[lindex $result 0] > $routed} {
            lassign $result routed direct
            set longest [list $pin [lindex $result 3]]
        }
        lappend unrouted {*}[lindex $result 2]
    }
    set unrouted [lsort -unique $unrouted]
    set slack [worst_slack_ps $pins]
    set status ok
    if {![llength $pins]} {
        set status "FAIL no pins"
    } elseif {[llength $unrouted]} {
        set status "FAIL unrouted nets"
    } elseif {$routed > $limit} {
        set status "FAIL longer than the limit"
    }
    report_line [format "%-10s %-44s %-7s %5d %8.0f %9.0f %7.0f %8.0f %8.1f %9.1f %9s %8d  %s" \
        $bus $group $label [llength $pins] $trunk $branch $plan $limit $direct $routed \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [llength $unrouted] $status]
    foreach net [lrange $unrouted 0 4] {
        report_line "    unrouted $net"
    }
    if {$longest ne "" && [lindex $longest 1] ne ""} {
        lassign $longest pin station
        report_line "    longest between [term_name $pin] [place_of $pin] and [term_name $station] [place_of $station]"
    }
    return [expr {$status ne "ok"}]
}

set failures 0
set segment_count 0
foreach {bus source sink station_names layers segments patterns} $buses {
    if {[string match *_pins $source]} {
        set io_type INPUT
    } elseif {[string match *_pins $sink]} {
        set io_type OUTPUT
    } else {
        set io_type ""
    }
    set groups [bus_groups $patterns $io_type]
    if {![dict size $groups]} {
        report_line [format "%-10s %-44s FAIL no pin matches" $bus $patterns]
        incr segment_count
        incr failures
        continue
    }

    dict for {group terms} $groups {
        set term [lindex $terms 0]
        if {[string match *dbBTerm* $term]} {
            set launches [expr {[$term getIoType] eq "INPUT"}]
        } else {
            set launches [$term isOutputSignal]
        }

        set measured {}
        if {$launches} {
            set results [lmap term $terms {forward $term}]
            lappend measured first [lindex $segments 0] $terms $results
            if {[llength $segments] > 1} {
                set stations [lsearch -all -inline -not -exact [lsort -unique [lmap result $results {lindex $result 3}]] {}]
                set outputs [station_pins [lsearch -all -inline -glob $stations *dbInst*] output]
                lappend measured second [lindex $segments 1] $outputs [lmap term $outputs {forward $term}]
            }
        } else {
            set results [lmap term $terms {backward $term}]
            if {[llength $segments] > 1} {
                set stations [lsearch -all -inline -not -exact [lsort -unique [lmap result $results {lindex $result 3}]] {}]
                set inputs [station_pins [lsearch -all -inline -glob $stations *dbInst*] input]
                lappend measured before [lindex $segments end-1] $inputs [lmap term $inputs {backward $term}]
            }
            lappend measured last [lindex $segments end] $terms $results
        }

        foreach {label plan pins results} $measured {
            incr segment_count
            incr failures [judge $bus $group $label $pins $plan $results]
        }
    }
}
close $report

if {$lengths ne "routed"} {
    puts "check_bus_report: estimate from $lengths only, $failures of $segment_count bus segments fail, see $report_file"
    exit 1
}
if {$failures} {
    puts "check_bus_report: FAIL $failures of $segment_count bus segments, see $report_file"
    exit 1
}
puts "check_bus_report: ok all $segment_count bus segments within their plan, see $report_file"
