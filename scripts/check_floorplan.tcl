# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl
source $flow_dir/bus_plan.tcl

set database $build_dir/4_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {item ok detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "check_floorplan: %-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# =============================================================================
# Outline and utilization
# =============================================================================
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - 1.5) < 0.02}] \
    [format "%.3f x %.3f um, %.3f:1 (3:2, long east-west)" $die_width $die_height $aspect]
lassign $frozen_outline frozen_width frozen_height
verdict frozen_outline [expr {abs($die_width - $frozen_width) < 1e-3 && abs($die_height - $frozen_height) < 1e-3}] \
    [format "%.3f x %.3f um against the frozen %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]

set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set utilization_limit 60.0
verdict utilization [expr {$utilization <= $utilization_limit}] \
    [format "%.1f%% of the core (at most %.0f%%)" $utilization $utilization_limit]

# =============================================================================
# Macros
# =============================================================================
set counts [dict create]
foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
}
verdict macro_count [expr {[dict get $counts fakeram7_256x256] == 8 && [dict get $counts fakeram7_2048x39] == 4 \
    && [dict get $counts fakeregfile_64x64] == 4 && [dict get $counts fakeregfile_32x46] == 1}] $counts

# Band across the middle
set band_y0 1e9
set band_y1 -1e9
foreach inst $macros {
    set box [$inst getBBox]
    set band_y0 [expr {min($band_y0, [microns [$box yMin]])}]
    set band_y1 [expr {max($band_y1, [microns [$box yMax]])}]
}
set band_height [expr {$band_y1 - $band_y0}]
set band_offset [expr {abs(($band_y0 + $band_y1) / 2 - $die_height / 2)}]
verdict macro_band [expr {$band_height <= $band_height_um + 1.0 && $band_offset < 1.0}] \
    [format "%.2f um tall (plan %.1f), centre %.2f um off the middle" $band_height $band_height_um $band_offset]

# Pins face a channel
# Pins are on the left edge in R0, so a mirrored macro has them on the right.
# The nearest macro in front of the pins, among those that share rows with
# it, must be at least a link channel away.
set orientation_faults {}
foreach inst $macros {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        lappend orientation_faults "[$inst getName] $orientation"
        continue
    }
    set box [$inst getBBox]
    set facing_east [expr {$orientation eq "MY"}]
    set pin_x [expr {$facing_east ? [$box xMax] : [$box xMin]}]
    set clearance [expr {$facing_east ? [$die xMax] - $pin_x : $pin_x - [$die xMin]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing_east && [$other_box xMin] >= $pin_x} {
            set clearance [expr {min($clearance, [$other_box xMin] - $pin_x)}]
        } elseif {!$facing_east && [$other_box xMax] <= $pin_x} {
            set clearance [expr {min($clearance, $pin_x - [$other_box xMax])}]
        }
    }
    if {[microns $clearance] < $link_channel_um - 0.1} {
        lappend orientation_faults [format "%s %s faces %.2f um" [$inst getName] $orientation [microns $clearance]]
    }
}
verdict macro_orientation [expr {[llength $orientation_faults] == 0}] \
    [expr {[llength $orientation_faults] ? [join $orientation_faults "; "] : "every macro faces a channel"}]

# =============================================================================
# Keep-outs
# =============================================================================
# No standard cell within the halo of a macro
set halo [expr {round($macro_halo_um * $dbu) - 1}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo_um um of a macro"

# No short rows beside a macro, which taps cannot cover
set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < 14.0} {
        incr short_rows
    }
}
verdict short_rows [expr {$short_rows == 0}] "$short_rows rows under 14 um"

set placed 0
foreach cell $cells {
    if {[$cell isPlaced]} {
        incr placed
    }
}
verdict cells_placed [expr {$placed == [llength $cells]}] "$placed of [llength $cells] cells placed"

