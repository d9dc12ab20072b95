# -----------------------------------------------------------------------------
# bus_plan.tcl  Long buses with stations, layers and lengths
# -----------------------------------------------------------------------------

# =============================================================================
# Macro band
# =============================================================================
set band_height_um      168.0
set link_channel_um     16.0
set bank_channel_um     26.0
set macro_gap_um        2.16
set macro_halo_um       2.0
set bitmap_channel_um   20.0

# =============================================================================
# Pin groups
# =============================================================================
# A span names the stretch of the edge that the group may use: the north or
# south row beside an east or west edge, or a part of the north or south edge
# (west, centre, east).

#   group              edge    span        ports
set pin_groups {
    dispatch_request   west    north_row   {disp_req_*}
    dispatch_response  west    north_row   {disp_rsp_*}
    ingest             east    north_row   {ing_*}
    reject             east    south_row   {rej_*}
    current_slot       north   centre      {now_slot*}
    ring               south   west        {ring_in_* ring_out_*}
    clocks_resets      south   centre      {core_clk core_rst_n ring_clk ring_rst_n}
    scan               south   east        {scan_*}
}

# =============================================================================
# Buses
# =============================================================================
# Segments run from the source through each station to the sink, in um of
# Manhattan distance at the 367 x 245 um outline. Pins name the bus ends that
# the report follows: port patterns, or MASTER/PIN for macro pins. Where the
# pins launch data the report measures the first two segments, and where they
# receive it the last two.

#   bus            source          sink            stations    layers      segments_um   pins
set buses {
    disp_req       west_pins       centre          {P1}        {M4 M6}     {5 200}       {disp_req_*}
    disp_rsp       link_channels   west_pins       {P7 P8}     {M6 M4}     {440 5}       {disp_rsp_*}
    ingest         east_pins       centre          {E1 E2}     {M4 M6}     {5 200}       {ing_*}
    reject         centre_east     east_pins       {R1}        {M6 M4}     {185 5}       {rej_*}
    now_slot       north_pins      centre          {S1}        {M5 M7}     {60 120}      {now_slot*}
    bank_cmd       centre          bank_channels   {P4 E3}     {M6 M5}     {100}         {fakeram7_256x256/addr_in* fakeram7_256x256/wd_in* fakeram7_256x256/we_in fakeram7_256x256/ce_in}
    bank_rsp       bank_channels   link_channels   {P5 P6}     {M6 M5}     {40 235}      {fakeram7_256x256/rd_out*}
    link_addr      bank_channels   link_channels   {P6}        {M6 M7}     {320}         {fakeram7_2048x39/addr_in* fakeram7_2048x39/wd_in* fakeram7_2048x39/we_in fakeram7_2048x39/ce_in}
    link_data      link_channels   west_pins       {P7 P8}     {M6 M7}     {20 440}      {fakeram7_2048x39/rd_out*}
}
