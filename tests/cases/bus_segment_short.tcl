# -----------------------------------------------------------------------------
# bus_segment_short.tcl  Bus plan with one segment far too short
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]

# First segment of the current slot bus planned at 1 um
set index [lsearch -exact $buses now_slot]
lset buses [expr {$index + 5}] 0 {1 {}}
