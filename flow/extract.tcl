# -----------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed database
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and writes only the SPEF. The ECO stage reads
# that SPEF beside the untouched routed database.
read_db $build_dir/6_route.odb
load_liberty
load_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
