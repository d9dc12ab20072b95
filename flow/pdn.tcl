# -----------------------------------------------------------------------------
# pdn.tcl  Supply mesh from the rails to M9
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl

read_db $build_dir/2_floorplan.odb

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps on fabric-free tracks
# Every third M7 track is reserved, so each strap is one track wide and the
# VSS and VDD straps take the two free tracks between reserved ones. The
# first strap is centred on the offset, and the pitch is a whole number of
# three-track groups, so the pattern repeats. One-track straps are thin, and
# with a pair every 56 groups the frozen placement dropped 4.41% (VDD) and
# 4.83% (VSS) at sign-off against 3%; the grid-density study in
# runs/ir_grid.rst took a pair every 7 groups (21 tracks, 1.34 um) with M8
# every 10.8 um, at a cost of about a seventh of the free M7 tracks.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_x0   [[$block getCoreArea] xMin]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_pitch  [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
for {set index 1} {[lindex $m7_tracks $index] < $core_x0} {incr index 3} {}
set m7_offset [expr {([lindex $m7_tracks $index] - $core_x0) / double($dbu)}]
set m7_strap_groups 7
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -starts_with GROUND \
    -pitch [expr {$m7_strap_groups * 3 * $m7_pitch / double($dbu)}] -offset $m7_offset

# Top straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 4.0

# Vias
# The V6 and V8 cuts get wider pitches than pdngen's default, which break the
# cut spacing of the DRC deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Macro grid
# =============================================================================
# The macros bring VDD and VSS as M4 stripes, which the core M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
