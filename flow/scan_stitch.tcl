# -----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by placement
# -----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Clock domain of each flop
# =============================================================================
# Follows the clock net back through clock gates and buffers to its port.
proc clock_port {net} {
    global clock_port_of
    set key [$net getName]
    if {[info exists clock_port_of($key)]} {
        return $clock_port_of($key)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set port [clock_port [$input getNet]]
            }
        }
    }
    set clock_port_of($key) $port
    return $port
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    set flop [list $inst $x $y]
    switch -- [clock_port $clock_net] {
        core_clk { lappend core_flops $flop }
        ring_clk { lappend ring_flops $flop }
        default  { error "[$inst getName] is clocked by neither core_clk nor ring_clk" }
    }
}
if {![llength $core_flops] || ![llength $ring_flops]} {
    error "scan stitch found [llength $core_flops] core and [llength $ring_flops] ring flops"
}

# =============================================================================
# Chain order
# =============================================================================
# Each chain covers one vertical strip of the die. It runs north through the
# west half of its strip and back south through the east half, so both ends
# lie on the south edge beside the scan ports. Within a half the flops are
# taken row by row in alternating directions.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc snake {flops row_height north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $row_height}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set order [lsort -integer -index 1 $keyed]
    set order [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $order]
    return [lmap item $order {lindex $item 2}]
}

proc strip_order {flops row_height} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lrange $flops 0 [expr {$half - 1}]]
    set east [lrange $flops $half end]
    return [concat [snake $west $row_height 1] [snake $east $row_height 0]]
}

set chains {}
set core_chains [expr {$scan_chains - 1}]
set core_flops  [lsort -integer -index 1 $core_flops]
set core_count  [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [strip_order [lrange $core_flops $first $last] $row_height]
}
lappend chains [strip_order $ring_flops $row_height]

# A chain that ends on a synchronizer's first stage would give that stage a
# second load at the scan output, so such a flop trades places with the one
# before it.
set chains [lmap order $chains {
    set last [lindex $order end]
    if {[string match $scan_sync_first_stage [[lindex $last 0] getName]]} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    set order
}]

# =============================================================================
# Connections
# =============================================================================
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Removes the tie cell, and any buffers, that drive a scan output in the RTL.
proc free_port_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {$input ne "NULL"} {
                free_port_net $input
                if {![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                    odb::dbNet_destroy $input
                }
            }
        } else {
            error "[$net getName] is driven by [$driver getName] ($master), not by a tie"
        }
    }
}

lassign $buffer_cell buffer_master buffer_input buffer_output
set enable_net [port_net $block $scan_enable_port]

set chain 0
foreach order $chains {
    set previous [port_net $block "$scan_in_port\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $enable_net} {
            $enable connect $enable_net
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The scan output gets a buffer of its own, placed on the last flop.
    set out_net [port_net $block "$scan_out_port\[$chain\]"]
    free_port_net $out_net
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_input] connect $previous
    [$buffer findITerm $buffer_output] connect $out_net
    $buffer setLocation {*}[[lindex $order end 0] getLocation]
    $buffer setPlacementStatus PLACED
    incr chain
}

# =============================================================================
# Report
# =============================================================================
# SDFH has only QN, so every flop inverts. A chain of odd length gives out the
# complement of what was shifted in.
set report [open $scan_report w]
puts $report [format "%-6s %-6s %-8s %-8s %-40s %s" chain length clock inverts first last]
set listing [open $scan_order w]
set chain 0
foreach order $chains {
    set length [llength $order]
    set first [string map {\\ {}} [[lindex $order 0 0] getName]]
    set last [string map {\\ {}} [[lindex $order end 0] getName]]
    set clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "core_clk"}]
    set inverts [expr {$length % 2 ? "yes" : "no"}]
    puts $report [format "%-6d %-6d %-8s %-8s %-40s %s" $chain $length $clock $inverts $first $last]
    set position 0
    foreach flop $order {
        puts $listing "$chain $position [string map {\\ {}} [[lindex $flop 0] getName]]"
        incr position
    }
    incr chain
}
close $report
close $listing
puts "scan stitch: [llength $chains] chains, [expr {$core_count + [llength $ring_flops]}] flops"
