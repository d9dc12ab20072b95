# -----------------------------------------------------------------------------
# check_port_clock.tcl  Clock arrival at the port registers, one corner
# -----------------------------------------------------------------------------
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

set database $build_dir/7_final.odb
if {[info exists ::env(PORT_CLOCK_DB)]} {
    set database $::env(PORT_CLOCK_DB)
}
set corner ""
if {[info exists ::env(PORT_CLOCK_CORNER)]} {
    set corner $::env(PORT_CLOCK_CORNER)
}
if {$corner ni {slow fast}} {
    puts "check_port_clock: FAIL PORT_CLOCK_CORNER must be slow or fast, not '$corner'"
    exit 1
}

# =============================================================================
# Limits
# =============================================================================
# Both limits are the clock's setup uncertainty, in ps
set limit_ps [dict create core_clk 30 ring_clk 120]

#   group               clock      ports
set port_groups {
    ingest              core_clk   {ing_*}
    reject              core_clk   {rej_*}
    dispatch_request    core_clk   {disp_req_*}
    dispatch_response   core_clk   {disp_rsp_*}
    current_slot        core_clk   {now_slot*}
    ring_in             ring_clk   {ring_in_*}
    ring_out            ring_clk   {ring_out_*}
}

# =============================================================================
# Design at one corner
# =============================================================================
# Only one corner is defined, because with two in one session a clock
# arrival can mix the corners.
read_db $database
define_corners $corner
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics

set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# =============================================================================
# Register clock pins
# =============================================================================
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}
if {![dict size $clock_pins]} {
    puts "check_port_clock: FAIL no register clock pins in $database"
    exit 1
}

# Midpoint of the early and late rising arrival in ps, as the port
# budgets count it
proc insertion_ps {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            return ""
        }
        lappend times [$path arrival]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

# Registers that capture the inputs and launch the outputs of a group
proc group_registers {patterns} {
    global clock_pins
    set found [dict create]
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        foreach path_end [find_timing_paths -from $inputs -path_delay max \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [[$path_end pin] instance]]
            if {[dict exists $clock_pins $name]} {
                dict set found $name [dict get $clock_pins $name]
            }
        }
    }
    if {[llength $outputs]} {
        foreach path_end [find_timing_paths -to $outputs -path_delay max \
                              -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set name [get_full_name [[[[$path_end path] start_path] pin] instance]]
            if {[dict exists $clock_pins $name]} {
                dict set found $name [dict get $clock_pins $name]
            }
        }
    }
    return [list [llength $inputs] [llength $outputs] $found]
}

# =============================================================================
# Groups
# =============================================================================
set report_file [file rootname $database]_port_clock_${corner}.rpt
set report [open $report_file w]
proc report_line {line} {
    puts $::report $line
    puts $line
}

sta::worst_slack_cmd max
set assumed [dict create]
foreach clock [dict keys $limit_ps] {
    dict set assumed $clock [mean_clock_arrival $clock]
}

report_line "database    $database"
report_line "corner      $corner"
report_line "parasitics  $parasitics"
dict for {clock time} $assumed {
    report_line [format "assumed     %-9s %6.1f ps (mean register arrival)" $clock $time]
}
report_line ""
report_line [format "%-18s %-9s %4s %4s %5s %7s %7s %7s %6s %7s %6s  %s" \
    group clock in out regs min_ps mean_ps max_ps skew_ps offset_ps limit status]

set failures 0
foreach {group clock patterns} $port_groups {
    lassign [group_registers $patterns] input_count output_count registers
    set limit [dict get $limit_ps $clock]
    set reference [dict get $assumed $clock]

    set times {}
    set earliest ""
    set latest ""
    dict for {name pin} $registers {
        set time [insertion_ps $pin]
        if {$time eq ""} continue
        lappend times $time
        if {$earliest eq "" || $time < [lindex $earliest 1]} {
            set earliest [list $name $time]
        }
        if {$latest eq "" || $time > [lindex $latest 1]} {
            set latest [list $name $time]
        }
    }

    if {![llength $times] || $reference == 0.0} {
        report_line [format "%-18s %-9s %4d %4d %5d %7s %7s %7s %6s %7s %6d  FAIL no clocked register found" \
            $group $clock $input_count $output_count [dict size $registers] - - - - - $limit]
        incr failures
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$high - $low}]
    set offset [expr {max($high - $reference, $reference - $low)}]
    set status ok
    if {$skew > $limit || $offset > $limit || [llength $times] < [dict size $registers]} {
        set status FAIL
        incr failures
    }
    report_line [format "%-18s %-9s %4d %4d %5d %7.1f %7.1f %7.1f %6.1f %7.1f %6d  %s" \
        $group $clock $input_count $output_count [llength $times] $low $mean $high $skew $offset $limit $status]
    if {$status eq "FAIL"} {
        report_line [format "    earliest %s, latest %s" [lindex $earliest 0] [lindex $latest 0]]
        if {[llength $times] < [dict size $registers]} {
            report_line "    [expr {[dict size $registers] - [llength $times]}] registers have no clock arrival"
        }
    }
}
close $report

if {$failures} {
    puts "check_port_clock: FAIL $failures port groups at $corner, see $report_file"
    exit 1
}
puts "check_port_clock: ok every port group at $corner, see $report_file"
