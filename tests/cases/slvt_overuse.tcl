# -----------------------------------------------------------------------------
# slvt_overuse.tcl  Placed database with every cell swapped to SLVT
# -----------------------------------------------------------------------------
read_db $::env(SLVT_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "slvt_overuse: $swapped cells swapped to SLVT"
write_db $::env(BAD_DB)
