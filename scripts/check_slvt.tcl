# -----------------------------------------------------------------------------
# check_slvt.tcl  SLVT share of the standard cells
# -----------------------------------------------------------------------------
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl

set database $build_dir/7_final.odb
if {[info exists ::env(SLVT_DB)]} {
    set database $::env(SLVT_DB)
}
read_db $database

# Taps, fillers and decaps carry no logic and are left out
set slvt_limit_pct 28.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![string match *_ASAP7_75t_* $name]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}

if {$cells == 0} {
    puts "check_slvt: FAIL no standard cells in $database"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set ok [expr {$share <= $slvt_limit_pct}]
puts [format "check_slvt: %-4s %d of %d cells are SLVT, %.1f%% (limit %.0f%%)" \
    [expr {$ok ? "ok" : "FAIL"}] $slvt $cells $share $slvt_limit_pct]
if {!$ok} {
    exit 1
}
