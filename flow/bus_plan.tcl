# -----------------------------------------------------------------------------
# bus_plan.tcl  Regions, stations and bus segments of the block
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

# Ports belong to the region of their pin group. Clock, reset and scan pins
# belong to none.

#   group              region
set pin_regions {
    dispatch_request   west_port
    dispatch_response  west_port
    ingest             east_port
    reject             east_port
    current_slot       north_slot
    ring               south_ring
}

# =============================================================================
# Regions
# =============================================================================
# Every region is one or more boxes whose edges are read from the floorplan:
# the core (core_x0 to core_y1), the band of large macros (band_y0, band_y1),
# the five channels between the macro columns (west_link, west_bank,
# centre, east_bank, east_link, each with _x0 and _x1) and the outer edges
# of each calendar pair (west_pair, east_pair). A channel region keeps the
# macro halo on both sides. A bank channel also takes the row above its
# calendar pair, since its banks fill three quarters of the channel alone.
# The link channels are narrower than the shortest row that the taps allow,
# so they have no rows, and each link region is the rows above and below
# its link pair, beside the port box. The slot box is slot_box_um tall
# under the north edge, and the centre runs from the south edge up to it.
set slot_box_um 10.8

#   region       boxes, each {x0 y0 x1 y1}
set regions {
    west_port    {{core_x0 band_y1+halo west_link_x0 core_y1}}
    east_port    {{east_link_x1 band_y1+halo core_x1 core_y1} {east_link_x1 core_y0 core_x1 band_y0-halo}}
    north_slot   {{centre_x0+halo core_y1-slot centre_x1-halo core_y1}}
    centre       {{centre_x0+halo core_y0 centre_x1-halo core_y1-slot}}
    west_bank    {{west_bank_x0+halo band_y0 west_bank_x1-halo band_y1+halo} {west_pair_x0 band_y1+halo west_pair_x1 core_y1}}
    east_bank    {{east_bank_x0+halo band_y0 east_bank_x1-halo band_y1+halo} {east_pair_x0 band_y1+halo east_pair_x1 core_y1}}
    west_link    {{west_link_x0 band_y1+halo west_pair_x0 core_y1} {core_x0 core_y0 west_pair_x0 band_y0-halo}}
    east_link    {{east_pair_x1 band_y1+halo east_link_x1 core_y1} {east_pair_x1 core_y0 east_link_x1 band_y0-halo}}
    south_ring   {{west_pair_x0 core_y0 centre_x0-halo band_y0-halo}}
}

# Registers of each region by netlist name, the first region that matches
# taking the register. Synthesis names a register after the net that it
# drives, which can be the top-level net or the input of the unit that it
# feeds. Such registers are listed where they stand in the RTL, with the bit
# range (after @) that each unit drives. The pop and ingest valid registers
# of the centre's R and I stages take the names of the bank inputs.
set region_registers {
    centre       {g_bank[*].u_cal_bank.pop_valid g_bank[*].u_cal_bank.ingest_valid}
    west_port    {u_west_port.* disp_req_ready disp_rsp_* p1_valid p1_thread}
    east_port    {u_east_port.* ing_ready rej_valid rej_flow rej_handle rej_slot rej_cause e1_* reject_credit}
    north_slot   {u_slot_port.* now_q}
    west_bank    {u_west_banks.* p5_*@west}
    east_bank    {u_east_banks.* p5_*@east}
    west_link    {u_west_links.* p7_*@west link_free@west}
    east_link    {u_east_links.* p7_*@east link_free@east}
    south_ring   {u_ring_node.* u_core_reset.* rst_n ring_*}
    centre       {*}
}

# Channels of the bank and link macros. Netlist names inside a channel are
# read with the channel's first global index added to the local one, so that
# u_east_banks.g_bank[1] is g_bank[5] at eight banks. Stations, groups and
# reports use these names.

#   instance        generate  first index
set channel_instances {
    u_west_banks    g_bank    0
    u_east_banks    g_bank    half_banks
    u_west_links    g_link    0
    u_east_links    g_link    2
}

