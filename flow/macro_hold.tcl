# -----------------------------------------------------------------------------
# macro_hold.tcl  Extra hold margin at the SRAM clock pins during repair
# -----------------------------------------------------------------------------
# Sourced by the repair stages before hold repair. It sets a hold
# uncertainty on the clock pins of the SRAM macros for the repair session
# only; the mode SDC files are not changed, and sign-off reads them alone.
#
# On the route of commit 937c4db, global route ended with hold at +10.0 ps
# (10 ps of repair margin), but with extracted parasitics at FF 33 write-data
# and address pins of the link macros and the reject queue failed, worst
# -9.33 ps (g_link[2] wd_in[29]): each of those paths ends at a pin with
# 50 ps of library hold time, behind a macro clock that is routed a long way
# from its tap, and the clock and data wires there read about 19 ps
# differently once extracted. Registers' hold endpoints kept +2.0 ps or more.
# A pin uncertainty replaces the clock's 8 ps at that pin (OpenSTA applies
# the pin's value in place of the clock's), so the value below is 8 ps of
# the SDC plus 20 ps of margin for the macro pins.
#
# Only the link macros and the reject queue take the margin. Set on all 22
# SRAM clock pins, the tree stage's hold repair also delayed the bitmap
# write data, whose macros are clocked 60 ps late on purpose for setup, and
# setup fell to -238.7 ps at g_bitmap[1] before setup repair. No bitmap or
# calendar macro pin was among the 400 worst hold endpoints of the route.
set macro_hold_uncertainty_ps 28

proc set_macro_hold_margin {} {
    set cells [get_cells -hierarchical {*g_link*.u_macro u_rej_queue.*.u_macro}]
    set pins [get_pins -of_objects $cells -filter "is_clock==1"]
    if {[llength $pins] != 6} {
        error "macro_hold: expected 6 link and reject SRAM clock pins, found [llength $pins]"
    }
    set_clock_uncertainty -hold $::macro_hold_uncertainty_ps $pins
    puts "macro_hold: hold uncertainty $::macro_hold_uncertainty_ps ps on [llength $pins] link and reject SRAM clock pins"
}
