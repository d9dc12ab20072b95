# -----------------------------------------------------------------------------
# station_place.tcl  Cells held in their regions and station boxes
# -----------------------------------------------------------------------------
source $flow_dir/bus_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
    return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Signal pins that carry data (clock, scan and supply pins are left out)
proc data_pin {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {CLK SE SI clk rclk wclk}} {
        return 0
    }
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && ![regexp {rst|scan_en} [$net getName]]}]
}

# =============================================================================
# Groups before global placement
# =============================================================================
if {$station_step eq "groups"} {
    interp recursionlimit {} 20000

    # Groups of the regions written by the floorplan
    set region_names [lmap {name boxes} $regions {set name}]
    set group_of_region [dict create]
    foreach name $region_names {
        set region [$block findRegion region_$name]
        if {$region eq "NULL"} {
            error "station_place: the floorplan has no region $name"
        }
        dict set group_of_region $name [odb::dbGroup_create $region $name]
    }
    set group_of [dict create]
    set home [dict create]

    # Station cells
    set station_count 0
    foreach {station region box patterns} $stations {
        if {$box eq "region"} continue
        set indices [expr {[string first % $box] >= 0 ? [plan_indices $patterns] : [list ""]}]
        foreach index $indices {
            set key [string map [list % $index] $box]
            set region [$block findRegion station_$key]
            if {$region eq "NULL"} {
                error "station_place: the floorplan has no station box $key"
            }
            set group [$block findGroup station_$key]
            if {$group eq "NULL"} {
                set group [odb::dbGroup_create $region station_$key]
            }
            set registers [plan_members $patterns $index]
            if {![llength $registers]} {
                puts "station_place: warning, station $station $index has no registers"
            }
            set cells [plan_station_cells $registers]
            foreach inst $cells {
                if {[dict exists $group_of $inst]} continue
                $group addInst $inst
                dict set group_of $inst $group
                dict set home $inst [lindex [dict get [plan_station_boxes] $key] 4]
                incr station_count
            }
        }
    }
    puts "station_place: $station_count cells in [llength [$block getGroups]] groups before the regions"

    # Registers and macros by name
    set register_regions [plan_register_regions]
    set unplaced {}
    foreach entry [plan_registers] {
        set inst [lindex $entry 0]
        if {[dict exists $group_of $inst]} continue
        if {![dict exists $register_regions $inst]} {
            lappend unplaced [lindex $entry 1 2]
            continue
        }
        set region [dict get $register_regions $inst]
        [dict get $group_of_region $region] addInst $inst
        dict set group_of $inst [dict get $group_of_region $region]
        dict set home $inst $region
    }
    if {[llength $unplaced]} {
        puts "station_place: warning, [llength $unplaced] registers in no region, such as [lrange [lsort -unique $unplaced] 0 9]"
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach {region patterns} $region_registers {
            foreach pattern $patterns {
                if {[string match [string map {[ \\[ ] \\]} [lindex [split $pattern @] 0]] $name]} {
                    dict set home $inst $region
                    break
                }
            }
            if {[dict exists $home $inst]} break
        }
    }

    # Ports by their pin group
    set port_region [dict create]
    foreach bterm [$block getBTerms] {
        foreach {group region} $pin_regions {
            foreach {name edge span patterns} $pin_groups {
                if {$name ne $group} continue
                foreach pattern $patterns {
                    if {[string match $pattern [$bterm getName]]} {
                        dict set port_region [$bterm getName] $region
                    }
                }
            }
        }
    }

    # Logic cells by the regions that their loads reach, through logic
    set bit_of [dict create]
    set bit 1
    foreach name $region_names {
        dict set bit_of $name $bit
        set bit [expr {$bit << 1}]
    }
    proc end_bits {inst direction} {
        upvar #0 reach_memo_$direction memo
        if {[info exists memo($inst)]} {
            return $memo($inst)
        }
        set memo($inst) 0
        set bits 0
        foreach iterm [$inst getITerms] {
            if {![data_pin $iterm]} continue
            if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            foreach bterm [$net getBTerms] {
                if {[dict exists $::port_region [$bterm getName]]} {
                    set bits [expr {$bits | [dict get $::bit_of [dict get $::port_region [$bterm getName]]]}]
                }
            }
            foreach other [$net getITerms] {
                if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                if {![data_pin $other]} continue
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $::home $cell]} {
                    set bits [expr {$bits | [dict get $::bit_of [dict get $::home $cell]]}]
                } elseif {![is_register $cell] && ![[$cell getMaster] isBlock]} {
                    set bits [expr {$bits | [end_bits $cell $direction]}]
                }
            }
        }
        set memo($inst) $bits
        return $bits
    }
    proc single_region {bits} {
        foreach {name bit} $::bit_of {
            if {$bits == $bit} {
                return $name
            }
        }
        return ""
    }

    # A cell whose loads lie in several regions goes to the region of its
    # drivers. Global placement diverged with such cells left free, so the
    # few that remain (logic shared by regions) go to the first region that
    # they reach.
    set counts [dict create loads 0 drivers 0 shared_buffers 0 shared_logic 0]
    set shared_by [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $group_of $inst] || [$master isBlock] || [is_register $inst]
            || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
        set forward [end_bits $inst forward]
        set region [single_region $forward]
        set reason loads
        if {$region eq ""} {
            set region [single_region [end_bits $inst backward]]
            set reason drivers
        }
        if {$region eq ""} {
            set bits [expr {$forward ? $forward : [end_bits $inst backward]}]
            foreach name $region_names {
                if {$bits & [dict get $bit_of $name]} {
                    set region $name
                    break
                }
            }
            set reason [expr {[is_buffer $inst] ? "shared_buffers" : "shared_logic"}]
            set reached [lmap name $region_names {expr {$bits & [dict get $bit_of $name] ? $name : [continue]}}]
            dict incr shared_by [join $reached +]
        }
        if {$region eq ""} {
            set region centre
        }
        dict incr counts $reason
        [dict get $group_of_region $region] addInst $inst
        dict set group_of $inst [dict get $group_of_region $region]
    }
    puts "station_place: logic cells placed by the region of their loads [dict get $counts loads],\
of their drivers [dict get $counts drivers], shared by regions [dict get $counts shared_logic] and\
[dict get $counts shared_buffers] buffers"
    dict for {regions count} $shared_by {
        puts "station_place: $count cells reach $regions"
    }

    set held_by [dict create]
    set held_names [dict create]
    dict for {inst group} $group_of {
        dict set held_by $inst [$group getName]
        dict set held_names [$inst getName] [$group getName]
    }

    # Global placement fails on a group without cells
    foreach group [$block getGroups] {
        if {![llength [$group getInsts]]} {
            puts "station_place: [$group getName] has no cells"
            odb::dbGroup_destroy $group
        }
    }

    # Load of each region against its area
    foreach group [$block getGroups] {
        set area 0.0
        foreach inst [$group getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
        set space 0.0
        foreach box [[$group getRegion] getBoundaries] {
            set space [expr {$space + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        }
        puts [format "station_place: %-24s %6d cells %8.1f um2 in %8.1f um2 (%.0f%%)" [$group getName] \
            [llength [$group getInsts]] $area $space [expr {100.0 * $area / max($space, 1.0)}]]
    }
}

# =============================================================================
# Boxes of each holder
# =============================================================================
# The groups step records the holder of every cell, a region or a station
# box, which stays after the groups are removed.
proc holder_boxes {name} {
    set region [[ord::get_db_block] findRegion [expr {[string match station_* $name] ? $name : "region_$name"}]]
    return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc holders {} {
    set result [dict create]
    dict for {inst name} $::held_by {
        dict lappend result $name $inst
    }
    return $result
}

# Nearest place of a cell inside some boxes, or "" where it is inside
proc nearest_inside {inst boxes} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set best ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set new_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set new_y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $new_x $new_y]
        }
    }
    return [expr {[lindex $best 0] > 0 ? [lrange $best 1 2] : ""}]
}

