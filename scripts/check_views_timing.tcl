# -----------------------------------------------------------------------------
# check_views_timing.tcl  Timing model port arcs against the flat block
# -----------------------------------------------------------------------------
set script_dir [file dirname [info script]]
source $script_dir/../flow/config.tcl
source $script_dir/../flow/lib.tcl

set corner [expr {[info exists ::env(VIEWS_TIMING_CORNER)] ? $::env(VIEWS_TIMING_CORNER) : ""}]
set database $build_dir/7_final.odb
if {[info exists ::env(VIEWS_TIMING_DB)]} {
    set database $::env(VIEWS_TIMING_DB)
}
set model $build_dir/views/${design_name}_${corner}.lib
if {[info exists ::env(VIEWS_TIMING_LIB)]} {
    set model $::env(VIEWS_TIMING_LIB)
}
set spef [file rootname $database].spef

proc fail {message} {
    puts "check_views_timing: FAIL $message"
    exit 1
}

# Arcs within 5 ps pass. Input arcs and clock tree paths come out of the
# same engine on the same parasitics and agree to a few fs. Output arcs are
# looked up at the specification's load in the writer's load sweep and read
# up to about 3 ps early against the block. The faults this check is for are
# larger: a driving cell on the clock port (tens of ps on every arc), the
# output load counted twice (12 to 14 ps) or the other corner's arcs (about
# 80 ps on the clock tree paths).
set tolerance_ps 5.0

# Sample of ports, a few from each pin group
set sample_inputs  {ing_valid ing_flow[0] ing_slot[10] rej_ready disp_req_valid disp_req_thread[5]
                    now_slot[0] now_slot[10] core_rst_n ring_in_valid ring_in_data[31] ring_rst_n
                    scan_in[0] scan_in[7]}
set sample_outputs {ing_ready rej_valid rej_handle[0] disp_req_ready disp_rsp_valid disp_rsp_flow[10]
                    disp_rsp_handle[14] ring_out_valid ring_out_data[0] scan_out[0] scan_out[7]}
set sample_clocks  {core_clk ring_clk}

if {$corner ni {slow fast}} {
    fail "VIEWS_TIMING_CORNER must be slow or fast, not '$corner'"
}
foreach file [list $database $spef $model] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# =============================================================================
# Model arcs
# =============================================================================
# The writer's layout is fixed: one pin group per port, one timing group per
# arc, one table per transition.
set arcs [dict create]
set cell ""
set pin ""
set input [open $model]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*time_unit\s*:\s*"(\S+)"} $line -> unit] && $unit ne "1ps"} {
        fail "the model's time unit is $unit, not 1ps"
    } elseif {[regexp {^\s*capacitive_load_unit\s*\((\S+)\)} $line -> unit] && $unit ne "1,fF"} {
        fail "the model's load unit is $unit, not 1,fF"
    } elseif {[regexp {^\s*cell\s*\("([^"]+)"\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> table template] && $pin ne ""} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> numbers] && $pin ne ""} {
        dict set arcs [list $pin $related $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
    }
}
close $input
if {$cell ne $design_name} {
    fail "the model holds cell '$cell', not $design_name"
}

# Table value at a load, linear between index points and beyond the ends
proc lookup {table load} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# =============================================================================
# Flat block
# =============================================================================
# The constraints are read without the input driving cell, as in the model
# step, so that clock and data ports switch ideally in both. The output load
# stays, because the model's tables are looked up at it.
read_db $database
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty -corner $corner $lib
}
read_spef $spef
set ::clock_tree_built 1
rename ::set_driving_cell ::check_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/${design_name}_func.sdc
rename ::set_driving_cell {}
rename ::check_set_driving_cell ::set_driving_cell

# Port figures from the launch at the port or the clock edge at zero. Each
# search frees the path ends of the one before, so the figures are read at
# once, in ps: data arrival, capture clock arrival and check margin.
proc worst_path {args} {
    set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        return ""
    }
    return [lmap value [list [$path data_arrival_time] [$path target_clk_delay] [$path margin]] {
        expr {$value * 1e12}
    }]
}

proc flat_figures {} {
    global sample_inputs sample_outputs related_clock
    set figures [dict create]
    foreach port $sample_inputs {
        set clock [get_clocks $related_clock($port)]
        foreach edge {rise fall} {
            set late [worst_path -${edge}_from [get_ports $port] -to $clock -path_delay max]
            if {$late ne ""} {
                lassign $late arrival capture margin
                dict set figures [list $port setup $edge] [expr {$arrival - $capture + $margin}]
            }
            set early [worst_path -${edge}_from [get_ports $port] -to $clock -path_delay min]
            if {$early ne ""} {
                lassign $early arrival capture margin
                dict set figures [list $port hold $edge] [expr {$capture - $arrival + $margin}]
            }
        }
    }
    foreach port $sample_outputs {
        foreach edge {rise fall} {
            set late [worst_path -${edge}_to [get_ports $port] -path_delay max]
            if {$late ne ""} {
                dict set figures [list $port output $edge] [lindex $late 0]
            }
            set early [worst_path -${edge}_to [get_ports $port] -path_delay min]
            if {$early ne ""} {
                dict set figures [list $port early $edge] [lindex $early 0]
            }
        }
    }
    return $figures
}