# =============================================================================
# Station boxes
# =============================================================================
# A station box is a square of the given side, placed by an anchor read from
# the floorplan and then moved just far enough to lie inside the nearest box
# of its region (bank stands for the bank's own channel):
#   pins GROUP...          at the core edge, at the middle of the groups' span
#   macro MASTER PINS INSTANCES
#                          beside those pins of those macros (mean of each
#                          macro's pin span, halo and half a side off its
#                          pin edge)
#   corner REGION SIDE     inside the region's box at a corner or side (nw, n,
#                          ne, e, se, s, sw, w)
#   point X Y              at a point given in floorplan terms
# A % in a box name makes one box for each calendar bank.

#   box                  region       side  anchor
set station_boxes {
    west_pins            west_port    10    {pins dispatch_request dispatch_response}
    east_ingest          east_port    10    {pins ingest}
    east_reject          east_port    14    {pins reject}
    slot_pins            north_slot   5     {pins current_slot}
    ring_pins            south_ring   14    {pins ring}
    centre_west          centre       10    {corner centre nw}
    centre_north         centre       5     {corner centre n}
    centre_east          centre       10    {corner centre ne}
    centre_reject        centre       5     {macro fakeregfile_32x46 rdata_out* *}
    centre_band          centre       14    {point centre_mid band_mid}
    command[%]           bank         8     {macro fakeram7_256x256 {addr_in* we_in ce_in} g_bank[%]*}
    result_west          west_bank    12    {macro fakeram7_256x256 rd_out* u_west_banks.*}
    result_east          east_bank    12    {macro fakeram7_256x256 rd_out* u_east_banks.*}
    link_command_west    west_link    10    {macro fakeram7_2048x39 {addr_in* we_in ce_in} u_west_links.*}
    link_command_east    east_link    10    {macro fakeram7_2048x39 {addr_in* we_in ce_in} u_east_links.*}
    p7_west              west_link    10    {macro fakeram7_2048x39 rd_out* u_west_links.*}
    p7_east              east_link    10    {macro fakeram7_2048x39 rd_out* u_east_links.*}
}

# =============================================================================
# Stations
# =============================================================================
# A station is the set of registers that ends a bus segment, with its own
# enable, scan and input select cells. Instances match on their netlist name
# (channel names as above) without the bit index and the cell suffix, with
# brackets taken literally and % standing for the index of the bank or link
# macro of a segment's group. A name@range pattern also checks the bit index
# (a range, %, or west and east for the two halves of a [1:0] vector). Each
# station is held in its box, or only in its region where the box is
# "region".

