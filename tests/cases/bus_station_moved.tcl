# -----------------------------------------------------------------------------
# bus_station_moved.tcl  Database with a station register out of its box
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow config.tcl]
source [file join [file dirname [info script]] .. .. flow lib.tcl]
source [file join [file dirname [info script]] .. .. flow bus_plan.tcl]
read_db $::env(BUS_DB)
set block [ord::get_db_block]

# One request register moved 40 um east, out of the west port's station box
foreach {name region box patterns} $stations {
    if {$name eq "request"} {
        set request $patterns
    }
}
set register [lindex [plan_members $request] 0]
if {$register eq ""} {
    error "no request register in $::env(BUS_DB)"
}
lassign [$register getLocation] x y
$register setLocation [expr {$x + [plan_dbu 40]}] $y

puts "bus_station_moved: [string map {\\ {}} [$register getName]]"
write_db $::env(BAD_DB)