# Region of a holder, the enclosing region for a station box
proc holder_region {name} {
    if {![string match station_* $name]} {
        return $name
    }
    return [lindex [dict get [plan_station_boxes] [string range $name 8 end]] 4]
}

# =============================================================================
# Parts of split regions
# =============================================================================
# A link region and the east port region are two boxes, above and below the
# band. Pulled to the nearer box, the link logic was split between them, and
# a path from a write buffer entry to P7 crossed the band six times
# (-2.39 ns). Registers and fixed station cells therefore take the part
# nearest to them, and each logic cell the part of most of the registers
# that it feeds, so that a path crosses the band at most once.
if {$station_step eq "hold" && ![info exists part_of]} {
    set parts_of_region [dict create]
    foreach name [lsort -unique [lmap {inst name} $held_by {holder_region $name}]] {
        set parts {}
        foreach box [holder_boxes $name] {
            lassign $box x0 y0 x1 y1
            set joined -1
            for {set index 0} {$index < [llength $parts]} {incr index} {
                foreach other [lindex $parts $index] {
                    lassign $other other_x0 other_y0 other_x1 other_y1
                    if {$x0 <= $other_x1 && $other_x0 <= $x1 && $y0 <= $other_y1 && $other_y0 <= $y1} {
                        set joined $index
                    }
                }
            }
            if {$joined < 0} {
                lappend parts [list $box]
            } else {
                lset parts $joined [concat [lindex $parts $joined] [list $box]]
            }
        }
        if {[llength $parts] > 1} {
            dict set parts_of_region $name $parts
        }
    }

    # Nearest part to start from
    set part_of [dict create]
    set fixed [dict create]
    dict for {inst name} $held_by {
        set region [holder_region $name]
        if {![dict exists $parts_of_region $region]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set index 0
        foreach part [dict get $parts_of_region $region] {
            foreach box $part {
                lassign $box x0 y0 x1 y1
                set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    dict set part_of $inst $index
                }
            }
            incr index
        }
        if {[$inst getPlacementStatus] eq "FIRM"} {
            dict set fixed $inst 1
        }
    }

    # Registers reached forward through logic of the same region
    proc load_registers {inst} {
        upvar #0 load_register_memo memo
        if {[info exists memo($inst)]} {
            return $memo($inst)
        }
        set memo($inst) {}
        set found [dict create]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || ![data_pin $iterm]} continue
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isInputSignal] || ![data_pin $other]} continue
                set cell [$other getInst]
                if {![dict exists $::part_of $cell]} continue
                if {[is_register $cell] || [dict exists $::fixed $cell]} {
                    dict set found $cell [dict get $::part_of $cell]
                } else {
                    set found [dict merge $found [load_registers $cell]]
                }
            }
        }
        set memo($inst) $found
        return $found
    }
    array unset load_register_memo
    set changed 0
    set logic 0
    dict for {inst index} $part_of {
        if {[dict exists $fixed $inst] || [is_register $inst]} continue
        incr logic
        set votes [dict create]
        foreach part [dict values [load_registers $inst]] {
            dict incr votes $part
        }
        if {![dict size $votes]} continue
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        if {$best != $index} {
            dict set part_of $inst $best
            incr changed
        }
    }
    array unset load_register_memo
    puts "station_place: $changed of $logic logic cells of split regions moved to the part of their registers"
}

