# -----------------------------------------------------------------------------
# views.tcl  Abstract, timing models and constraints for hand-off
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

set database $build_dir/7_final.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
}
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
file mkdir $views_dir

read_db $database
set block [ord::get_db_block]
set spef [file rootname $database].spef

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

# =============================================================================
# Abstract
# =============================================================================
# Every third M7 track, from the first, belongs to the memory fabric. The
# layout blocks those tracks, and the abstract shows them free while it
# blocks the block's own M7 tracks.
if {$view eq "abstract"} {
    set m7 [[ord::get_db_tech] findLayer M7]
    set half_width [expr {[$m7 getWidth] / 2}]
    set pitch [$m7 getPitch]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set fabric {}
    set own {}
    foreach x $tracks {
        if {([llength $fabric] + [llength $own]) % 3 == 0} {
            lappend fabric $x
        } else {
            lappend own $x
        }
    }

    # Fabric tracks blocked in the layout over the whole die height
    set blocked [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M7"} continue
        if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
        dict set blocked [expr {([$box xMin] + [$box xMax] + 1) / 2}] 1
    }
    set open_tracks [lmap x $fabric {
        if {[dict exists $blocked $x]} continue
        set x
    }]
    if {[llength $open_tracks]} {
        fail [format "%d of %d fabric tracks have no M7 obstruction in the layout, the first at x = %.3f um" \
            [llength $open_tracks] [llength $fabric] [expr {[lindex $open_tracks 0] / double($dbu)}]]
    }

    # Supply straps at least the M7 spacing from every fabric wire
    set fabric_pitch [expr {3 * $pitch}]
    set keep_out [expr {$half_width + [$m7 getSpacing]}]
    set first_fabric [lindex $fabric 0]
    set crossing {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
                set index [expr {int(ceil(double([$box xMin] - $keep_out + 1 - $first_fabric) / $fabric_pitch))}]
                set x [expr {$first_fabric + $index * $fabric_pitch}]
                if {$index >= 0 && $x < [$box xMax] + $keep_out && $x <= [lindex $fabric end]} {
                    lappend crossing [format "%s at x = %.3f um" [$net getName] [expr {$x / double($dbu)}]]
                }
            }
        }
    }
    if {[llength $crossing]} {
        fail "[llength $crossing] M7 supply shapes reach fabric tracks, the first [lindex $crossing 0]"
    }

    # One M7 obstruction over each run of own tracks between fabric tracks
    set runs {}
    set run {}
    set index 0
    foreach x $tracks {
        if {$index % 3 == 0} {
            if {[llength $run]} {
                lappend runs $run
            }
            set run {}
        } else {
            lappend run $x
        }
        incr index
    }
    if {[llength $run]} {
        lappend runs $run
    }
    set m7_lines [list "    LAYER M7 ;"]
    foreach run $runs {
        lappend m7_lines [format "      RECT %.3f %.3f %.3f %.3f ;" \
            [expr {([lindex $run 0] - $half_width - [$die xMin]) / double($dbu)}] 0.0 \
            [expr {([lindex $run end] + $half_width - [$die xMin]) / double($dbu)}] \
            [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
    }

    # The writer's M7 obstructions are replaced, because their bloat covers
    # the fabric tracks as well.
    set raw_lef $views_dir/${design_name}_raw.lef
    write_abstract_lef $raw_lef
    set input [open $raw_lef]
    set output [open $views_dir/${design_name}.lef w]
    set section ""
    set skipping 0
    while {[gets $input line] >= 0} {
        if {[regexp {^  OBS} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^  END} $line]} {
            puts $output [join $m7_lines \n]
            set section ""
            set skipping 0
        } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
            set skipping [expr {$layer eq "M7"}]
        }
        if {!$skipping} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $raw_lef

    # The written abstract holds every pin, leaves each fabric track free
    # and covers each own track
    set rectangles {}
    set pins 0
    set layer ""
    set input [open $views_dir/${design_name}.lef]
    while {[gets $input line] >= 0} {
        if {[regexp {^  PIN } $line]} {
            incr pins
        } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
        } elseif {$layer eq "M7" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
            lappend rectangles [list [expr {round($x1 * $dbu)}] [expr {round($x2 * $dbu)}]]
        }
    }
    close $input
    if {$pins != [llength [$block getBTerms]]} {
        fail "the abstract has $pins pins, the block [llength [$block getBTerms]]"
    }
    foreach x $fabric {
        foreach rectangle $rectangles {
            lassign $rectangle x1 x2
            if {$x1 < $x + $pitch - $half_width && $x2 > $x - $pitch + $half_width} {
                fail [format "the abstract blocks the fabric track at x = %.3f um" [expr {$x / double($dbu)}]]
            }
        }
    }
    foreach x $own {
        set covered 0
        foreach rectangle $rectangles {
            lassign $rectangle x1 x2
            if {$x1 <= $x - $half_width && $x2 >= $x + $half_width} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            fail [format "the abstract leaves the own M7 track at x = %.3f um free" [expr {$x / double($dbu)}]]
        }
    }
    puts [format "views: abstract with %d pins, %d fabric tracks free and %d M7 obstructions" \
        $pins [llength $fabric] [llength $runs]]
    puts [format "views: fabric tracks from x = %.3f to %.3f um at a pitch of %.3f um" \
        [expr {([lindex $fabric 0] - [$die xMin]) / double($dbu)}] \
        [expr {([lindex $fabric end] - [$die xMin]) / double($dbu)}] [expr {$fabric_pitch / double($dbu)}]]
    exit 0
}

# =============================================================================
# Timing model, one corner a session
# =============================================================================
# With two corners loaded, the fast model would take the slow corner's
# clock-to-output.
if {$view eq "model"} {
    set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
    if {$corner ni {slow fast}} {
        fail "VIEW_CORNER must be slow or fast, not '$corner'"
    }
    if {![file exists $spef]} {
        fail "no parasitics at $spef"
    }
    define_corners $corner
    foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
        read_liberty -corner $corner $lib
    }
    read_spef $spef

    # The model would count the clock port's driving cell into every arc and
    # the output load on top of its own load index, so set_driving_cell and
    # set_load do nothing while the constraints are read. The writer leaves
    # the derates out of every arc in any case.
    set ::clock_tree_built 1
    foreach command {set_driving_cell set_load} {
        rename ::$command ::views_$command
        proc ::$command {args} {}
    }
    read_sdc constraints/${design_name}_func.sdc
    foreach command {set_driving_cell set_load} {
        rename ::$command {}
        rename ::views_$command ::$command
    }

    write_timing_model -library_name ${design_name}_${corner} -cell_name $design_name \
        $views_dir/${design_name}_${corner}.lib
    puts "views: timing model at $corner"
    exit 0
}

# =============================================================================
# Constraints, one mode a session
# =============================================================================
# Port delays are written against the reference pin that the tree gives.
if {$view eq "sdc"} {
    set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
    if {$mode ni {func shift}} {
        fail "VIEW_MODE must be func or shift, not '$mode'"
    }
    if {![file exists $spef]} {
        fail "no parasitics at $spef"
    }
    define_corners slow
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/${design_name}_${mode}.sdc
    write_sdc -no_timestamp $views_dir/${design_name}_${mode}.sdc
    puts "views: constraints of $mode"
    exit 0
}

fail "VIEW must be abstract, model or sdc, not '$view'"
