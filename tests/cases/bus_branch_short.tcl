# -----------------------------------------------------------------------------
# bus_branch_short.tcl  Bus plan with one macro's branch far too short
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]

# Link address planned at 1 um to L2 and at 1,000 um to the other link macros
set index [lsearch -exact $buses link_addr]
lset buses [expr {$index + 5}] 0 [list 1 [list {g_link\[2\]*} 0 * 999]]