#   station          region      box                instances
set stations {
    request          west_port   west_pins          {p1_valid p1_thread u_west_port.credits disp_req_ready}
    confirm_port     west_port   west_pins          {u_west_port.w_*}
    response         west_port   west_pins          {disp_rsp_*}
    ingest           east_port   east_ingest        {e1_* u_east_port.credits ing_ready}
    reject_out       east_port   east_reject        {u_east_port.store_word u_east_port.u_store_gate.* rej_valid rej_flow rej_handle rej_slot rej_cause}
    reject_credit    east_port   east_reject        {reject_credit}
    reject_pointers  east_port   region             {u_east_port.store_write u_east_port.store_read u_east_port.store_count}
    now_q            north_slot  slot_pins          {now_q}
    ring             south_ring  ring_pins          {ring_*}
    ring_node        south_ring  region             {u_ring_node.*}
    queue_in         centre      centre_west        {u_req_queue.q_*}
    req_credit       centre      centre_west        {req_credit}
    confirm          centre      centre_west        {confirm_*}
    now_c            centre      centre_north       {now_c}
    ingest_in        centre      centre_east        {u_enq_pipe.x_*}
    ing_credit       centre      centre_east        {ing_credit}
    reject_read      centre      centre_reject      {reject_valid}
    reject_credit_in centre      centre_reject      {u_rej_queue.credit_q}
    issue            centre      centre_band        {g_bank[*].u_cal_bank.pop_valid g_bank[*].u_cal_bank.ingest_valid pop_address pop_class pop_bucket_class@0-2
                                                     ingest_address ingest_class ingest_flow ingest_handle}
    squash           centre      centre_band        {squash}
    flags            centre      centre_band        {u_pop_pipe.f_emptied u_enq_pipe.g_set u_enq_pipe.g_full u_enq_pipe.g_new_valid
                                                     u_enq_pipe.g_tail_valid u_enq_pipe.g_new_macro u_enq_pipe.g_tail_macro}
    full_in          centre      centre_band        {bank_full_c}
    link_status_in   centre      centre_band        {u_enq_pipe.free_c u_pop_pipe.starved_c}
    command          bank        command[%]         {g_bank[%].u_cal_bank.c_*}
    full             bank        command[%]         {g_bank[%].u_cal_bank.full}
    operation        bank        region             {g_bank[%].u_cal_bank.o_*}
    held             bank        region             {g_bank[%].u_cal_bank.held_* g_bank[%].u_cal_bank.load_*}
    sweep            bank        region             {g_bank[%].u_cal_bank.sweep_*}
    result_west      west_bank   result_west        {u_west_banks.p5_* p5_*@west}
    result_east      east_bank   result_east        {u_east_banks.p5_* p5_*@east}
    fill_west        west_bank   result_west        {u_west_banks.fill_*}
    fill_east        east_bank   result_east        {u_east_banks.fill_*}
    handle_west      west_bank   result_west        {u_west_banks.handle_*}
    handle_east      east_bank   result_east        {u_east_banks.handle_*}
    squash_west      west_bank   result_west        {u_west_banks.squash_bank u_west_banks.g_bank[*].u_cal_bank.squash}
    squash_east      east_bank   result_east        {u_east_banks.squash_bank u_east_banks.g_bank[*].u_cal_bank.squash}
    link_command_west  west_link link_command_west  {u_west_links.l_* u_west_links.g_link[*].u_link_bank.read_address
                                                     u_west_links.g_link[*].u_link_bank.new_* u_west_links.g_link[*].u_link_bank.tail_*}
    link_command_east  east_link link_command_east  {u_east_links.l_* u_east_links.g_link[*].u_link_bank.read_address
                                                     u_east_links.g_link[*].u_link_bank.new_* u_east_links.g_link[*].u_link_bank.tail_*}
    link_status_west west_link   link_command_west  {link_free@west u_west_links.starved}
    link_status_east east_link   link_command_east  {link_free@east u_east_links.starved}
    p7_west          west_link   p7_west            {u_west_links.p7_* p7_*@west}
    p7_east          east_link   p7_east            {u_east_links.p7_* p7_*@east}
    link_read        link        region             {u_west_links.m_* u_east_links.m_*}
    write_buffer     link        region             {g_link[%].u_link_bank.entry_* g_link[%].u_link_bank.fill_*
                                                     g_link[%].u_link_bank.blocked_count g_link[%].u_link_bank.read_pending_address}
}

# =============================================================================
# Bus segments
# =============================================================================
# Each segment runs from the stations, ports ("port PATTERN") or macro pins
# ("macro MASTER/PIN") of its from list to those of its to list, through
# buffers and inverters. A logic cell passes only when every load that it
# reaches belongs to the to list, as the enable and select cells of the
# receiving station do, or, in a segment that stays in one region, to
# either list. A local station ("local NAME") is a register of the
# receiving region that loads the same station, and ways into it are
# dropped. Ways are followed forward from macro pins or ports where the
# from list has them, and backward from the to list otherwise.
#
# A segment whose ways start at macro pins has one group for each macro. A
# segment between stations has one group for each pair of a from station
# and a to station (with its bank index where it has one), and a port
# segment has one group. The plan is {pattern um ...}, matched in order
# against the group name (from>to for a station pair, the macro name with
# channel indices for a macro). Doubled brackets hold a set of indices
# (g_bank[[0246]]* is banks 0, 2, 4 and 6).
#
# Plans are Manhattan distances between the station points, each of them the
# middle of its box, or from a station point to the farthest end of the pin
# span of a port group or of a macro's pins. The points and the arithmetic
# are in the plan's section "Bus plan".

