# -----------------------------------------------------------------------------
# bus_register_inserted.tcl  Database with a register cut into a bus way
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]
read_db $::env(BUS_DB)
set block [ord::get_db_block]

# Bank 2's command pin addr_in[3] and the net that loads it
set macro ""
foreach entry [plan_macros fakeram7_256x256] {
    if {[string match {g_bank\[2\].*} [lindex $entry 0]] && $macro eq ""} {
        set macro [lindex $entry 2]
    }
}
if {$macro eq ""} {
    error "no calendar macro of bank 2 in $::env(BUS_DB)"
}
set pin [$macro findITerm {addr_in[3]}]
set net [$pin getNet]
if {$net eq "NULL"} {
    error "addr_in\[3\] of [$macro getName] has no net in $::env(BUS_DB)"
}

# Register placed on the net's driver, clocked from the core_clk port's net
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set register [odb::dbInst_create $block $master inserted_register]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
$register setLocation {*}[$driver getLocation]
$register setPlacementStatus PLACED
set output [odb::dbNet_create $block inserted_register_q]
$pin disconnect
$pin connect $output
[$register findITerm D] connect $net
[$register findITerm QN] connect $output
[$register findITerm CLK] connect [[$block findBTerm core_clk] getNet]

puts "bus_register_inserted: [$register getName] on [$net getName]"
write_db $::env(BAD_DB)
