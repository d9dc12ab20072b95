# -----------------------------------------------------------------------------
# synth_timing.tcl  Slow corner timing of the synthesized netlist
# -----------------------------------------------------------------------------
source flow/config.tcl
source flow/lib.tcl

load_lefs
load_liberty
read_verilog $synth_netlist
link_design $design_name
load_parasitics

set mode func
if {[info exists ::env(SYNTH_TIMING_MODE)]} {
    set mode $::env(SYNTH_TIMING_MODE)
}
read_sdc constraints/${design_name}_$mode.sdc

# =============================================================================
# Reports
# =============================================================================
set report $build_dir/1_synth_timing_$mode.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
puts "slow corner: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
