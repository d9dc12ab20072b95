# -----------------------------------------------------------------------------
# canalo_sch_func.sdc  Functional mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Environment and derates
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM views are typical only
foreach macro {fakeram7_256x256 fakeram7_2048x39 fakeregfile_64x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# =============================================================================
# Ring and core crossings
# =============================================================================
# The two clocks are asynchronous. Only req, ack and the core's in-reset flag
# pass through two-flop synchronizers, and the address, data and outcome they
# qualify are held stable for at least two cycles of the receiving clock.
# Every crossing is therefore bounded to one core period without clock
# latency, and hold is not checked across the boundary.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# =============================================================================
# Core clock ports
# =============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Ingest and reject (east)
set east_inputs  [get_ports {ing_valid ing_flow[*] ing_class[*] ing_slot[*] ing_handle[*] rej_ready}]
set east_outputs [get_ports {ing_ready rej_valid rej_flow[*] rej_handle[*] rej_slot[*] rej_cause[*]}]
set_input_delay  {*}$core_outside -max 500 $east_inputs
set_input_delay  {*}$core_outside -min 0   $east_inputs
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0   $east_outputs

# Dispatch request and response (west)
set west_inputs  [get_ports {disp_req_valid disp_req_thread[*]}]
set west_outputs [get_ports {disp_req_ready disp_rsp_valid disp_rsp_flow[*] disp_rsp_handle[*] disp_rsp_class[*] disp_rsp_thread[*]}]
set_input_delay  {*}$core_outside -max 450 $west_inputs
set_input_delay  {*}$core_outside -min 0   $west_inputs
set_output_delay {*}$core_outside -max 600 $west_outputs
set_output_delay {*}$core_outside -min 0   $west_outputs

# Current slot (north)
set north_inputs [get_ports {now_slot[*]}]
set_input_delay  {*}$core_outside -max 550 $north_inputs
set_input_delay  {*}$core_outside -min 0   $north_inputs

# Reset, scan enable and core chains (south)
set south_inputs  [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set south_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 556 $south_inputs
set_input_delay  {*}$core_outside -min 0   $south_inputs
set_output_delay {*}$core_outside -max 556 $south_outputs
set_output_delay {*}$core_outside -min 0   $south_outputs

# =============================================================================
# Ring clock ports
# =============================================================================
set ring_outside [at_mean_arrival ring_clk]

# Register ring (south)
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_hop[*] ring_in_write ring_in_addr[*] ring_in_data[*] ring_in_status[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_hop[*] ring_out_write ring_out_addr[*] ring_out_data[*] ring_out_status[*]}]
set_input_delay  {*}$ring_outside -max 1600 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# Ring chain (south)
set_input_delay  {*}$ring_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[7]}]