# Related clock of each port, from the model. A clock port's own arcs have
# no related pin.
foreach clock $sample_clocks {
    set related_clock($clock) ""
}
foreach port [concat $sample_inputs $sample_outputs] {
    set found [lsearch -all -inline -exact -index 0 [dict keys $arcs] $port]
    set clocks [lsort -unique [lmap key $found {lindex $key 1}]]
    if {[llength $clocks] != 1} {
        fail "the model has [llength $clocks] related clocks for $port"
    }
    set related_clock($port) [lindex $clocks 0]
}

# Port delays at zero from the port's own clock, no reference register
foreach port $sample_inputs {
    set_input_delay 0 -clock [get_clocks $related_clock($port)] [get_ports $port]
}
foreach port $sample_outputs {
    set_output_delay 0 -clock [get_clocks $related_clock($port)] [get_ports $port]
}

# The writer leaves the derates out, so the block is timed with and without
# them. The difference is shown and not judged.
set derated [flat_figures]
unset_timing_derate
set plain [flat_figures]

# Earliest and latest clock arrival over the registers of each clock, which
# the model gives as its clock tree paths. Falling arrivals count from the
# falling edge of the waveform.
foreach clock $sample_clocks {
    set edge_time(rise) [expr {[lindex [[get_clocks $clock] waveform] 0] * 1e12}]
    set edge_time(fall) [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e12}]
    foreach edge {rise fall} {
        set early {}
        set late {}
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            set vertex [lindex [$pin vertices] 0]
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
            if {$path ne "NULL"} {
                lappend early [expr {[$path arrival] * 1e12 - $edge_time($edge)}]
            }
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path ne "NULL"} {
                lappend late [expr {[$path arrival] * 1e12 - $edge_time($edge)}]
            }
        }
        if {[llength $early]} {
            dict set plain [list $clock tree_min $edge] [tcl::mathfunc::min {*}$early]
        }
        if {[llength $late]} {
            dict set plain [list $clock tree_max $edge] [tcl::mathfunc::max {*}$late]
        }
    }
}

# =============================================================================
# Comparison
# =============================================================================
set kinds {setup {setup_rising %s_constraint} hold {hold_rising %s_constraint} output {rising_edge cell_%s}
           tree_min {min_clock_tree_path cell_%s} tree_max {max_clock_tree_path cell_%s}}
set checked 0
set failed 0
puts "database $database"
puts "model    $model"
puts [format "corner %s, tolerance %.1f ps, output arcs at the specification's load" $corner $tolerance_ps]
puts ""
puts [format "%-20s %-8s %-5s %-9s %9s %9s %8s %8s  %s" \
    port arc edge clock model_ps block_ps diff_ps ocv_ps status]
foreach port [concat $sample_inputs $sample_outputs $sample_clocks] {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
    foreach {kind form} $kinds {
        lassign $form type table_form
        foreach edge {rise fall} {
            set key [list $port $kind $edge]
            if {![dict exists $plain $key]} continue
            incr checked
            set block [dict get $plain $key]
            set ocv -
            if {[dict exists $derated $key]} {
                set ocv [format %+.2f [expr {[dict get $derated $key] - $block}]]
            }
            set arc [list $port $related_clock($port) $type [format $table_form $edge]]
            if {![dict exists $arcs $arc]} {
                incr failed
                puts [format "%-20s %-8s %-5s %-9s %9s %9.2f %8s %8s  FAIL not in the model" \
                    $port $kind $edge $related_clock($port) - $block - $ocv]
                continue
            }
            set value [lookup [dict get $arcs $arc] $load]
            set difference [expr {$value - $block}]
            set status ok
            if {abs($difference) > $tolerance_ps} {
                set status FAIL
                incr failed
            }
            puts [format "%-20s %-8s %-5s %-9s %9.2f %9.2f %+8.2f %8s  %s" \
                $port $kind $edge $related_clock($port) $value $block $difference $ocv $status]
        }
    }
}

# Early clock-to-output, which the model does not hold
puts ""
puts "early clock-to-output of the block against the model's single arc (not judged)"
foreach port $sample_outputs {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
    foreach edge {rise fall} {
        set key [list $port early $edge]
        set arc [list $port $related_clock($port) rising_edge cell_$edge]
        if {![dict exists $plain $key] || ![dict exists $arcs $arc]} continue
        set value [lookup [dict get $arcs $arc] $load]
        puts [format "%-20s %-5s model %8.2f  block early %8.2f  %+8.2f" \
            $port $edge $value [dict get $plain $key] [expr {[dict get $plain $key] - $value}]]
    }
}

puts ""
set expected [expr {4 * [llength $sample_inputs] + 2 * [llength $sample_outputs] + 4 * [llength $sample_clocks]}]
if {$checked < $expected} {
    incr failed [expr {$expected - $checked}]
    puts "check_views_timing: [expr {$expected - $checked}] sampled arcs have no path in the block"
}
if {$failed} {
    puts "check_views_timing: FAIL $failed of $expected arcs at $corner"
    exit 1
}
puts "check_views_timing: PASS $checked arcs at $corner within $tolerance_ps ps"
exit 0
