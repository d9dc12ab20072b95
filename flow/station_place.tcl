# -----------------------------------------------------------------------------
# station_place.tcl  Bus stations held at their planned places
# -----------------------------------------------------------------------------
# Sourced by place.tcl twice: with station_step set to "anchor" before global
# placement and to "release" after it.
source $flow_dir/bus_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [floorplan_regions] band_y0 band_y1 channels
set core [$block getCoreArea]

# =============================================================================
# Station members
# =============================================================================
# Netlist names lose their cell suffix and bit index before matching, and
# brackets in a pattern are literal.
proc station_base_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc station_members {patterns index} {
    set found {}
    set globs [lmap pattern $patterns {
        string map {[ \\[ ] \\]} [string map [list % $index] $pattern]
    }]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(DFF|SDF)} [$master getName]]} continue
        set name [station_base_name $inst]
        foreach glob $globs {
            if {[string match $glob $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Macros of one kind in index order, with their pin-side channel box
proc macro_channel_boxes {master_name channel_um} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
        set box [$inst getBBox]
        set channel [expr {round($channel_um * $::dbu)}]
        if {[$inst getOrient] eq "MY"} {
            set x0 [$box xMax]
            set x1 [expr {[$box xMax] + $channel}]
        } else {
            set x0 [expr {[$box xMin] - $channel}]
            set x1 [$box xMin]
        }
        lappend boxes $index [list $x0 [$box yMin] $x1 [$box yMax]]
    }
    return $boxes
}

# =============================================================================
# Regions
# =============================================================================
# The centre box spans the centre channel and 35 um either side of the band's
# mid-height, where a register is at most one trunk and one branch from every
# bank. The upper centre box is the rest of the channel above it, nearer the
# response pins in the north-west row.
foreach channel $channels {
    if {[lindex $channel 0] eq "centre"} {
        lassign $channel - centre_x0 centre_x1
    }
}
set margin [expr {round(2.0 * $dbu)}]
set band_mid [expr {($band_y0 + $band_y1) / 2}]
set centre_box [list [expr {$centre_x0 + $margin}] [expr {$band_mid - round(35 * $dbu)}] \
                     [expr {$centre_x1 - $margin}] [expr {$band_mid + round(35 * $dbu)}]]
set upper_centre_box [list [expr {$centre_x0 + $margin}] [expr {[lindex $centre_box 3] + $row_height}] \
                           [expr {$centre_x1 - $margin}] [expr {$band_y1 - $margin}]]

# Points on a grid inside a box, clear of every macro and its halo
proc free_points {box pitch_x pitch_y} {
    lassign $box x0 y0 x1 y1
    set halo [expr {round(2.5 * $::dbu)}]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set b [$inst getBBox]
            lappend macros [list [expr {[$b xMin] - $halo}] [expr {[$b yMin] - $halo}] \
                                 [expr {[$b xMax] + $halo}] [expr {[$b yMax] + $halo}]]
        }
    }
    set points {}
    for {set y $y0} {$y < $y1} {incr y $pitch_y} {
        for {set x $x0} {$x < $x1} {incr x $pitch_x} {
            set clear 1
            foreach m $macros {
                lassign $m mx0 my0 mx1 my1
                if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

# Ports on the data nets of a register, directly or through one logic cell
# (the flops have inverted outputs, and enables are muxes)
proc ports_near {inst place} {
    set die [[ord::get_db_block] getDieArea]
    set edge [expr {round(1.0 * $::dbu)}]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {CLOCK POWER GROUND}} continue
        lappend pins {*}[$net getBTerms]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set cell_name [[$cell getMaster] getName]
            if {$cell eq $inst || [[$cell getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} $cell_name]} continue
            foreach far [$cell getITerms] {
                set far_net [$far getNet]
                if {$far_net ne "NULL" && $far_net ne $net && [[$far getMTerm] getSigType] eq "SIGNAL"} {
                    lappend pins {*}[$far_net getBTerms]
                }
            }
        }
    }
    # Resets, clocks and scan come in on other edges
    set on_edge {}
    foreach bterm $pins {
        set box [$bterm getBBox]
        switch $place {
            west_pins  { set near [expr {[$box xMin] <= [$die xMin] + $edge}] }
            east_pins  { set near [expr {[$box xMax] >= [$die xMax] - $edge}] }
            north_pins { set near [expr {[$box yMax] >= [$die yMax] - $edge}] }
        }
        if {$near} {
            lappend on_edge $bterm
        }
    }
    return $on_edge
}

# Logic cells between some pins and the registers, macros or ports before
# (backward) or after (forward) them. Reset and scan enable nets are left out.
proc logic_cone {terms direction} {
    set seen [dict create]
    set cells [dict create]
    set queue $terms
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set net [[lindex $queue $head] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getSigType] ne "SIGNAL" || [regexp {rst|scan_en} [$net getName]]} continue
        foreach iterm [$net getITerms] {
            set wanted [expr {$direction eq "backward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
            if {!$wanted} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach next [$inst getITerms] {
                if {[[$next getMTerm] getSigType] ne "SIGNAL"} continue
                if {$direction eq "backward" ? [$next isInputSignal] : [$next isOutputSignal]} {
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $cells]
}

# Registers and macros that the outputs of a logic cell reach through logic
proc cone_ends {inst} {
    set ends [dict create]
    set seen [dict create $inst 1]
    set queue [list $inst]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        foreach output [[lindex $queue $head] getITerms] {
            if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
                    dict set ends $cell 1
                } elseif {![dict exists $seen $cell]} {
                    dict set seen $cell 1
                    lappend queue $cell
                }
            }
        }
    }
    return [dict keys $ends]
}

