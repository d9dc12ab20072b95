# -----------------------------------------------------------------------------
# eco.tcl  Post-route Vt swap on extracted parasitics
# -----------------------------------------------------------------------------
# The routed database is read with its extracted SPEF at both corners. Setup misses
# are then mended by swapping cells on the failing paths to the SLVT flavour,
# and hold misses by swapping cells on the failing hold paths to a slower
# flavour. The three flavours of an ASAP7 cell share one footprint and the
# same pin shapes, so a swap changes no wire: no cell moves and no net is
# routed again.
#
# The swaps are made on the database (dbInst swapMaster) and timed again by
# the static timer on the same parasitics, without the resizer and without
# the global router. Two earlier forms failed: repair_timing -sequence vt_swap
# outside an incremental global route stopped openroad with a segmentation
# fault, and inside one, the closing global_route -end_incremental left 200
# of the swapped cells' nets open in the GDS (sign-off LVS, record "Route of
# the restructured select"). Post-route hold buffers were dropped because
# their reroute of 427 nets climbed past 1.7 million markers in the same
# record.
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/6_route.odb
load_liberty
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics

set block [ord::get_db_block]

# =============================================================================
# Settings
# =============================================================================
# Margins in ps over the flow's extraction, for the difference between it
# and sign-off's. A cell is made faster only if the hold slack at each of its
# outputs keeps eco_swap_hold_guard_ps, and slower only if the setup slack
# there keeps eco_swap_setup_guard_ps; an SLVT swap took up to 8 ps off a
# cell at SS in the trial of the record above. On the route of commit
# 937c4db the final stage, extracted again after fill, read hold 2.4 ps
# below this stage's figure.
#
# Each round looks at four paths of every failing endpoint, because with
# one the next path to the same endpoint waited a round, and on the route
# of commit ebbc5f8 eight rounds still gained 0.5 to 1 ps each and ended at
# -19.6 ps. With 20 rounds and four paths the swaps stopped at -9.4 ps,
# held back by cells whose outputs had less than 15 ps of hold slack, a
# capture flop among them (12.6 ps). With a hold guard of 10 ps they
# stopped at -4.2 ps, and hold went from 6.2 to 6.0 ps (runs/four_banks.rst).
set eco_setup_target_ps     5.0
set eco_hold_target_ps      6.0
set eco_swap_hold_guard_ps  10.0
set eco_swap_setup_guard_ps 30.0
set eco_rounds              20
set eco_paths_per_round     400
set eco_paths_per_endpoint  4

# =============================================================================
# Procedures
# =============================================================================
proc load_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc report_eco {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

# The same cell in another Vt flavour, or "" where the library has none
proc flavour_master {master flavour} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" other]} {
        return ""
    }
    if {$other eq $name} {
        return ""
    }
    return [[ord::get_db] findMaster $other]
}

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

# Worst slack of one kind over an instance's output pins, in ps
proc output_slack_ps {inst min_max} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_$min_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances on the data part of a path, from its endpoint back to the
# launching register's output; clock nets end the walk
proc path_data_insts {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} break
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend insts $inst
    }
    return [lsort -unique $insts]
}

# One round of swaps on the paths that miss a target. Returns the count.
proc swap_round {min_max target_ps} {
    set path_ends [find_timing_paths -path_delay $min_max -sort_by_slack \
        -group_path_count $::eco_paths_per_round -endpoint_path_count $::eco_paths_per_endpoint \
        -unique_paths_to_endpoint -slack_max $target_ps]
    if {![llength $path_ends]} {
        return 0
    }
    set candidates {}
    foreach path_end $path_ends {
        lappend candidates {*}[path_data_insts $path_end]
    }
    # Every guard is read before the first swap, so that the timer updates
    # once a round
    set swaps {}
    foreach inst [lsort -unique $candidates] {
        set master [$inst getMaster]
        set flavour [flavour_of $master]
        if {$flavour eq "" || [string match ICG* [$master getName]]} continue
        if {$min_max eq "max"} {
            set to [expr {$flavour in {R L} ? "SL" : ""}]
            if {$to eq "" || [output_slack_ps $inst min] < $::eco_swap_hold_guard_ps} continue
        } else {
            set to [dict get {SL L L R R ""} $flavour]
            if {$to eq "" || [output_slack_ps $inst max] < $::eco_swap_setup_guard_ps} continue
        }
        set other [flavour_master $master $to]
        if {$other eq "" || $other eq "NULL"} continue
        lappend swaps [list $inst $other "$flavour>$to"]
    }
    foreach swap $swaps {
        lassign $swap inst other kind
        $inst swapMaster $other
        dict incr ::eco_swaps $kind
    }

    return [llength $swaps]
}

# Worst slack from the path search. After swapMaster the timer's cached
# worst slack (worst_slack_cmd) read -2148.89 ps in a trial, the negated
# arrival of a scan input path whose flop had been swapped, while the path
# search read that path at +1,761 ps.
# Drivers of the nets over the slew limit, made SLVT where hold allows. The
# pins in the report are mapped to the database, whose names escape
# brackets.
proc slew_swaps {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for slew pin $inst_name/$pin_name"
        }
        set net [[$inst findITerm $pin_name] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    set swapped 0
    foreach inst [lsort -unique $drivers] {
        set flavour [flavour_of [$inst getMaster]]
        if {$flavour ni {R L}} continue
        if {[output_slack_ps $inst min] < $::eco_swap_hold_guard_ps} continue
        set other [flavour_master [$inst getMaster] SL]
        if {$other eq "" || $other eq "NULL"} continue
        $inst swapMaster $other
        dict incr ::eco_swaps "$flavour>SL (slew)"
        incr swapped
    }
    return $swapped
}

proc worst_ps {min_max} {
    set path_ends [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1]
    set worst 1e9
    foreach path_end $path_ends {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# =============================================================================
# Timing before the swaps
# =============================================================================
# The SPEF comes from a session of its own (flow/extract.tcl). Extracted in
# this session, the database lost the router's 136,402 patches before it was
# written, and sign-off's DRC found 47,430 V1 enclosure and 3,654 M2 and M3
# corner-spacing misses at stacked vias and notches in the final GDS.
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_route.spef
}
report_eco "before swaps"

# =============================================================================
# Swaps
# =============================================================================
set eco_swaps [dict create]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_swaps 0
    set hold_swaps  0
    if {[worst_ps max] < $eco_setup_target_ps} {
        set setup_swaps [swap_round max $eco_setup_target_ps]
    }
    if {[worst_ps min] < $eco_hold_target_ps} {
        set hold_swaps [swap_round min $eco_hold_target_ps]
    }
    puts [format "eco: round %d, %d cells to SLVT for setup, %d slower for hold; setup %.2f ps, hold %.2f ps" \
        $round $setup_swaps $hold_swaps [worst_ps max] [worst_ps min]]
    if {$setup_swaps + $hold_swaps == 0} break
}
# A slew miss that the wire dominates needs a buffer and a reroute, which
# this stage does not make
puts "eco: [slew_swaps $build_dir/6_3_eco_slew.rpt] slew drivers to SLVT"
dict for {swap count} $eco_swaps {
    puts "eco: swaps $swap $count"
}
puts [format "eco: after swaps, path search: setup %.2f ps, hold %.2f ps" [worst_ps max] [worst_ps min]]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
write_db $build_dir/6_3_eco.odb

# =============================================================================
# Timing after the swaps
# =============================================================================
# Extracted again from the written database, so that the report stands on
# the swapped cells' own pin shapes
load_extracted $build_dir/6_3_eco.spef
report_design_area
report_eco "after swaps, extracted again"
