# -----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# -----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Swap
# OpenROAD's scan_replace crashes on this kit, so each DFFHQN is rebuilt in
# odb as the SDFH of the same drive and flavour, under the same name. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            error "[$inst getName]: $master_name has no scan twin"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name     [$inst getName]
    set status   [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    if {$status ni {NONE UNPLACED}} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"
if {!$swapped} {
    error "scan swap found no DFFHQN flop"
}
