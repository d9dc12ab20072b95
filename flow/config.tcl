# -----------------------------------------------------------------------------
# config.tcl  Shared flow settings by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
set design_name     canalo_sch
set build_dir       [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/canalo_sch"}]
set calendar_banks  4
if {[info exists ::env(CALENDAR_BANKS)]} {
    set calendar_banks $::env(CALENDAR_BANKS)
}
set thread_count    4
if {[info exists ::env(NUM_THREADS)]} {
    set thread_count $::env(NUM_THREADS)
}

# =============================================================================
# Platform
# =============================================================================
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef
set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set site_name       asap7sc7p5t
set tracks_script   $platform_dir/openRoad/make_tracks.tcl
set rc_script       $platform_dir/setRC.tcl

# Threshold flavours
# LVT comes first because it gives the flops, ties and clock buffers.
set vt_flavours     {LVT RVT SLVT}
set vt_primary      L
set vt_limited      SL
set vt_limit_pct    28

# Standard cells
set cell_lefs       [list \
                        $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_cell_libs  {}
set fast_cell_libs  {}
foreach vt $vt_flavours {
    foreach {corner name} {SS slow_cell_libs FF fast_cell_libs} {
        lappend $name \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# Macros
# The SRAM views are typical only, so the same file serves both corners.
set macro_names     {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs      {}
set macro_libs      {}
foreach macro $macro_names {
    lappend macro_lefs $lef_dir/$macro.lef
    lappend macro_libs $lib_dir/$macro.lib
}

set lefs            [concat [list $tech_lef] $cell_lefs $macro_lefs]
set slow_libs       [concat $slow_cell_libs $macro_libs]
set fast_libs       [concat $fast_cell_libs $macro_libs]

# Cells never used
# DFFHQx4 has no scan twin and DFFASRHQN has asynchronous pins, so every
# register maps to DFFHQN and later becomes SDFH of the same flavour.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}

# =============================================================================
# Synthesis
# =============================================================================
set synth_netlist   $build_dir/1_synth.v
set synth_stat      $build_dir/1_synth_stat.rpt
set flop_lib        $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set buffer_cell     {BUFx2_ASAP7_75t_L A Y}
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load_ff     3.898
set abc_passes      3

# =============================================================================
# Floorplan and placement
# =============================================================================
set tap_cell        TAPCELL_ASAP7_75t_L
set pin_layer_ew    M4
set pin_layer_ns    M5

# Outline frozen with the RTL: 48% starting utilization of the synthesized
# area at 3:2, snapped to the placement and row grids
set frozen_outline  {370.656 247.320}

# One free site on each side of a cell keeps M2 line ends apart where the
# centre is dense. Without it the first routing pass left 28,000 markers,
# most of them M2 end-of-line keep-outs under the centre logic.
set place_padding_sites 1

# =============================================================================
# Clock tree and hold
# =============================================================================
set hold_buffer     BUFx2_ASAP7_75t_L

# Routed wires raised 36 pins past the 320 ps slew limit on the 63ec7db
# netlist, so repair after placement keeps a fifth of it in hand.
set slew_margin_pct 20

# Cells held in their regions and station boxes during placement
# (station_place.tcl). The holds leave the placement 130 ps further from
# timing than free timing-driven placement (runs/registered_crossings.rst),
# so they are off by default until a placement with them closes.
set place_regions 0
if {[info exists ::env(PLACE_REGIONS)]} {
    set place_regions $::env(PLACE_REGIONS)
}

# Timing-driven global placement. CI places without it, because CI judges
# the placed design's legality and constraints and not its slack, and the
# timing-driven passes take most of the placement's time at this size.
set place_timing_driven 1
if {[info exists ::env(PLACE_TIMING_DRIVEN)]} {
    set place_timing_driven $::env(PLACE_TIMING_DRIVEN)
}

# Regions that stay groups of the global placer, which keeps a group's
# cells inside its boxes. With groups the placer stopped on divergence
# (GPL-0307) in five of six runs, so by default none is kept, and every
# cell is pulled into its region after global placement (station_place.tcl).
# Note that the placer spreads a group over the bounding box of its boxes
# (19,142 um2 for a bank region of 7,127 um2), macros included.
set place_region_groups {}
if {[info exists ::env(PLACE_REGION_GROUPS)]} {
    set place_region_groups $::env(PLACE_REGION_GROUPS)
}

# Port register groups placed together and clocked from a branch of their
# own, so that their clock skew stays inside the port budget
set port_register_groups {dispatch {disp_rsp_* disp_req_*} current_slot {now_slot*}}
set port_group_row_length 12

# Regions whose ungated registers get a branch of core_clk of their own,
# built alone and hung on the centre's tree by measured arrival (cts.tcl)
set clock_branch_regions {west_link west_bank east_bank east_link north_rows south_rows}
if {[info exists ::env(CLOCK_BRANCH_REGIONS)]} {
    set clock_branch_regions $::env(CLOCK_BRANCH_REGIONS)
}
set clock_branch_buffer  BUFx12f_ASAP7_75t_L

# Fanout at which repair after the tree splits a net. Neither Liberty nor the
# constraints limit fanout; this is the flow's own bound.
set repair_max_fanout 32

# Setup repair on global-route parasitics (groute.tcl). Buffering is left
# on: with sizing and Vt swap alone a trial on the second route's tree ended
# at -62.6 ps, with buffers and four passes at -28.7 ps.
set groute_setup_repair_args {-max_passes 4}
if {[info exists ::env(GROUTE_SETUP_REPAIR_ARGS)]} {
    set groute_setup_repair_args $::env(GROUTE_SETUP_REPAIR_ARGS)
}

# =============================================================================
# Routing
# =============================================================================
set signal_layer_min  M2
set signal_layer_max  M7
set clock_layer_min   M4
set supply_layers     {M8 M9}
# The detailed placer needs fillers of every flavour placed, one per implant.
set fill_cells      {}
foreach vt {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
lappend fill_cells DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                   DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# =============================================================================
# Scan
# =============================================================================
set scan_chains         8
set scan_ring_chain     7
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_sync_first_stage  *.first_stage*
set scan_report         $build_dir/scan_chains.rpt
set scan_order          $build_dir/scan_chains.txt