# Each segment is bus and segment, then the from list, the to list, the
# plan and the layers on lines of their own.
set bus_segments {
    disp_req   first    {port disp_req_*}
                        {request}
                        {* 24}
                        {M4}
    disp_req   second   {request}
                        {queue_in}
                        {* 156}
                        {M6}
    disp_req   credit   {req_credit}
                        {request}
                        {* 156}
                        {M6}
    confirm    second   {confirm}
                        {confirm_port}
                        {* 156}
                        {M6}
    link_word  second   {p7_west p7_east}
                        {response fill_west fill_east local confirm_port}
                        {p7_west>response 218 p7_east>response 530 *west>fill_west 144 *east>fill_east 144 p7_west>fill_east 303 * 302}
                        {M6 M5}
    disp_rsp   last     {response}
                        {port disp_rsp_*}
                        {* 24}
                        {M4}
    ingest     first    {port ing_*}
                        {ingest}
                        {* 24}
                        {M4}
    ingest     second   {ingest}
                        {ingest_in}
                        {* 156}
                        {M6}
    ingest     credit   {ing_credit}
                        {ingest}
                        {* 156}
                        {M6}
    reject     read     {reject_read macro fakeregfile_32x46/rdata_out*}
                        {reject_out local reject_pointers}
                        {* 179}
                        {M6}
    reject     credit   {reject_credit}
                        {reject_credit_in}
                        {* 179}
                        {M6}
    reject     ready    {port rej_ready}
                        {reject_out reject_credit local reject_pointers}
                        {* 26}
                        {M4}
    reject     last     {reject_out}
                        {port rej_*}
                        {* 26}
                        {M4}
    now_slot   first    {port now_slot*}
                        {now_q}
                        {* 37}
                        {M5}
    now_slot   second   {now_q}
                        {now_c}
                        {* 11}
                        {M5}
    ring       first    {port ring_in_*}
                        {ring local ring_node}
                        {* 83}
                        {M5}
    ring       last     {ring}
                        {port ring_out_*}
                        {* 83}
                        {M5}
    issue      command  {issue}
                        {command handle_west handle_east}
                        {*command[[06]] 89 *command[[24]] 75 *command[[17]] 168 *command[[35]] 154 *handle_* 103}
                        {M6 M5}
    issue      squash   {squash}
                        {squash_west squash_east}
                        {* 103}
                        {M6 M5}
    full       second   {full}
                        {full_in}
                        {full[[06]]* 89 full[[24]]* 75 full[[17]]* 168 full[[35]]* 154}
                        {M6 M5}
    bank_cmd   last     {command operation held sweep squash_west squash_east local full local result_west local result_east}
                        {macro fakeram7_256x256/addr_in* macro fakeram7_256x256/wd_in* macro fakeram7_256x256/we_in macro fakeram7_256x256/ce_in}
                        {g_bank[[0246]]* 48 g_bank[[1357]]* 120}
                        {M5}
    bank_rsp   first    {macro fakeram7_256x256/rd_out*}
                        {result_west result_east held operation macro fakeram7_256x256/wd_in*}
                        {g_bank[[0246]]* 74 g_bank[[1357]]* 73}
                        {M5}
    result     centre   {result_west result_east}
                        {flags}
                        {* 103}
                        {M6}
    result     link     {result_west result_east}
                        {link_command_west link_command_east}
                        {*west>*west 192 *east>*east 192 * 350}
                        {M6 M5}
    link_addr  last     {link_command_west link_command_east link_read write_buffer local link_status_west local link_status_east}
                        {macro fakeram7_2048x39/addr_in* macro fakeram7_2048x39/wd_in* macro fakeram7_2048x39/we_in macro fakeram7_2048x39/ce_in}
                        {* 112}
                        {M5}
    link_data  first    {macro fakeram7_2048x39/rd_out*}
                        {p7_west p7_east write_buffer}
                        {* 83}
                        {M5}
    link_space second   {link_status_west link_status_east}
                        {link_status_in}
                        {* 247}
                        {M6 M5}
}