# =============================================================================
# Pins by interface
# =============================================================================
set north_row [list [expr {$band_y1}] $die_height]
set south_row [list 0.0 $band_y0]
set side_layer {west M4 east M4 north M5 south M5}
foreach {group edge span patterns} $pin_groups {
    set faults {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set member 1
            }
        }
        if {!$member} continue
        incr count
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend faults "$name has [llength $pins] pins"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set on_edge [dict create \
            west  [expr {[$box xMin] == [$die xMin]}] \
            east  [expr {[$box xMax] == [$die xMax]}] \
            north [expr {[$box yMax] == [$die yMax]}] \
            south [expr {[$box yMin] == [$die yMin]}]]
        if {![dict get $on_edge $edge]} {
            lappend faults [format "%s at (%.2f, %.2f) is off the %s edge" $name $x $y $edge]
            continue
        }
        if {$layer ne [dict get $side_layer $edge]} {
            lappend faults "$name on $layer"
        }
        switch $span {
            north_row { set inside [expr {$y >= [lindex $north_row 0] && $y <= [lindex $north_row 1]}] }
            south_row { set inside [expr {$y >= [lindex $south_row 0] && $y <= [lindex $south_row 1]}] }
            default   { set inside 1 }
        }
        if {!$inside} {
            lappend faults [format "%s at y %.2f is beside the macro band" $name $y]
        }
    }
    if {$count == 0} {
        lappend faults "no port matches"
    }
    verdict pins_$group [expr {[llength $faults] == 0}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 3] "; "] : "$count pins on the $edge edge, $span"}]
}

# =============================================================================
# Routing layers
# =============================================================================
set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
set supply_ok [expr {$signal_layer_max eq "M7" && $supply_layers eq {M8 M9}}]
verdict layer_settings $supply_ok "signals $signal_layer_min-$signal_layer_max, supplies on $supply_layers"

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {[$shape getTechLayer] getName}]] {
        if {[[$tech findLayer $layer_name] getRoutingLevel] > $top_signal} {
            incr high_wires
        }
    }
}
verdict signal_layers [expr {$high_wires == 0}] "$high_wires signal nets above $signal_layer_max"

set supply_layer_names {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layer_names [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layer_names [lsort -unique $supply_layer_names]
verdict supply_top [expr {"M9" in $supply_layer_names && "M8" in $supply_layer_names}] \
    "grid on [join $supply_layer_names {, }]"

# =============================================================================
# Fabric tracks on M7
# =============================================================================
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
}
set missing 0
set index 0
set reserved {}
foreach x $tracks {
    if {$index % 3 == 0} {
        lappend reserved $x
        if {![dict exists $covered $x]} {
            incr missing
        }
    }
    incr index
}
verdict m7_reservation [expr {$missing == 0}] \
    "[expr {[llength $reserved] - $missing}] of [llength $reserved] reserved tracks blocked over the die"

# Supply straps and signal wires stay off the reserved tracks
set half_width [expr {[$m7 getWidth] / 2}]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set origin [lindex $tracks 0]
proc on_reserved {x_min x_max} {
    global half_width pitch origin
    set first [expr {int(ceil(($x_min - $half_width - $origin + 1) / double(3 * $pitch)))}]
    return [expr {$origin + 3 * $pitch * $first - $half_width < $x_max}]
}
set strap_hits 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            if {[on_reserved [$box xMin] [$box xMax]]} {
                incr strap_hits
            }
        }
    }
}
set signal_hits 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
        if {[on_reserved [$shape xMin] [$shape xMax]]} {
            incr signal_hits
        }
    }
}
verdict m7_free [expr {$strap_hits == 0 && $signal_hits == 0}] \
    "$strap_hits straps and $signal_hits signal shapes on reserved tracks"

# =============================================================================
# Scan
# =============================================================================
set plain_flops 0
set unstitched 0
set scan_flops 0
foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        incr plain_flops
    }
    if {![string match SDFH* $master_name]} continue
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set input [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || $input eq "NULL"} {
        incr unstitched
    }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain"
verdict scan_stitched [expr {$unstitched == 0}] "$unstitched scan flops without SE or SI"

set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    if {$out_net eq "NULL" || $in_net eq "NULL" || [llength [$in_net getITerms]] == 0} {
        lappend chain_faults "chain $chain unconnected"
        continue
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend chain_faults "$scan_out_port\[$chain\] still tied"
        }
    }
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$scan_chains chains from $scan_in_port to $scan_out_port"}]

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
    puts "check_floorplan: FAIL ($failures items) on $database"
    exit 1
}
puts "check_floorplan: PASS on $database"