# =============================================================================
# Count of cells outside their boxes
# =============================================================================
# Hold also lists the movable ones, nearest first, for the pull below, and
# counts a cell of a split region outside the part given to it.
if {$station_step in {hold count}} {
    set outside [dict create]
    set region_total 0
    set station_total 0
    set movers {}
    dict for {name cells} [holders] {
        set boxes [holder_boxes $name]
        foreach inst $cells {
            if {$station_step eq "hold" && [dict exists $part_of $inst]} {
                set place [nearest_inside $inst [lindex [dict get $parts_of_region [holder_region $name]] [dict get $part_of $inst]]]
            } else {
                set place [nearest_inside $inst $boxes]
            }
            if {$place eq ""} continue
            dict incr outside $name
            if {[string match station_* $name]} {
                incr station_total
            } else {
                incr region_total
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
                lassign [$inst getLocation] x y
                lassign $place near_x near_y
                lappend movers [list [expr {abs($near_x - $x) + abs($near_y - $y)}] $inst $name $near_x $near_y]
            }
        }
    }
    puts "station_place: $region_total region cells and $station_total station cells outside their boxes\
[expr {[dict size $outside] ? "($outside)" : ""}]"
}

# =============================================================================
# Pull into the regions after global placement
# =============================================================================
# Pulled to the nearest point of its region, each cell would land on the
# region's edge, and the piles there stopped the fenced detailed placer
# (DPL-0017). The core is therefore cut into bins of 16 rows square, each
# filled to the placement density, and a cell goes to a random spot of the
# first bin of its region with room, walking inward in the direction of its
# pull. Cells nearest their region go first, so the order across an edge is
# kept. A cell whose walk finds no room takes the nearest bin with room,
# looked for ring by ring up to 12 bins away and then over the whole region.
# The bins are filled to 80% with the padding counted. At 85% the repair
# that follows left a bank channel too full for the fenced detailed placer
# (DPL-0017), and at 70% more cells went far from where they were placed
# and repair added 6,755 buffers instead of 4,117.
if {$station_step eq "hold"} {
    set row [lindex [$block getRows] 0]
    set pad [expr {$place_padding_sites * [[$row getSite] getWidth]}]
    set bin_size [expr {16 * [[$row getSite] getHeight]}]
    set pull_density 0.80
    set core [$block getCoreArea]
    set core_x0 [$core xMin]
    set core_y0 [$core yMin]
    set columns [expr {int(ceil(([$core xMax] - $core_x0) / double($bin_size)))}]
    set rows [expr {int(ceil(([$core yMax] - $core_y0) / double($bin_size)))}]
    expr {srand(7)}

    # Room of each region in each bin, less the cells that stay
    array unset room
    array unset spot
    array unset region_bins
    set region_boxes {}
    foreach name [lsort -unique [lmap {inst name} $held_by {holder_region $name}]] {
        foreach box [holder_boxes $name] {
            lappend region_boxes [list $name {*}$box]
            lassign $box x0 y0 x1 y1
            for {set column [expr {($x0 - $core_x0) / $bin_size}]} {$column <= ($x1 - 1 - $core_x0) / $bin_size} {incr column} {
                for {set line [expr {($y0 - $core_y0) / $bin_size}]} {$line <= ($y1 - 1 - $core_y0) / $bin_size} {incr line} {
                    set bx0 [expr {max($x0, $core_x0 + $column * $bin_size)}]
                    set by0 [expr {max($y0, $core_y0 + $line * $bin_size)}]
                    set bx1 [expr {min($x1, $core_x0 + ($column + 1) * $bin_size)}]
                    set by1 [expr {min($y1, $core_y0 + ($line + 1) * $bin_size)}]
                    set area [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
                    set key $column,$line,$name
                    if {![info exists room($key)]} {
                        set room($key) 0.0
                        lappend region_bins($name) $key
                    }
                    set room($key) [expr {$room($key) + $pull_density * $area}]
                    if {![info exists spot($key)] || $area > [lindex $spot($key) 4]} {
                        set spot($key) [list $bx0 $by0 $bx1 $by1 $area]
                    }
                }
            }
        }
    }
    set moving [dict create]
    foreach entry $movers {
        dict set moving [lindex $entry 1] 1
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $moving $inst] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[dict exists $held_by $inst]} {
            set name [holder_region [dict get $held_by $inst]]
        } else {
            set name ""
            foreach entry $region_boxes {
                lassign $entry region x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set name $region
                    break
                }
            }
        }
        set key [expr {($x - $core_x0) / $bin_size}],[expr {($y - $core_y0) / $bin_size}],$name
        if {[info exists room($key)]} {
            set room($key) [expr {$room($key) - double([$master getWidth] + 2 * $pad) * [$master getHeight]}]
        }
    }

    # Bin with room, first along the pull and then ring by ring
    set pulled 0
    set stranded 0
    foreach entry [lsort -real -index 0 $movers] {
        lassign $entry distance inst name near_x near_y
        set master [$inst getMaster]
        set width [$master getWidth]
        set height [$master getHeight]
        set area [expr {double($width + 2 * $pad) * $height}]
        lassign [$inst getLocation] x y
        set step_x [expr {$near_x > $x ? 1 : ($near_x < $x ? -1 : 0)}]
        set step_y [expr {$near_y > $y ? 1 : ($near_y < $y ? -1 : 0)}]
        set column [expr {($near_x + $width / 2 - $core_x0) / $bin_size}]
        set line [expr {($near_y + $height / 2 - $core_y0) / $bin_size}]
        set found ""
        while {[info exists room($column,$line,$name)]} {
            if {$room($column,$line,$name) >= $area} {
                set found $column,$line,$name
                break
            }
            incr column $step_x
            incr line $step_y
            if {$step_x == 0 && $step_y == 0} break
        }
        set column [expr {($near_x + $width / 2 - $core_x0) / $bin_size}]
        set line [expr {($near_y + $height / 2 - $core_y0) / $bin_size}]
        for {set ring 1} {$ring <= 12 && $found eq ""} {incr ring} {
            for {set dx -$ring} {$dx <= $ring && $found eq ""} {incr dx} {
                set step [expr {abs($dx) == $ring ? 1 : 2 * $ring}]
                for {set dy -$ring} {$dy <= $ring} {incr dy $step} {
                    set key [expr {$column + $dx}],[expr {$line + $dy}],$name
                    if {[info exists room($key)] && $room($key) >= $area} {
                        set found $key
                        break
                    }
                }
            }
        }
        if {$found eq ""} {
            set target_x [expr {$near_x + $width / 2}]
            set target_y [expr {$near_y + $height / 2}]
            set best ""
            foreach key $region_bins($name) {
                if {$room($key) < $area} continue
                lassign $spot($key) bx0 by0 bx1 by1
                set gap [expr {abs(($bx0 + $bx1) / 2 - $target_x) + abs(($by0 + $by1) / 2 - $target_y)}]
                if {$best eq "" || $gap < $best} {
                    set best $gap
                    set found $key
                }
            }
        }
        if {$found eq ""} {
            $inst setLocation $near_x $near_y
            incr stranded
            continue
        }
        lassign $spot($found) bx0 by0 bx1 by1
        set x [expr {$bx0 + round(rand() * max(0, $bx1 - $bx0 - $width))}]
        set y [expr {$by0 + round(rand() * max(0, $by1 - $by0 - $height))}]
        $inst setLocation $x $y
        set room($found) [expr {$room($found) - $area}]
        incr pulled
    }
    puts "station_place: $pulled cells pulled into their regions, $stranded left on the edge for want of room"
}