# =============================================================================
# Plan queries
# =============================================================================
# The procs below read the plan against the floorplan of the open block.
# Boxes are in database units.

proc plan_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Names inside the bank and link channels with global indices
proc plan_canonical {name} {
    if {![regexp {^(u_[a-z]+_[a-z]+)\.(g_[a-z]+)\[([0-9]+)\](.*)$} $name -> channel generate local rest]} {
        return $name
    }
    foreach {instance channel_generate first} $::channel_instances {
        if {$instance eq $channel && $generate eq $channel_generate} {
            if {$first eq "half_banks"} {
                set first [expr {$::calendar_banks / 2}]
            }
            return "$generate\[[expr {$local + $first}]\]$rest"
        }
    }
    return $name
}

# Netlist name of an instance for matching: no backslashes, cell suffix or
# bit index, with channel indices and as written. Returns {name bit
# netlist_name}, the bit -1 where there is none.
proc plan_instance_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_.*$} $name {} name
    set bit -1
    regexp {\[([0-9]+)\]$} $name -> bit
    regsub {\[[0-9]+\]$} $name {} name
    return [list [plan_canonical $name] $bit $name]
}

# Does an instance's {name bit netlist_name} match a pattern?
proc plan_match_names {pattern names index} {
    lassign $names name bit raw
    return [expr {[plan_match $pattern $name $bit $index] || ($raw ne $name && [plan_match $pattern $raw $bit $index])}]
}

# Width of a flattened top-level vector, read once from the netlist's flops
proc plan_vector_width {name} {
    global plan_widths
    if {![info exists plan_widths]} {
        set plan_widths [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            lassign [plan_instance_name $inst] base bit raw
            if {$bit >= 0 && (![dict exists $plan_widths $base] || [dict get $plan_widths $base] <= $bit)} {
                dict set plan_widths $base [expr {$bit + 1}]
            }
        }
    }
    return [expr {[dict exists $plan_widths $name] ? [dict get $plan_widths $name] : 1}]
}

# Does a name and bit match a pattern for a group index ("" for none)?
# Brackets are literal, doubled brackets hold a set of indices.
proc plan_match {pattern name bit index} {
    set range ""
    regexp {^(.*)@([^@]+)$} $pattern -> pattern range
    if {$index ne ""} {
        set pattern [string map [list % $index] $pattern]
        set range [string map [list % $index] $range]
    }
    set glob [string map {[[ {\[[} ]] {]\]} [ {\[} ] {\]}} $pattern]
    if {![string match $glob $name]} {
        return 0
    }
    if {$range eq ""} {
        return 1
    }
    set width [plan_vector_width $name]
    set half [expr {$::calendar_banks / 2}]
    switch -- $range {
        west    { set low 0; set high [expr {$width / 2 - 1}] }
        east    { set low [expr {$width / 2}]; set high [expr {$width - 1}] }
        default {
            set range [string map [list 0-% 0-[expr {$half - 1}] %-end $half-[expr {$width - 1}]] $range]
            if {[string first % $range] >= 0} {
                return 0
            }
            if {![regexp {^([0-9]+)(?:-([0-9]+))?$} $range -> low high]} {
                error "bad bit range in $pattern@$range"
            }
            if {$high eq ""} {
                set high $low
            }
        }
    }
    return [expr {$bit >= $low && $bit <= $high}]
}

# Registers and clock gates of the block with their matching names
proc plan_registers {} {
    global plan_register_list
    if {![info exists plan_register_list]} {
        set plan_register_list {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![regexp {^(DFF|SDF|ICG)} [$master getName]]} continue
            lappend plan_register_list [list $inst [plan_instance_name $inst]]
        }
    }
    return $plan_register_list
}

