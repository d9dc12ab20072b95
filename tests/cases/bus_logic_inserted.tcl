# -----------------------------------------------------------------------------
# bus_logic_inserted.tcl  Database with a logic cell cut into a crossing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]
read_db $::env(BUS_DB)
set block [ord::get_db_block]

# Output net of the confirm register K, which crosses to W in the west box
set net ""
foreach {name region box patterns} $stations {
    if {$name eq "confirm"} {
        set confirm $patterns
    }
}
foreach inst [plan_members $confirm] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $net eq ""} {
            set net [$iterm getNet]
            set register $inst
        }
    }
}
if {$net eq ""} {
    error "no confirm register with an output net in $::env(BUS_DB)"
}

# An AND of the crossing and itself drives the crossing's loads and one more
# register, so the cell is logic that the receiving station does not own
set loads {}
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
# The crossing's routed wire still reaches the moved loads, so it is removed
# to keep extraction from stopping on shorts (ODB-0390). The report then
# reads the way from the placement.
set wire [$net getWire]
if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
}

set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] inserted_logic]
set extra [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] inserted_load]
foreach inst [list $gate $extra] {
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
}
set output [odb::dbNet_create $block inserted_logic_y]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
}
[$gate findITerm A] connect $net
[$gate findITerm B] connect $net
[$gate findITerm Y] connect $output
[$extra findITerm D] connect $output
[$extra findITerm CLK] connect [[$block findBTerm core_clk] getNet]

puts "bus_logic_inserted: [$gate getName] on [$net getName]"
write_db $::env(BAD_DB)
