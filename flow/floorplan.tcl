# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro band, pins and fabric tracks
# -----------------------------------------------------------------------------
set flow_dir [file dirname [info script]]
source $flow_dir/config.tcl
source $flow_dir/lib.tcl
source $flow_dir/bus_plan.tcl

load_lefs
load_liberty
read_verilog $synth_netlist
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a length in um onto a grid, rounding up or to the nearest step
proc snap {value step {mode nearest}} {
    set steps [expr {$value / $step}]
    if {$mode eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {round($steps)}]
    }
    return [expr {$steps * $step}]
}

# =============================================================================
# Outline
# =============================================================================
set start_utilization  0.48
set aspect_ratio       1.5
set site_width         0.054
set row_height         0.27
set core_margin        1.08

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set outline_area [expr {($macro_area + $cell_area) / $start_utilization}]
set die_width    [snap [expr {sqrt($outline_area * $aspect_ratio)}] 0.432 up]
set die_height   [snap [expr {$die_width / $aspect_ratio}] 0.54 up]

puts [format "floorplan: macros %.1f um2 + cells %.1f um2" $macro_area $cell_area]
puts [format "floorplan: (%.0f + %.0f) / %.2f = %.0f um2 -> %.3f x %.3f um at %.1f:1" \
    $macro_area $cell_area $start_utilization $outline_area $die_width $die_height $aspect_ratio]

# The outline is frozen with the RTL, so the fixed size overrides the
# arithmetic, which stays in the log for comparison.
lassign $frozen_outline die_width die_height
puts "floorplan: outline frozen at $die_width x $die_height um"
puts [format "floorplan: starting utilization %.1f%%" \
    [expr {100.0 * ($macro_area + $cell_area) / ($die_width * $die_height)}]]

initialize_floorplan \
    -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# =============================================================================
# Macros by query
# =============================================================================
# Every macro has its pins on the left edge in R0. A macro on the west side of
# its channel is mirrored (MY), so that both face the channel.

# Macros in order of their global bank or link index, which the channel
# names of the plan give (u_east_banks.g_bank[0] is bank 4 at eight banks)
proc macros_of {master_name} {
    return [lmap entry [plan_macros $master_name] {lindex $entry 2}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set calendar_macros [macros_of fakeram7_256x256]
set link_macros     [macros_of fakeram7_2048x39]
set bitmap_macros   [macros_of fakeregfile_64x64]
set reject_macros   [macros_of fakeregfile_32x46]
if {[llength $calendar_macros] != 8 || [llength $link_macros] != 4 \
        || [llength $bitmap_macros] != 4 || [llength $reject_macros] != 1} {
    error "floorplan: expected 8 calendar, 4 link, 4 bitmap and 1 reject macro"
}
lassign [master_size fakeram7_256x256]  calendar_width calendar_height
lassign [master_size fakeram7_2048x39]  link_width link_height
lassign [master_size fakeregfile_64x64] bitmap_width bitmap_height
lassign [master_size fakeregfile_32x46] reject_width reject_height

set placed_macros {}
proc place_on_grid {inst x y orientation} {
    global core_x0 core_y0 site_width row_height placed_macros
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    lappend placed_macros [list [$inst getName] $x $y $orientation]
}

# Band rows
set stack_height [snap $calendar_height $row_height up]
set band_height  [expr {2 * $stack_height}]
set band_y0      [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0 - $band_height) / 2}] $row_height]}]
set band_y1      [expr {$band_y0 + $band_height}]
set link_y       [expr {$band_y0 + ($band_height - $link_height) / 2}]
if {$band_height < $band_height_um} {
    error "floorplan: band of $band_height um is below the planned $band_height_um um"
}

# Columns from each edge inward, in whole sites
set link_slot      [snap $link_width $site_width up]
set calendar_slot  [snap $calendar_width $site_width up]
set link_pitch     [snap [expr {$link_width + $link_channel_um}] $site_width up]
set stack_offset   [snap [expr {$link_pitch + $link_width + $macro_gap_um}] $site_width up]
set bank_pitch     [snap [expr {$calendar_width + $bank_channel_um}] $site_width up]
set half_band      [expr {$stack_offset + $bank_pitch + $calendar_slot}]
set centre_x0      [expr {$core_x0 + $half_band}]
set centre_x1      [expr {$core_x1 - $half_band}]
set centre_width   [expr {$centre_x1 - $centre_x0}]
set centre_needed  [expr {$macro_gap_um + $bitmap_width + $macro_halo_um + $bitmap_channel_um + $reject_width + $macro_gap_um}]
puts [format "floorplan: band %.2f um tall, centre %.2f um wide (%.2f needed)" \
    $band_height $centre_width $centre_needed]
if {$centre_width < $centre_needed} {
    error "floorplan: the outline leaves no room for the centre"
}

# Link pairs
set west_x [list $core_x0 [expr {$core_x0 + $link_pitch}]]
set east_x [list [expr {$core_x1 - $link_slot - $link_pitch}] [expr {$core_x1 - $link_slot}]]
place_on_grid [lindex $link_macros 0] [lindex $west_x 0] $link_y MY
place_on_grid [lindex $link_macros 1] [lindex $west_x 1] $link_y R0
place_on_grid [lindex $link_macros 2] [lindex $east_x 0] $link_y MY
place_on_grid [lindex $link_macros 3] [lindex $east_x 1] $link_y R0

