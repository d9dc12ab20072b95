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
# Registers are keyed by the name that station patterns match: backslashes
# out, then the cell suffix and the bit index. Clock gates count as
# registers, because their enable pin ends a timed path.
proc station_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

set register_names [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set register_names $inst [station_name $inst]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set register_names $inst [station_name $inst]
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
        if {!$buffer && !$stage} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Station patterns to glob patterns. Brackets are literal, and doubled
# brackets hold a set of indices, so g_bank[[0246]]* becomes g_bank\[[0246]\]*.
proc glob_pattern {pattern} {
    return [string map {[[ {\[[} ]] {]\]} [ {\[} ] {\]}} $pattern]
}

proc in_stations {inst patterns} {
    set name [dict get $::register_names $inst]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The near end of a macro group is its own macro only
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

# What a way meets at a pin: the far end, the near end, something outside
# the ends, or a cell to pass through. A way back into the near end is that
# station's own hold or enable logic and is dropped.
proc meet {pin} {
    if {[string match *dbBTerm* $pin]} {
        foreach pattern $::far(ports) {
            if {[string match $pattern [$pin getName]]} {
                return [list far $pin]
            }
        }
        return [list outside [list port [$pin getName]]]
    }
    set inst [$pin getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set pin_name [[$pin getMTerm] getName]
        if {[macro_end $inst $pin_name $::far(macros)]} {
            return [list far $inst]
        }
        if {[macro_end $inst $pin_name $::near(macros) 1]} {
            return [list near $inst]
        }
        return [list outside [list macro $name/$pin_name]]
    }
    if {[dict exists $::register_names $inst]} {
        if {[in_stations $inst $::far(patterns)]} {
            return [list far $inst]
        }
        if {[in_stations $inst $::near(patterns)]} {
            return [list near $inst]
        }
        return [list outside [list register $name]]
    }
    if {$::through eq "buffers" && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        return [list outside [list cell "$name ([$master getName])"]]
    }
    return [list cell $inst]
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

# Longest way from a pin, forward to the loads or backward to the driver.
# The result is {routed_um pins_um unrouted far_end nets outside}, where the
# far end and the nets are those of the longest way, and the unrouted nets
# and the things outside the ends are those of every way.
proc way {term direction} {
    global way_memo
    set key [list $term $direction]
    if {[info exists way_memo($key)]} {
        return $way_memo($key)
    }
    set way_memo($key) {0 0 {} {} {} {}}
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

    set best {0 0 {} {} {} {}}
    set unrouted {}
    set outside {}
    foreach {pin routed direct} $steps {
        if {$routed eq ""} {
            lappend unrouted [$net getName]
            set routed $direct
        }
        lassign [meet $pin] kind object
        if {$kind eq "near"} continue
        if {$kind eq "outside"} {
            lappend outside $object
            continue
        }
        if {$kind eq "far"} {
            dict set ::far_pins $pin 1
            set beyond [list 0 0 {} $object {} {}]
        } else {
            set beyond {0 0 {} {} {} {}}
            foreach next [cell_pins $object $direction] {
                set candidate [way $next $direction]
                lappend unrouted {*}[lindex $candidate 2]
                lappend outside {*}[lindex $candidate 5]
                if {[lindex $candidate 3] ne "" && [lindex $candidate 0] >= [lindex $beyond 0]} {
                    set beyond $candidate
                }
            }
            if {[lindex $beyond 3] eq ""} continue
        }
        set total [expr {$routed + [lindex $beyond 0]}]
        if {[lindex $best 3] eq "" || $total >= [lindex $best 0]} {
            set best [list $total [expr {$direct + [lindex $beyond 1]}] {} [lindex $beyond 3] \
                          [concat [list $net] [lindex $beyond 4]] {}]
        }
    }
    lset best 2 [lsort -unique $unrouted]
    lset best 5 [lsort -unique $outside]
    set way_memo($key) $best
    return $best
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

# =============================================================================
# Ends
# =============================================================================
# An end list splits into station names, port patterns and macro
# {master pin} pairs.
proc split_ends {words} {
    set names {}
    set ports {}
    set macros {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "port"} {
            lappend ports [lindex $words [incr index]]
        } elseif {$word eq "macro"} {
            lappend macros [split [lindex $words [incr index]] /]
        } else {
            lappend names $word
        }
    }
    return [list $names $ports $macros]
}

# Glob patterns of some stations for a group's macro index, with an error
# for a station not in the table or one that needs an index the group lacks
proc station_patterns {names index} {
    set patterns {}
    foreach name $names {
        if {![dict exists $::station_table $name]} {
            error "station $name is not in the stations table"
        }
        foreach pattern [lindex [dict get $::station_table $name] 1] {
            if {[string first % $pattern] >= 0} {
                if {$index eq ""} {
                    error "station $name needs a macro index"
                }
                set pattern [string map [list % $index] $pattern]
            }
            lappend patterns [glob_pattern $pattern]
        }
    }
    return $patterns
}

# Pins where the ways of one end start: input ports and outputs going
# forward, output ports and inputs going backward
proc start_pins {side direction} {
    set found {}
    set io_type [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne $io_type} continue
        foreach pattern [dict get $side ports] {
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
            if {[macro_end $::group_macro [[$iterm getMTerm] getName] [dict get $side macros] 1]} {
                lappend found $iterm
            }
        }
    }
    dict for {inst name} $::register_names {
        if {![in_stations $inst [dict get $side patterns]]} continue
        foreach iterm [cell_pins $inst $direction] {
            lappend found $iterm
        }
    }
    return $found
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
report_line "layers      share of routed wire on the planned layers, nets of the longest way"
report_line ""
set line_format "%-10s %-46s %-7s %-8s %-9s %5s %6s %7s %6s %6s %8s %9s %9s %7s %6s  %s"
report_line [format $line_format bus group segment follow through pins trunk branch plan limit \
    pins_um length_um slack_ps layers unrouted status]

set station_table [dict create]
foreach {name place patterns} $stations {
    dict set station_table $name [list $place $patterns]
}

# First and second segments are followed forward from their from ends, and
# before and last segments backward from their to ends, so that every way
# starts at the end nearer the bus pins.
set directions {first forward second forward before backward last backward}

set failures 0
set segment_count 0
foreach {bus segment from to through trunk branches layers} $bus_segments {
    if {![dict exists $directions $segment]} {
        report_line [format "%-10s %-46s %-7s FAIL unknown segment" $bus - $segment]
        incr segment_count
        incr failures
        continue
    }
    set direction [dict get $directions $segment]
    set ends_from [split_ends $from]
    set ends_to [split_ends $to]

    # One group for each macro where the ways start
    set groups {}
    set start_ends [expr {$direction eq "forward" ? $ends_from : $ends_to}]
    set masters [lsort -unique [lmap spec [lindex $start_ends 2] {lindex $spec 0}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend groups $inst
        }
    }
    if {![llength $masters]} {
        set groups [list ""]
    }
    if {![llength $groups]} {
        report_line [format "%-10s %-46s %-7s FAIL no macro of $masters" $bus - $segment]
        incr segment_count
        incr failures
        continue
    }

    foreach group_macro $groups {
        incr segment_count
        set group_name all
        set index ""
        if {$group_macro ne ""} {
            set group_name [string map {\\ {}} [$group_macro getName]]
            regexp {\[([0-9]+)\]} $group_name unused index
        }
        if {[catch {
            set side_from [dict create patterns [station_patterns [lindex $ends_from 0] $index] \
                               ports [lindex $ends_from 1] macros [lindex $ends_from 2]]
            set side_to [dict create patterns [station_patterns [lindex $ends_to 0] $index] \
                             ports [lindex $ends_to 1] macros [lindex $ends_to 2]]
        } message]} {
            report_line [format "%-10s %-46s %-7s FAIL %s" $bus $group_name $segment $message]
            incr failures
            continue
        }
        if {$direction eq "forward"} {
            array set near $side_from
            array set far $side_to
        } else {
            array set near $side_to
            array set far $side_from
        }
        array unset way_memo
        set far_pins [dict create]
        set pins [start_pins [array get near] $direction]
        set results [lmap pin $pins {way $pin $direction}]

        # Longest way and what every way met
        set routed 0.0
        set direct 0.0
        set longest ""
        set nets {}
        set unrouted {}
        set outside {}
        foreach result $results pin $pins {
            if {[lindex $result 3] ne "" && ($longest eq "" || [lindex $result 0] > $routed)} {
                lassign $result routed direct
                set longest [list $pin [lindex $result 3]]
                set nets [lindex $result 4]
            }
            lappend unrouted {*}[lindex $result 2]
            lappend outside {*}[lindex $result 5]
        }
        set unrouted [lsort -unique $unrouted]
        set outside [lsort -unique $outside]

        set branch 0
        foreach {pattern length} $branches {
            if {[string match [glob_pattern $pattern] $group_name]} {
                set branch $length
                break
            }
        }
        set plan [expr {$trunk + $branch}]
        set limit [expr {$plan * (1 + $margin_pct / 100.0) + $margin_um}]
        set slack [worst_slack_ps [concat $pins [dict keys $far_pins]]]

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

        set status ok
        if {![llength $pins]} {
            set status "FAIL no pins"
        } elseif {[llength $outside]} {
            set status "FAIL way outside the stations"
        } elseif {$longest eq ""} {
            set status "FAIL no way between the ends"
        } elseif {[llength $unrouted]} {
            set status "FAIL unrouted nets"
        } elseif {$routed > $limit} {
            set status "FAIL longer than the limit"
        }
        report_line [format $line_format $bus $group_name $segment \
            $direction $through [llength $pins] $trunk $branch \
            [format %.0f $plan] [format %.0f $limit] [format %.1f $direct] [format %.1f $routed] \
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