# =============================================================================
# Groups kept for global placement
# =============================================================================
# Global placement diverged (GPL-0307) with the station boxes and the
# regions as groups of their own. The station cells are therefore packed
# into their boxes and fixed before it, and only the regions named in
# place_region_groups stay groups. The other cells are placed around the
# fixed stations and pulled into their region after it.
if {$station_step eq "loosen"} {
    foreach group [$block getGroups] {
        if {[string match station_* [$group getName]] || [$group getName] ni $place_region_groups} {
            odb::dbGroup_destroy $group
        }
    }
    puts "station_place: [llength [$block getGroups]] regions kept as groups for global placement"
}

# =============================================================================
# Station boxes packed
# =============================================================================
# The cells of each station box are laid in its rows in the order of their
# global placement, with the padding of the placer, and fixed there. Taps
# and other fixed cells in the box are stepped over.
if {$station_step eq "pack"} {
    set padding [expr {$place_padding_sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set unpacked 0
    set station_cells [dict create]
    dict for {name cells} [holders] {
        if {![string match station_* $name]} continue
        foreach inst $cells {
            dict set station_cells $inst 1
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
            }
        }
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [dict exists $station_cells $inst]} continue
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {name cells} [holders] {
        if {![string match station_* $name]} continue
        lassign [lindex [holder_boxes $name] 0] x0 y0 x1 y1

        # Fixed cells in the box
        set blocked {}
        foreach box $fixed {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
            lappend blocked $box
        }

        set queue [lsort -command {apply {{a b} {
            lassign [$a getLocation] ax ay
            lassign [$b getLocation] bx by
            expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
        }}} $cells]
        foreach row [$block getRows] {
            if {![llength $queue]} break
            set row_box [$row getBBox]
            if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
            set site_width [[$row getSite] getWidth]
            set origin [$row_box xMin]
            set cursor [expr {$origin + int(ceil(double(max($x0, $origin) - $origin) / $site_width)) * $site_width}]
            set limit [expr {min($x1, [$row_box xMax])}]
            set row_blocked {}
            foreach box $blocked {
                lassign $box bx0 by0 bx1 by1
                if {$by1 > [$row_box yMin] && $by0 < [$row_box yMax]} {
                    lappend row_blocked [list $bx0 $bx1]
                }
            }
            while {[llength $queue]} {
                set inst [lindex $queue 0]
                set width [[$inst getMaster] getWidth]
                set start [expr {$cursor + $padding}]
                set end [expr {$start + $width + $padding}]
                set clash ""
                foreach span $row_blocked {
                    lassign $span bx0 bx1
                    if {$bx0 < $end && $bx1 > $cursor} {
                        set clash $bx1
                    }
                }
                if {$clash ne ""} {
                    set cursor [expr {$origin + int(ceil(double($clash - $origin) / $site_width)) * $site_width}]
                    continue
                }
                if {$end > $limit} break
                $inst setOrient [$row getOrient]
                $inst setLocation $start [$row_box yMin]
                $inst setPlacementStatus FIRM
                set cursor $end
                set queue [lrange $queue 1 end]
            }
        }
        if {[llength $queue]} {
            puts "station_place: warning, [llength $queue] cells of $name do not fit its box"
            incr unpacked [llength $queue]
        }
    }
    puts "station_place: station boxes packed, $unpacked cells left to the placer"
}

# =============================================================================
# New cells after repair
# =============================================================================
# Scan stitching removes a few tie cells, so the holders are looked up again
# by instance name. A cell added by stitching or repair joins the nearest
# region, and the pull is then run again for those that stand outside it.
# Most of them stand over a macro, on a long wire from its pins, where the
# fenced detailed placer would find no free row within its reach.
if {$station_step eq "adopt"} {
    set region_boxes {}
    foreach name [lsort -unique [lmap {inst name} $held_names {holder_region $name}]] {
        foreach box [holder_boxes $name] {
            lappend region_boxes [list $name {*}$box]
        }
    }
    set held_by [dict create]
    set adopted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
        if {[dict exists $held_names [$inst getName]]} {
            dict set held_by $inst [dict get $held_names [$inst getName]]
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach entry $region_boxes {
            lassign $entry name x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set found $name
            }
        }
        dict set held_by $inst $found
        dict set held_names [$inst getName] $found
        incr adopted
    }
    puts "station_place: $adopted new cells joined the nearest region"
}