# Registers of some patterns for a group index
proc plan_members {patterns {index ""}} {
    set found {}
    foreach entry [plan_registers] {
        lassign $entry inst names
        foreach pattern $patterns {
            if {[plan_match_names $pattern $names $index]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Indices of a station's instances that carry a % (banks or link macros)
proc plan_indices {patterns} {
    set indices {}
    foreach pattern $patterns {
        if {[string first % $pattern] < 0} continue
        if {[regexp {^(.*)@%$} $pattern -> base]} {
            for {set bit 0} {$bit < [plan_vector_width $base]} {incr bit} {
                lappend indices $bit
            }
            continue
        }
        set expression [string map {[ \\[ ] \\] . \\. * .* % ([0-9]+)} $pattern]
        foreach entry [plan_registers] {
            if {[regexp "^$expression\$" [lindex $entry 1 0] -> index]} {
                lappend indices $index
            }
        }
    }
    return [lsort -unique -integer $indices]
}

# Floorplan edges in um
proc plan_edges {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    lassign [floorplan_regions] band_y0 band_y1 channels
    set edges [dict create \
        core_x0 [expr {[$core xMin] / $dbu}] core_y0 [expr {[$core yMin] / $dbu}] \
        core_x1 [expr {[$core xMax] / $dbu}] core_y1 [expr {[$core yMax] / $dbu}] \
        band_y0 [expr {$band_y0 / $dbu}] band_y1 [expr {$band_y1 / $dbu}] \
        halo $::macro_halo_um slot $::slot_box_um]
    dict set edges band_mid [expr {([dict get $edges band_y0] + [dict get $edges band_y1]) / 2}]
    foreach channel $channels {
        lassign $channel name x0 x1
        dict set edges ${name}_x0 [expr {$x0 / $dbu}]
        dict set edges ${name}_x1 [expr {$x1 / $dbu}]
        dict set edges ${name}_mid [expr {($x0 + $x1) / 2 / $dbu}]
    }
    foreach name {west_link west_bank centre east_bank east_link} {
        if {![dict exists $edges ${name}_x0]} {
            error "floorplan has no $name channel"
        }
    }

    # Outer edges of each calendar pair
    foreach side {west east} {
        dict set edges ${side}_pair_x0 1e9
        dict set edges ${side}_pair_x1 -1e9
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
        set box [$inst getBBox]
        set side [expr {[$box xMax] / $dbu <= [dict get $edges centre_x0] + 1 ? "west" : "east"}]
        dict set edges ${side}_pair_x0 [expr {min([dict get $edges ${side}_pair_x0], [$box xMin] / $dbu)}]
        dict set edges ${side}_pair_x1 [expr {max([dict get $edges ${side}_pair_x1], [$box xMax] / $dbu)}]
    }
    return $edges
}

# Value of an edge expression such as band_y1+halo
proc plan_edge {edges expression} {
    set terms [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $edges &]}]
    return [expr [subst $terms]]
}

# Boxes of every region, in database units on the nearest row and site
# lines, so that boxes with a common edge meet
proc plan_region_boxes {} {
    set edges [plan_edges]
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set core [$block getCoreArea]
    set result [dict create]
    foreach {region boxes} $::regions {
        set snapped {}
        foreach box $boxes {
            lassign [lmap term $box {plan_dbu [plan_edge $edges $term]}] x0 y0 x1 y1
            set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / double([$site getWidth])) * [$site getWidth]}]
            set x1 [expr {[$core xMin] + round(($x1 - [$core xMin]) / double([$site getWidth])) * [$site getWidth]}]
            set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / double([$site getHeight])) * [$site getHeight]}]
            set y1 [expr {[$core yMin] + round(($y1 - [$core yMin]) / double([$site getHeight])) * [$site getHeight]}]
            lappend snapped [list $x0 $y0 $x1 $y1]
        }
        dict set result $region $snapped
    }
    return $result
}

# Macros of the block by master, as {name netlist_name inst} with the
# channel name first
proc plan_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set raw [string map {\\ {}} [$inst getName]]
            lappend found [list [plan_canonical $raw] $raw $inst]
        }
    }
    return [lsort -dictionary -index 0 $found]
}

