# -----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and timing
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/6_3_eco.odb
load_liberty
set ::clock_tree_built 1
read_sdc constraints/${design_name}_func.sdc
load_parasitics

# =============================================================================
# Fill
# =============================================================================
# Decap cells carry M1 shapes that can break spacing to wires already
# routed, so only the plain fillers are placed at this stage.
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose

# =============================================================================
# Final views
# =============================================================================
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/7_final.v

# =============================================================================
# Timing on extracted parasitics
# =============================================================================
# The SPEF is read for each corner, because a single read can leave the
# fast corner's hold a few ps off sign-off's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_final.spef
}
report_design_area
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
