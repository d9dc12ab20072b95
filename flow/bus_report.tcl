# -----------------------------------------------------------------------------
# bus_report.tcl  Segment length and worst slack per planned bus
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl
source $flow_dir/bus_plan.tcl

set stage 6_route
if {[info exists ::env(BUS_STAGE)]} {
    set stage $::env(BUS_STAGE)
}
read_db $build_dir/$stage.odb
load_liberty
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_sdc constraints/${design_name}_func.sdc
load_parasitics
set_wire_rc -clock -layer M5
if {$stage in {6_route 7_final}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Procedures
# =============================================================================
# Location of a timing pin in um
proc pin_location {pin} {
    global block dbu
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Manhattan length of the wires along a path, pin to pin
proc path_length {path_end} {
    set length 0.0
    set previous {}
    foreach pin [[$path_end path] pins] {
        set here [pin_location $pin]
        if {[llength $previous]} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return $length
}

# Registers at the far end of the paths through some pins
proc station_registers {paths side} {
    set found {}
    foreach path_end $paths {
        set pins [[$path_end path] pins]
        set pin [expr {$side eq "end" ? [lindex $pins 0] : [lindex $pins end]}]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            dict set found [get_full_name $cell] 1
        }
    }
    return [dict keys $found]
}

# Bus ends: ports, or one group of macro pins per instance
proc bus_groups {patterns} {
    global block
    set groups [dict create]
    foreach pattern $patterns {
        if {[string first / $pattern] < 0} {
            foreach port [get_ports -quiet $pattern] {
                dict lappend groups ports $port
            }
            continue
        }
        lassign [split $pattern /] master_name pin_pattern
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master_name} continue
            foreach pin [get_pins -quiet "[$inst getName]/$pin_pattern"] {
                dict lappend groups [$inst getName] $pin
            }
        }
    }
    return $groups
}

proc worst {paths} {
    set worst_path ""
    foreach path_end $paths {
        if {$worst_path eq "" || [$path_end slack] < [$worst_path slack]} {
            set worst_path $path_end
        }
    }
    return $worst_path
}

# =============================================================================
# Segments
# =============================================================================
# A bus whose pins launch data (input ports, macro outputs) is measured from
# the pins to its first station and from there to the next register. One
# whose pins receive data is measured from the last station to the pins and
# from the register before it.
set report [open $build_dir/${stage}_buses.rpt w]
set header [format "%-10s %-50s %-7s %8s %8s %9s" bus group segment plan_um path_um slack_ps]
puts $report $header
puts $header

foreach {bus source sink stations layers segments patterns} $buses {
    dict for {group pins} [bus_groups $patterns] {
        set direction [get_property [lindex $pins 0] direction]
        set launches [expr {$group eq "ports" ? $direction eq "input" : $direction eq "output"}]
        set through [find_timing_paths -through $pins -path_delay max -group_path_count 200 -endpoint_path_count 1]
        if {$launches} {
            set stations_found [station_registers $through end]
            set beyond {}
            if {[llength $stations_found]} {
                set beyond [find_timing_paths -from [get_cells $stations_found] -path_delay max -group_path_count 1]
            }
            set measured [list [worst $through] [worst $beyond]]
        } else {
            set stations_found [station_registers $through start]
            set before {}
            if {[llength $stations_found]} {
                set before [find_timing_paths -to [get_pins -of_objects [get_cells $stations_found] -filter "direction == input"] \
                                -path_delay max -group_path_count 1]
            }
            set measured [list [worst $before] [worst $through]]
            set segments [lrange [concat {-} $segments] end-1 end]
        }
        foreach path_end $measured plan [lrange [concat $segments {-}] 0 1] label {first second} {
            if {$path_end eq "" || $plan eq "-" || $plan eq ""} continue
            set line [format "%-10s %-50s %-7s %8.0f %8.1f %9.1f" $bus $group $label $plan \
                [path_length $path_end] [expr {[$path_end slack] * 1e12}]]
            puts $report $line
            puts $line
        }
    }
}
close $report
