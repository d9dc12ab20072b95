# -----------------------------------------------------------------------------
# floorplan_pin_moved.tcl  Placed database with one pin on the wrong edge
# -----------------------------------------------------------------------------
read_db $::env(FLOORPLAN_DB)

# disp_rsp_valid belongs on the west edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm disp_rsp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set y0 [$box yMin]
set y1 [$box yMax]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
