# -----------------------------------------------------------------------------
# bus_branch_short.tcl  Bus plan with one macro's group far too short
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]

# Link address planned at 1 um to L2 and at 999 um to the other link macros
for {set index 0} {$index < [llength $bus_segments]} {incr index 6} {
    if {[lrange $bus_segments $index [expr {$index + 1}]] eq {link_addr last}} {
        lset bus_segments [expr {$index + 4}] {g_link[2]* 1 * 999}
    }
}
