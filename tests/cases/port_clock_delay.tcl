# -----------------------------------------------------------------------------
# port_clock_delay.tcl  Delay cells ahead of one port register clock
# -----------------------------------------------------------------------------
read_db $::env(PORT_CLOCK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Capture register of now_slot[0], past any input buffers
set net [[$block findBTerm {now_slot[0]}] getNet]
set register ""
while {$register eq ""} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "now_slot\[0\] reaches [llength $loads] pins before a register"
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
        set register $inst
    } else {
        set net [[$inst findITerm Y] getNet]
    }
}

# Two HB4 delay cells between the tree leaf and the clock pin
set clock_pin [$register findITerm CLK]
set feed [$clock_pin getNet]
lassign [$register getLocation] x y
set master [$db findMaster HB4xp67_ASAP7_75t_L]
foreach index {0 1} {
    set cell [odb::dbInst_create $block $master port_clock_delay_$index]
    set delayed [odb::dbNet_create $block port_clock_delay_net_$index]
    $delayed setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $delayed
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set feed $delayed
}
$clock_pin disconnect
$clock_pin connect $feed

puts "port_clock_delay: [string map {\\ {}} [$register getName]]"
write_db $::env(BAD_DB)
