# -----------------------------------------------------------------------------
# views_fabric_unblocked.tcl  Final database with one fabric track open
# -----------------------------------------------------------------------------
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# M7 obstruction nearest the middle of the die
set chosen ""
set distance 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]
    if {$chosen eq "" || $offset < $distance} {
        set chosen $obstruction
        set distance $offset
    }
}
if {$chosen eq ""} {
    error "no M7 obstruction in $::env(VIEWS_DB)"
}
puts [format "views_fabric_unblocked: M7 obstruction at x = %.3f um removed" \
    [expr {([[$chosen getBBox] xMin] + [[$chosen getBBox] xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
odb::dbObstruction_destroy $chosen
write_db $::env(BAD_DB)