# =============================================================================
# Fences for legalization
# =============================================================================
# Each region gets a group of its held cells again, and the detailed placer
# keeps every group inside its boxes and other cells out of them. Station
# cells join the group of their box's region, and stay in the box because
# they are packed and fixed before each legalization. With the boxes as
# groups of their own inside the regions' groups, the detailed placer
# spent six minutes and still stopped with DPL-0017.
if {$station_step eq "fence"} {
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    set group_of_name [dict create]
    dict for {inst name} $held_by {
        set region_name [holder_region $name]
        if {![dict exists $group_of_name $region_name]} {
            dict set group_of_name $region_name [odb::dbGroup_create [$block findRegion region_$region_name] $region_name]
        }
        [dict get $group_of_name $region_name] addInst $inst
    }
    puts "station_place: [dict size $group_of_name] region groups hold [dict size $held_by] cells for legalization"
}

# =============================================================================
# Station cells freed
# =============================================================================
# Later stages resize cells and legalize again, which they cannot do around
# fixed cells.
if {$station_step eq "free"} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
            && ![string match TAPCELL* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# =============================================================================
# Groups removed
# =============================================================================
# Later stages add clock and repair buffers that belong to no group, so the
# database is written without groups. The regions stay for the checks.
if {$station_step eq "release"} {
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
}