# Nearest point of a box
proc clamp_to {box x y} {
    lassign $box x0 y0 x1 y1
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# =============================================================================
# Anchor before global placement
# =============================================================================
# Port registers go beside their pins and the shared stations into the
# centre, fixed while the global placer spreads the rest around them.
if {$station_step eq "anchor"} {
    set anchored {}

    # Port registers
    # Each register takes the free slot nearest to the pin that it captures
    # or drives, in a grid of register widths and rows that starts at the
    # edge. A register behind logic aims at the middle of its station's pins.
    set register_pitch [expr {26 * $site_width}]
    set taken [dict create]
    set slot_offsets {}
    for {set inward 0} {$inward < 8} {incr inward} {
        for {set along -12} {$along <= 12} {incr along} {
            lappend slot_offsets [list $inward $along]
        }
    }
    set slot_offsets [concat {*}[lsort -command [list apply {{pitch row a b} {
        set da [expr {[lindex $a 0] * $pitch + abs([lindex $a 1]) * $row}]
        set db [expr {[lindex $b 0] * $pitch + abs([lindex $b 1]) * $row}]
        expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
    }} $register_pitch $row_height] $slot_offsets]]
    foreach {station place patterns} $stations {
        if {![string match *_pins $place]} continue
        set registers [station_members $patterns 0]
        foreach inst $registers {
            set pins [ports_near $inst $place]
            if {![llength $pins]} {
                foreach other $registers {
                    lappend pins {*}[ports_near $other $place]
                }
            }
            set xs {}
            set ys {}
            foreach bterm $pins {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set pin_x [lindex $xs [expr {[llength $xs] / 2}]]
            set pin_y [lindex $ys [expr {[llength $ys] / 2}]]
            switch $place {
                west_pins  { set x0 [expr {[$core xMin] + $margin}]; set step $register_pitch; set y0 $pin_y }
                east_pins  { set x0 [expr {[$core xMax] - $margin - $register_pitch}]; set step [expr {-$register_pitch}]; set y0 $pin_y }
                north_pins { set y0 [expr {[$core yMax] - $margin - $row_height}]; set step [expr {-$row_height}]; set x0 $pin_x }
            }
            set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]

            # Nearest free slot inside the core, counting both steps in um
            foreach {inward along} $slot_offsets {
                if {$place eq "north_pins"} {
                    set x [expr {$x0 + $along * $register_pitch}]
                    set y [expr {$y0 + $inward * $step}]
                } else {
                    set x [expr {$x0 + $inward * $step}]
                    set y [expr {$y0 + $along * $row_height}]
                }
                set inside [expr {$y >= [$core yMin] && $y + $row_height <= [$core yMax]
                                  && $x >= [$core xMin] && $x + $register_pitch <= [$core xMax]}]
                if {$inside && ![dict exists $taken [list $x $y]]} {
                    break
                }
            }
            dict set taken [list $x $y] 1
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend anchored $inst
        }
        puts "station_place: $station, [llength $registers] registers beside the $place"
    }

    # Centre stations
    # Each station fills the next points of one grid, so that its registers
    # stay together. The grid is filled from the middle row outward. With
    # STATION_HOLDS=2 they are placed freely and kept inside their boxes
    # after global placement instead (the release step below).
    foreach {box_name place} [expr {$station_holds == 2 ? {} : {centre_box centre upper_centre_box upper_centre}}] {
        set members {}
        foreach {station station_place patterns} $stations {
            if {$station_place ne $place} continue
            set registers [station_members $patterns 0]
            lappend members {*}$registers
            puts "station_place: $station, [llength $registers] registers in the $place"
        }
        set box [set $box_name]
        set points [free_points $box [expr {40 * $site_width}] [expr {4 * $row_height}]]
        set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set points [lsort -command [list apply {{middle a b} {
            set da [expr {abs([lindex $a 1] - $middle)}]
            set db [expr {abs([lindex $b 1] - $middle)}]
            if {$da != $db} { return [expr {$da < $db ? -1 : 1}] }
            return [expr {[lindex $a 0] - [lindex $b 0]}]
        }} $middle] $points]
        if {[llength $points] < [llength $members]} {
            error "station_place: [llength $members] registers for [llength $points] points in the $place"
        }
        foreach inst $members point [lrange $points 0 [expr {[llength $members] - 1}]] {
            $inst setLocation {*}$point
            $inst setPlacementStatus FIRM
            lappend anchored $inst
        }
    }
    puts "station_place: [llength $anchored] registers anchored"
}

# =============================================================================
# Release after global placement
# =============================================================================
# The anchors are freed for repair and legalization, and a bank's or link
# macro's own registers that the placer left outside its channel are pulled
# to the nearest point of it.
if {$station_step eq "release"} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
            && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    set channel_boxes [dict create \
        bank [macro_channel_boxes fakeram7_256x256 $bank_channel_um] \
        link [macro_channel_boxes fakeram7_2048x39 $link_channel_um]]
    foreach {station place patterns} $stations {
        if {$place ni {bank link}} continue
        set moved 0
        set count 0
        foreach {index box} [dict get $channel_boxes $place] {
            foreach inst [station_members $patterns $index] {
                incr count
                lassign [$inst getLocation] x y
                lassign [clamp_to $box $x $y] new_x new_y
                if {$new_x != $x || $new_y != $y} {
                    $inst setLocation $new_x $new_y
                    incr moved
                }
            }
        }
        puts "station_place: $station, $moved of $count registers pulled into their $place channel"
    }

    # Port logic
    # Logic between a port and its registers is pulled into a box 10 um
    # around those registers. The placer otherwise puts the ready and enable
    # logic of a handshake in the centre, and the way from a pin to its
    # register beside it crosses the block twice.
    set reach [expr {round(10.0 * $dbu)}]
    foreach {station place patterns} $stations {
        if {![string match *_pins $place]} continue
        set registers [station_members $patterns 0]
        set ports {}
        foreach inst $registers {
            lappend ports {*}[ports_near $inst $place]
        }
        set ports [lsort -unique $ports]
        set inputs {}
        set outputs {}
        foreach bterm $ports {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend inputs $bterm
            } else {
                lappend outputs $bterm
            }
        }
        set x0 1e12
        set y0 1e12
        set x1 -1e12
        set y1 -1e12
        foreach inst $registers {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin] - $reach)}]
            set y0 [expr {min($y0, [$box yMin] - $reach)}]
            set x1 [expr {max($x1, [$box xMax] + $reach)}]
            set y1 [expr {max($y1, [$box yMax] + $reach)}]
        }
        set box [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
                      [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
        # A cell that also feeds registers elsewhere stays where it is
        set members [dict create]
        foreach inst $registers {
            dict set members $inst 1
        }
        set cells {}
        foreach name [logic_cone $inputs forward] {
            set inst [$block findInst $name]
            set own 1
            foreach end [cone_ends $inst] {
                if {![dict exists $members $end]} {
                    set own 0
                    break
                }
            }
            if {$own} {
                lappend cells $name
            }
        }
        lappend cells {*}[logic_cone $outputs backward]
        set moved 0
        foreach name [lsort -unique $cells] {
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            lassign [clamp_to $box $x $y] new_x new_y
            if {$new_x != $x || $new_y != $y} {
                $inst setLocation $new_x $new_y
                incr moved
            }
        }
        puts "station_place: $station, $moved of [llength [lsort -unique $cells]] port logic cells pulled beside the registers"
    }

    # Centre area
    # Stations placed freely but kept inside the centre box, and with
    # STATION_HOLDS=2 the centre and upper centre stations inside theirs
    set area_boxes [dict create centre_area $centre_box]
    if {$station_holds == 2} {
        dict set area_boxes centre $centre_box
        dict set area_boxes upper_centre $upper_centre_box
    }
    foreach {station place patterns} $stations {
        if {![dict exists $area_boxes $place]} continue
        set moved 0
        set registers [station_members $patterns 0]
        foreach inst $registers {
            lassign [$inst getLocation] x y
            lassign [clamp_to [dict get $area_boxes $place] $x $y] new_x new_y
            if {$new_x != $x || $new_y != $y} {
                $inst setLocation $new_x $new_y
                incr moved
            }
        }
        puts "station_place: $station, $moved of [llength $registers] registers pulled into the centre"
    }

    # Shared logic
    # Logic cells that feed every calendar macro, or take the result of every
    # one, are pulled into the centre box. Left beside one bank, such a cell
    # makes the ways to the other banks cross the trunk two more times.
    set bank_cones [dict create backward {} forward {}]
    set bank_seen [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
        regexp {\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index
        dict set bank_seen $index 1
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            } else {
                lappend inputs $iterm
            }
        }
        foreach direction {backward forward} terms [list $inputs $outputs] {
            foreach name [logic_cone $terms $direction] {
                dict set bank_cones $direction $name $index 1
            }
        }
    }
    set banks_total [dict size $bank_seen]
    set shared 0
    set moved 0
    foreach direction {backward forward} {
        dict for {name indices} [dict get $bank_cones $direction] {
            if {[dict size $indices] < $banks_total} continue
            set inst [$block findInst $name]
            incr shared
            lassign [$inst getLocation] x y
            lassign [clamp_to $centre_box $x $y] new_x new_y
            if {$new_x != $x || $new_y != $y} {
                $inst setLocation $new_x $new_y
                incr moved
            }
        }
    }
    puts "station_place: $moved of $shared logic cells shared by all $banks_total banks pulled into the centre"
}
