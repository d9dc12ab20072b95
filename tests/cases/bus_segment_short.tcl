# -----------------------------------------------------------------------------
# bus_segment_short.tcl  Bus plan with one segment far too short
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]

# Link data planned at 1 um for every link macro
for {set index 0} {$index < [llength $bus_segments]} {incr index 6} {
    if {[lrange $bus_segments $index [expr {$index + 1}]] eq {link_data first}} {
        lset bus_segments [expr {$index + 4}] {* 1}
    }
}
