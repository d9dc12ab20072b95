# -----------------------------------------------------------------------------
# views_arc_altered.tcl  Timing model with one output arc 10 ps late
# -----------------------------------------------------------------------------
set port   disp_rsp_valid
set table  cell_rise
set offset 10.0

set input [open $::env(VIEWS_LIB)]
set output [open $::env(BAD_LIB) w]
set pin ""
set altered 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set current ""
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> current]} {
    } elseif {$pin eq $port && $current eq $table && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
        set shifted [lmap value [split [string map {" " ""} $numbers] ,] {format %.5f [expr {$value + $offset}]}]
        set line $head[join $shifted ,]$tail
        incr altered
    }
    puts $output $line
}
close $input
close $output

if {$altered != 1} {
    puts "views_arc_altered: found $altered $table tables of $port, not one"
    exit 1
}
puts "views_arc_altered: $port $table +$offset ps"
