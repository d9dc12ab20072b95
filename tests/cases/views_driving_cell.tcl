# -----------------------------------------------------------------------------
# views_driving_cell.tcl  Timing model written with the input driving cell
# -----------------------------------------------------------------------------
set flow_dir [file join [file dirname [info script]] .. .. flow]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

set corner slow
read_db $::env(VIEWS_DB)
define_corners $corner
foreach lib $slow_libs {
    read_liberty -corner $corner $lib
}
read_spef [file rootname $::env(VIEWS_DB)].spef

# As the model step, but with set_driving_cell left on, so that the clock
# port keeps its BUFx2 driver
set ::clock_tree_built 1
rename ::set_load ::case_set_load
proc ::set_load {args} {}
read_sdc constraints/${design_name}_func.sdc
rename ::set_load {}
rename ::case_set_load ::set_load

write_timing_model -library_name ${design_name}_${corner} -cell_name $design_name $::env(BAD_LIB)
puts "views_driving_cell: slow model written with the inputs' driving cell"
