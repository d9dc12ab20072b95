# -----------------------------------------------------------------------------
# scan_shift_netlist.tcl  Placed netlist for the scan simulation
# -----------------------------------------------------------------------------
read_db $::env(SCAN_DB)

# Taps, fillers and decaps have no model and no signal pin
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
