# -----------------------------------------------------------------------------
# lib.tcl  Libraries, LEFs and corners for OpenROAD
# -----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
set_thread_count $thread_count

# =============================================================================
# LEF
# =============================================================================
# Only the first stage reads LEF. Later stages take it from their database.
proc load_lefs {} {
    foreach lef $::lefs {
        read_lef $lef
    }
}

# =============================================================================
# Liberty by corner
# =============================================================================
# The standard cells are read first because the first library sets the
# session's units (ps and fF). The SRAM views are in ns and pF.
proc load_liberty {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# =============================================================================
# Parasitics
# =============================================================================
# Needs a linked design. The platform gives M8 and M9 no resistance, which
# stops the IR drop analysis, so they get the extraction rules' values.
proc load_parasitics {} {
    source $::rc_script
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# =============================================================================
# Clock arrival by floorplan region
# =============================================================================
# Regions follow the macro band: the gaps between the calendar and link macro
# columns (west link, west bank, centre, east bank and east link channels),
# and the register rows north and south of the band.
proc floorplan_regions {} {
    set columns {}
    set band_y0 1e9
    set band_y1 -1e9
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getHeight] < 50 * $dbu} continue
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
        set band_y0 [expr {min($band_y0, [$box yMin])}]
        set band_y1 [expr {max($band_y1, [$box yMax])}]
    }
    set merged {}
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1] + 10 * $dbu} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    set gaps {}
    for {set i 1} {$i < [llength $merged]} {incr i} {
        lappend gaps [list [lindex $merged [expr {$i - 1}] 1] [lindex $merged $i 0]]
    }
    set names [expr {[llength $gaps] == 5 ? {west_link west_bank centre east_bank east_link} : {}}]
    set regions {}
    for {set i 0} {$i < [llength $gaps]} {incr i} {
        set name [expr {[llength $names] ? [lindex $names $i] : "channel_$i"}]
        lappend regions [list $name {*}[lindex $gaps $i]]
    }
    return [list $band_y0 $band_y1 $regions]
}

proc region_of {regions x y} {
    lassign $regions band_y0 band_y1 channels
    if {$y < $band_y0} {
        return south_rows
    }
    if {$y > $band_y1} {
        return north_rows
    }
    foreach channel $channels {
        lassign $channel name x0 x1
        if {$x >= $x0 && $x <= $x1} {
            return $name
        }
    }
    return macro_band
}

# Rising arrival at every register and macro clock pin, by region, and the
# share of the worst failing setup paths that would pass with launch and
# capture clocked together (the path's clock skew taken out).
proc report_clock_regions {label {path_count 1000}} {
    set regions [floorplan_regions]
    set arrivals [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin_names {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {clk rclk wclk}} {
                    lappend pin_names [$mterm getName]
                }
            }
            set key "macro_[$master getName]"
        } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
            set pin_names {CLK}
            lassign [$inst getLocation] x y
            set key [region_of $regions $x $y]
        } else {
            continue
        }
        foreach pin_name $pin_names {
            set pin [sta::find_pin "[$inst getName]/$pin_name"]
            if {$pin eq "NULL"} continue
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path eq "NULL"} continue
            dict lappend arrivals $key [expr {[$path arrival] * 1e12}]
        }
    }
    puts "clock regions ($label): region, clock pins, min, mean, max arrival in ps"
    foreach key [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $key]
        puts [format "  %-28s %5d %7.1f %7.1f %7.1f" $key [llength $values] \
            [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] \
            [tcl::mathfunc::max {*}$values]]
    }
    set failing 0
    set by_skew 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max 0] {
        incr failing
        if {[$path_end slack] + [$path_end clk_skew] >= 0} {
            incr by_skew
        }
    }
    puts [format "clock regions (%s): %d of the worst %d failing setup paths pass without their clock skew" \
        $label $by_skew $failing]
}

# =============================================================================
# Port register groups
# =============================================================================
# Registers that capture a group's inputs or launch its outputs, found from
# the timing paths to and from its ports as the port clock check finds them
proc port_group_registers {patterns} {
    set found {}
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        foreach path_end [find_timing_paths -from $inputs -path_delay max \
                              -group_path_count 100000 -endpoint_path_count 1] {
            lappend found [sta::sta_to_db_inst [[$path_end pin] instance]]
        }
    }
    if {[llength $outputs]} {
        foreach path_end [find_timing_paths -to $outputs -path_delay max \
                              -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            lappend found [sta::sta_to_db_inst [[[[$path_end path] start_path] pin] instance]]
        }
    }
    set registers {}
    foreach inst [lsort -unique $found] {
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend registers $inst
        }
    }
    return $registers
}