# Calendar pairs, two stacks each side
# Macros in name order fill west then east, lower then upper, so that the two
# macros of one bank share a stack when there are four banks.
set stack_x [list \
    [expr {$core_x0 + $stack_offset}] \
    [expr {$core_x0 + $stack_offset + $bank_pitch}] \
    [expr {$core_x1 - $stack_offset - $bank_pitch - $calendar_slot}] \
    [expr {$core_x1 - $stack_offset - $calendar_slot}]]
set stack_orientation {MY R0 MY R0}
for {set index 0} {$index < 8} {incr index} {
    set stack [expr {$index / 2}]
    set y [expr {$band_y0 + ($index % 2) * $stack_height}]
    place_on_grid [lindex $calendar_macros $index] [lindex $stack_x $stack] $y [lindex $stack_orientation $stack]
}

# Bitmaps in one column against the west calendar pair, pins facing east
# Two columns about the centre line left the centre logic a 16 um gap
# through the middle of the band, and its paths crossed that gap several
# times a cycle.
set band_mid      [expr {($band_y0 + $band_y1) / 2}]
set bitmap_pitch  [expr {$bitmap_height + 2 * $macro_halo_um}]
set bitmap_x      [expr {$centre_x0 + $macro_gap_um}]
set bitmap_y0     [expr {$band_mid - 2 * $bitmap_pitch + $macro_halo_um}]
for {set index 0} {$index < 4} {incr index} {
    place_on_grid [lindex $bitmap_macros $index] \
        $bitmap_x [expr {$bitmap_y0 + $index * $bitmap_pitch}] MY
}

# Reject regfile against the east calendar pair, pins facing the centre
place_on_grid [lindex $reject_macros 0] \
    [expr {$centre_x1 - $macro_gap_um - $reject_width}] $band_y0 R0

foreach entry $placed_macros {
    puts [format "floorplan: %-60s %9.3f %9.3f %s" {*}$entry]
}

# =============================================================================
# Rows and taps
# =============================================================================
# Rows left narrower than 14 um beside a macro are removed, because the tap
# rule cannot be met there.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um -row_min_width 14
tapcell \
    -distance 25 \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell

# =============================================================================
# Pins by interface
# =============================================================================
set pin_margin 2.0
set north_row  [list [expr {$band_y1 + $macro_halo_um}] [expr {$die_height - $pin_margin}]]
set south_row  [list $pin_margin [expr {$band_y0 - $macro_halo_um}]]
set edge_spans [dict create \
    west   [list $pin_margin [expr {$core_x0 + $half_band}]] \
    centre [list [expr {$core_x0 + $half_band}] [expr {$core_x1 - $half_band}]] \
    east   [list [expr {$core_x1 - $half_band}] [expr {$die_width - $pin_margin}]]]
set side_of    {west left east right north top south bottom}

foreach {group edge span patterns} $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        error "floorplan: pin group $group matches no port"
    }
    switch $span {
        north_row { lassign $north_row low high }
        south_row { lassign $south_row low high }
        default   { lassign [dict get $edge_spans $span] low high }
    }
    set region [format "%s:%.3f-%.3f" [dict get $side_of $edge] $low $high]
    puts "floorplan: $group [llength $names] pins on $region"
    set_io_pin_constraint -pin_names $names -region $region
}
place_pins \
    -hor_layers $pin_layer_ew \
    -ver_layers $pin_layer_ns \
    -min_distance 2 \
    -min_distance_in_tracks

# =============================================================================
# Regions and station boxes
# =============================================================================
# Each region of the plan and each station box becomes a region of the
# database. Placement fills them with the plan's cells.
foreach {name boxes} [plan_region_boxes] {
    set region [odb::dbRegion_create $block region_$name]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    puts [format "floorplan: region %-12s %s" $name [join [lmap box $boxes {
        format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $box {microns $value}]
    }] " "]]
}
dict for {name box} [plan_station_boxes] {
    lassign $box x0 y0 x1 y1 region_name
    set region [odb::dbRegion_create $block station_$name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    puts [format "floorplan: station box %-18s (%.3f %.3f %.3f %.3f) in %s, middle (%.1f, %.1f)" $name \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1] $region_name \
        [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
}

# =============================================================================
# Fabric tracks on M7
# =============================================================================
# Every third M7 track belongs to the memory fabric that crosses the block,
# so each gets a routing obstruction over the whole die height. It is 2 nm
# narrower than a wire, because pdngen drops a strap that stands at exactly
# the minimum spacing from an obstruction.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set half_width [expr {[$m7 getWidth] / 2 - 1}]
set die_top [expr {round($die_height * $dbu)}]
set reserved 0
foreach x [lrange [$m7_grid getGridX] 0 end] {
    if {$reserved % 3 == 0} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
    }
    incr reserved
}
puts "floorplan: [expr {($reserved + 2) / 3}] of $reserved M7 tracks reserved"

# =============================================================================
# Scan flops
# =============================================================================
source $flow_dir/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