# Edge and span in um of a pin group, as the floorplan constrains its pins
proc plan_pin_span {group edges} {
    set margin 2.0
    set die [[ord::get_db_block] getDieArea]
    set die_width [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set die_height [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach {name edge span patterns} $::pin_groups {
        if {$name ne $group} continue
        switch -- $span {
            north_row { set range [list [expr {[dict get $edges band_y1] + $::macro_halo_um}] [expr {$die_height - $margin}]] }
            south_row { set range [list $margin [expr {[dict get $edges band_y0] - $::macro_halo_um}]] }
            west      { set range [list $margin [dict get $edges centre_x0]] }
            centre    { set range [list [dict get $edges centre_x0] [dict get $edges centre_x1]] }
            east      { set range [list [dict get $edges centre_x1] [expr {$die_width - $margin}]] }
        }
        return [list $edge {*}$range]
    }
    error "no pin group $group"
}

# Anchor point of a station box in database units, and the box's region
proc plan_anchor {anchor side region_boxes edges index} {
    set block [ord::get_db_block]
    set half [expr {[plan_dbu $side] / 2}]
    set halo [plan_dbu $::macro_halo_um]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set kind [lindex $anchor 0]
    switch -- $kind {
        pins {
            set lows {}
            set highs {}
            foreach group [lrange $anchor 1 end] {
                lassign [plan_pin_span $group $edges] edge low high
                lappend lows [plan_dbu $low]
                lappend highs [plan_dbu $high]
            }
            set along [expr {([tcl::mathfunc::min {*}$lows] + [tcl::mathfunc::max {*}$highs]) / 2}]
            switch -- $edge {
                west  { set point [list [expr {[$core xMin] + $half}] $along] }
                east  { set point [list [expr {[$core xMax] - $half}] $along] }
                north { set point [list $along [expr {[$core yMax] - $half}]] }
                south { set point [list $along [expr {[$core yMin] + $half}]] }
            }
        }
        macro {
            lassign $anchor - master_name pin_patterns instance_pattern
            set xs {}
            set ys {}
            foreach entry [plan_macros $master_name] {
                lassign $entry name raw inst
                if {![plan_match $instance_pattern $name -1 $index] && ![plan_match $instance_pattern $raw -1 $index]} continue
                set low ""
                set high ""
                foreach iterm [$inst getITerms] {
                    set pin_name [[$iterm getMTerm] getName]
                    set wanted 0
                    foreach pattern $pin_patterns {
                        if {[string match $pattern $pin_name]} {
                            set wanted 1
                        }
                    }
                    if {!$wanted} continue
                    set box [$iterm getBBox]
                    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
                    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
                }
                set box [$inst getBBox]
                if {[$inst getOrient] eq "MY"} {
                    lappend xs [expr {[$box xMax] + $halo + $half}]
                } else {
                    lappend xs [expr {[$box xMin] - $halo - $half}]
                }
                lappend ys [expr {($low + $high) / 2}]
            }
            if {![llength $xs]} {
                error "anchor $anchor finds no macro"
            }
            set point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
        corner {
            lassign $anchor - region side_name
            lassign [lindex [dict get $region_boxes $region] 0] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {[string match *w* $side_name]} { set x [expr {$x0 + $half}] }
            if {[string match *e* $side_name]} { set x [expr {$x1 - $half}] }
            if {[string match *s* $side_name]} { set y [expr {$y0 + $half}] }
            if {[string match *n* $side_name]} { set y [expr {$y1 - $half}] }
            set point [list $x $y]
        }
        point {
            set point [list [plan_dbu [plan_edge $edges [lindex $anchor 1]]] [plan_dbu [plan_edge $edges [lindex $anchor 2]]]]
        }
        default {
            error "unknown anchor $anchor"
        }
    }
    return $point
}

# Station boxes in database units: name {x0 y0 x1 y1 region}, the box moved
# inside its region box and onto the row and site grid
proc plan_station_boxes {} {
    global plan_station_box_cache
    if {[info exists plan_station_box_cache]} {
        return $plan_station_box_cache
    }
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set core [$block getCoreArea]
    set region_boxes [plan_region_boxes]
    set edges [plan_edges]
    set result [dict create]
    foreach {name region side anchor} $::station_boxes {
        set indices [list ""]
        if {[string first % $name] >= 0} {
            set indices [lmap entry [plan_macros fakeram7_256x256] {
                regexp {^g_bank\[([0-9]+)\]} [lindex $entry 0] -> bank
                set bank
            }]
            set indices [lsort -unique -integer $indices]
        }
        foreach index $indices {
            lassign [plan_anchor $anchor $side $region_boxes $edges $index] x y
            set size [plan_dbu $side]
            set x0 [expr {$x - $size / 2}]
            set y0 [expr {$y - $size / 2}]
            set box_region $region
            if {$region eq "bank"} {
                set box_region [expr {$index < $::calendar_banks / 2 ? "west_bank" : "east_bank"}]
            }
            set nearest ""
            foreach box [dict get $region_boxes $box_region] {
                lassign $box bx0 by0 bx1 by1
                set distance [expr {max($bx0 - $x, 0, $x - $bx1) + max($by0 - $y, 0, $y - $by1)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    lassign $box rx0 ry0 rx1 ry1
                }
            }
            set x0 [expr {min(max($x0, $rx0), $rx1 - $size)}]
            set y0 [expr {min(max($y0, $ry0), $ry1 - $size)}]
            set x0 [expr {[$core xMin] + round(($x0 - [$core xMin]) / double($site_width)) * $site_width}]
            set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / double($row_height)) * $row_height}]
            set x1 [expr {$x0 + int(ceil($size / double($site_width))) * $site_width}]
            set y1 [expr {$y0 + int(ceil($size / double($row_height))) * $row_height}]
            set x0 [expr {max($x0, $rx0)}]
            set y0 [expr {max($y0, $ry0)}]
            set x1 [expr {min($x1, $rx1)}]
            set y1 [expr {min($y1, $ry1)}]
            dict set result [string map [list % $index] $name] [list $x0 $y0 $x1 $y1 $box_region]
        }
    }
    set plan_station_box_cache $result
    return $result
}

# Box of a station for a group index, or "" for a station held by region
proc plan_station_box {station index} {
    foreach {name region box patterns} $::stations {
        if {$name ne $station} continue
        if {$box eq "region"} {
            return ""
        }
        set key [string map [list % $index] $box]
        set boxes [plan_station_boxes]
        if {![dict exists $boxes $key]} {
            error "station $station has no box $key"
        }
        return [dict get $boxes $key]
    }
    error "station $station is not in the stations table"
}

# Region of each register: the first region whose patterns match
proc plan_register_regions {} {
    set result [dict create]
    foreach entry [plan_registers] {
        lassign $entry inst names
        foreach {region patterns} $::region_registers {
            set found 0
            foreach pattern $patterns {
                if {[plan_match_names $pattern $names ""]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                dict set result $inst $region
                break
            }
        }
    }
    return $result
}

# Cells of a station: its registers and, up to two levels back from their
# inputs, the cells whose every load is one of them (enables and selects)
proc plan_station_cells {registers} {
    set members [dict create]
    foreach inst $registers {
        dict set members $inst 1
    }
    set frontier $registers
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [regexp {rst|scan_en} [$net getName]]} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set cell [$driver getInst]
                    if {[dict exists $members $cell] || [[$cell getMaster] isBlock]
                        || [regexp {^(DFF|SDF|ICG|TIE)} [[$cell getMaster] getName]]} continue
                    set own 1
                    foreach output [$cell getITerms] {
                        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                        if {[llength [[$output getNet] getBTerms]]} {
                            set own 0
                        }
                        foreach load [[$output getNet] getITerms] {
                            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                                set own 0
                            }
                        }
                    }
                    if {$own} {
                        dict set members $cell 1
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $members]
}
