# -----------------------------------------------------------------------------
# views_strap_on_fabric.tcl  Final database with a VDD strap on a fabric track
# -----------------------------------------------------------------------------
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# Fabric track nearest the middle of the die, every third from the first
set tracks [[$block findTrackGrid $m7] getGridX]
set index [expr {3 * round(([llength $tracks] - 1) / 6.0)}]
set x [lindex $tracks $index]

# One-track strap over the core height, as pdngen draws them
set net [$block findNet VDD]
set swire [lindex [$net getSWires] 0]
if {$swire eq ""} {
    error "VDD has no special wiring in $::env(VIEWS_DB)"
}
set half_width [expr {[$m7 getWidth] / 2}]
set core [$block getCoreArea]
odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax] STRIPE
puts [format "views_strap_on_fabric: VDD strap on the fabric track at x = %.3f um" [expr {$x / double($dbu)}]]
write_db $::env(BAD_DB)
