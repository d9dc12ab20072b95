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
# Lengths are um of Manhattan distance between the points below, taken from
# the floorplan of the 370.656 x 247.320 um outline. The centre point is the
# middle of the centre region at the band's mid-height, and a channel point
# is the middle of its channel at the same height. The north row is taken at
# its mid-height.
#
#   point                    x (um)           y (um)
#   centre                   185.3            123.6
#   west, east bank channel  106.2, 264.4     123.6
#   west, east link channel  29.4, 341.2      123.6
#   north row                -                227.5
#
# A bus runs as a trunk from its source region to the point where it splits,
# then as one branch to each group of pins. A group is the ports, or the
# pins of one macro. Each segment of a bus is {trunk_um branches}, where
# branches pairs group patterns with their branch in um, and a group that
# matches no pattern has no branch. The plan of a group's segment is its
# trunk plus its branch.
#
# Branches, from the trunk's end to the farthest pin
#   calendar macro, lower row   13.0 across + (123.6 - 39.5) to pin     97
#   calendar macro, upper row   13.0 across + (204.1 - 123.6) to pin    94
#   link macro, band middle     8.0 across + (123.6 - 40.3) to pin      91
#   link macro, north row       8.0 across + (227.5 - 40.3) to pin     195
#
# Stations are the pipeline stages whose registers end a segment, named as in
# the pipeline tables. The centre stations of the bank command (R, sweep,
# skid, E4 to E6 and the P7 fill) are single registers that serve all eight
# banks, and P4 and the held buckets are the bank's own. Layers are the
# trunk's and the branch's, and the router is not bound to them. Pins name
# the bus ends that the report follows: port patterns, or MASTER/PIN for
# macro pins. Where the pins launch data the report measures the first two
# segments, and where they receive it the last two.

#   bus        source         sink           stations                    layers   segments                                                             pins
set buses {
    disp_req   west_pins      centre         {P1 queue}                  {M4 M6}  {{5 {}} {200 {}}}                                                    {disp_req_*}
    disp_rsp   centre         west_pins      {P7 output}                 {M6 M4}  {{180 {}} {5 {}}}                                                    {disp_rsp_*}
    ingest     east_pins      centre         {E1 skid}                   {M4 M6}  {{5 {}} {200 {}}}                                                    {ing_*}
    reject     centre_east    east_pins      {output}                    {M6 M4}  {{185 {}} {5 {}}}                                                    {rej_*}
    now_slot   north_pins     centre         {now_q}                     {M5 M7}  {{60 {}} {120 {}}}                                                   {now_slot*}
    bank_cmd   centre         bank_channels  {R sweep skid E4-E6 P7 P4}  {M6 M5}  {{79 {{g_bank\[[0246]\]*} 97 {g_bank\[[1357]\]*} 94}}}               {fakeram7_256x256/addr_in* fakeram7_256x256/wd_in* fakeram7_256x256/we_in fakeram7_256x256/ce_in}
    bank_rsp   bank_channels  link_channels  {P4 P5 E5 P6}               {M6 M5}  {{79 {{g_bank\[[0246]\]*} 97 {g_bank\[[1357]\]*} 94}} {156 {* 91}}}  {fakeram7_256x256/rd_out*}
    link_addr  centre         link_channels  {P5 P6}                     {M6 M5}  {{156 {* 91}}}                                                       {fakeram7_2048x39/addr_in* fakeram7_2048x39/wd_in* fakeram7_2048x39/we_in fakeram7_2048x39/ce_in}
    link_data  link_channels  centre         {P7}                        {M6 M5}  {{156 {* 195}} {156 {* 195}}}                                        {fakeram7_2048x39/rd_out*}
}
