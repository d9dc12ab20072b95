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
# Stations
# =============================================================================
# A station is a set of registers that ends a bus segment, named as in the
# pipeline tables. Instances match on their netlist name without the bit
# index and the cell suffix, with brackets taken literally and % standing for
# the index of the bank or link macro that a segment's group belongs to.
# Synthesis names a register that serves every bank or link macro after the
# first, so g_bank[*] and g_link[*] below are single registers, except for
# the cancel and waiting flags. These are the pop pipeline's own registers,
# one per bank, loaded from the find and from every bank's result. The place is
# where the flow holds the registers during placement: beside the pins of
# their port, in the centre region around the band's mid-height or above it,
# anywhere in the centre region (centre_area), in the channel of their own
# bank, or nowhere (free).

#   station       place          instances
set stations {
    P1            west_pins      {u_req_queue.p1_* disp_req_ready}
    response_out  west_pins      {disp_rsp_*}
    E1            east_pins      {u_enq_pipe.e1_* ing_ready}
    reject_out    east_pins      {rej_*}
    now_q         north_pins     {now_q}
    R             centre         {u_pop_pipe.r_* g_bank[*].u_cal_bank.pop_address g_bank[*].u_cal_bank.pop_class}
    sweep         centre         {g_bank[*].u_cal_bank.sweep_*}
    skid          centre         {u_enq_pipe.skid_*}
    E4-E6         centre         {u_enq_pipe.e4_* u_enq_pipe.e5_* u_enq_pipe.e6_*}
    link_space    centre         {u_enq_pipe.link_free_q g_link[*].u_link_bank.new_* g_link[*].u_link_bank.tail_* bitmap_hold}
    P5            centre         {u_pop_pipe.p4_* u_pop_pipe.p5_* clear_* head_take ev_issue_stall}
    P6            centre         {g_link[*].u_link_bank.read_*}
    P7            upper_centre   {u_pop_pipe.p7_*}
    fill          centre         {fill_*}
    P4            bank           {g_bank[%].u_cal_bank.op_* g_bank[%].u_cal_bank.rmw_* g_bank[%].u_cal_bank.ingest_urgent}
    held          bank           {g_bank[%].u_cal_bank.held_*}
    link_write    free           {g_link[%].u_link_bank.entry_* g_link[%].u_link_bank.fill_* g_link[%].u_link_bank.blocked_count g_link[%].u_link_bank.starved}
    queue         free           {u_req_queue.storage u_req_queue.write_pointer u_req_queue.u_storage_gate.*}
    queue_head    free           {head_thread head_valid}
    waiting       centre         {g_bank[*].u_cal_bank.pop_waiting}
    cancel        centre         {g_bank[*].u_cal_bank.pop_cancel}
    csr_read      free           {core_rd_data}
    skid_gate     free           {u_enq_pipe.u_skid_gate.*}
    reject_queue  free           {u_rej_queue.read_pointer u_rej_queue.write_pointer u_rej_queue.storage.write_address u_rej_queue.skid_* u_rej_queue.reading}
    in_flight     free           {u_enq_pipe.in_flight}
    select        free           {u_summary_sel.fetched u_summary_sel.g_entry[*].loaded u_summary_sel.leaving u_summary_sel.outside_valid u_summary_sel.state u_summary_sel.table_key u_summary_sel.table_retiring u_summary_sel.target_group u_summary_sel.u_fetched_gate.* u_summary_sel.window_group}
    fetch         centre_area    {u_summary_sel.due_mask u_summary_sel.fetch_macro u_summary_sel.read_address_q}
    select_entry  free           {entry_class entry_group}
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
# Each segment runs from the registers, ports or macro pins in its from list
# to those in its to list, through buffers and inverters only (buffers) or
# through any combinational cells (logic). A port end is "port PATTERN" and
# a macro end "macro MASTER/PIN". First and second segments are followed from
# their from ends and before and last segments from their to ends, and a
# segment whose ways start at macro pins has one group for each macro, the
# others one group. In a branch pattern, doubled brackets hold a set of
# indices (g_bank[[0246]] is banks 0, 2, 4 and 6). Layers are those that the
# segment's wire is planned on.
#
# The bank result's way on from P5 to the link macros is the link address
# bus, and the link data's way on from P7 is the response bus and the head
# fill of the bank command, so each of these is measured once, under its own
# bus. The read-modify-write way from a calendar macro's read data to its own
# write data is both bank result and bank command, and is measured in both.
#
# The free stations complete the cones of the segments that load them.

#   bus        segment  from                                      to                                        through  trunk  branches                                           layers
set bus_segments {
    disp_req   first    {port disp_req_*}                         {P1}                                      logic    5      {}                                                 {M4}
    disp_req   second   {P1}                                      {queue queue_head R P5 waiting csr_read port disp_req_ready} logic    200    {}                                                 {M6}
    disp_rsp   before   {P7 P5 fill}                              {response_out}                            logic    180    {}                                                 {M6}
    disp_rsp   last     {response_out}                            {port disp_rsp_*}                         buffers  5      {}                                                 {M4}
    ingest     first    {port ing_*}                              {E1 in_flight}                            logic    5      {}                                                 {M4}
    ingest     second   {E1}                                      {skid skid_gate in_flight port ing_ready} logic    200    {}                                                 {M6}
    reject     before   {reject_queue macro fakeregfile_32x46/rdata_out* port rej_ready} {reject_out}                              logic    185    {}                                                 {M6}
    reject     last     {reject_out}                              {port rej_*}                              buffers  5      {}                                                 {M4}
    now_slot   first    {port now_slot*}                          {now_q}                                   buffers  60     {}                                                 {M5}
    now_slot   second   {now_q}                                   {select select_entry fetch R P5 waiting skid macro fakeregfile_64x64/raddr_in* macro fakeregfile_64x64/ren_in} logic    120    {}                                                 {M7}
    bank_cmd   last     {R sweep skid E4-E6 link_space P7 fill P4 held waiting cancel macro fakeram7_256x256/rd_out*} {macro fakeram7_256x256/addr_in* macro fakeram7_256x256/wd_in* macro fakeram7_256x256/we_in macro fakeram7_256x256/ce_in} logic 79 {g_bank[[0246]]* 97 g_bank[[1357]]* 94} {M6 M5}
    bank_rsp   first    {macro fakeram7_256x256/rd_out*}          {P4 held P5 E4-E6 P6 R link_space waiting cancel macro fakeram7_256x256/wd_in*} logic    79     {g_bank[[0246]]* 97 g_bank[[1357]]* 94}             {M6 M5}
    link_addr  last     {P5 P6 link_write}                        {macro fakeram7_2048x39/addr_in* macro fakeram7_2048x39/wd_in* macro fakeram7_2048x39/we_in macro fakeram7_2048x39/ce_in} logic 156 {* 91} {M6 M5}
    link_data  first    {macro fakeram7_2048x39/rd_out*}          {P7 fill link_write}                      logic    156    {* 195}                                            {M6 M5}
}
