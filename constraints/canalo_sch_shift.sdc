# -----------------------------------------------------------------------------
# canalo_sch_shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================
# Every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# The two clocks stay asynchronous in shift mode and no chain crosses between
# their domains. The functional crossings keep their functional bound of one
# core period without clock latency, and hold is not checked across the
# boundary.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# =============================================================================
# Core clock ports
# =============================================================================
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs  [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             ing_valid ing_flow[*] ing_class[*] ing_slot[*] ing_handle[*] rej_ready
                             disp_req_valid disp_req_thread[*] now_slot[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             ing_ready rej_valid rej_flow[*] rej_handle[*] rej_slot[*] rej_cause[*]
                             disp_req_ready disp_rsp_valid disp_rsp_flow[*] disp_rsp_handle[*] disp_rsp_class[*] disp_rsp_thread[*]}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# =============================================================================
# Ring clock ports
# =============================================================================
set ring_outside [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {scan_in[7] ring_rst_n ring_in_valid ring_in_hop[*] ring_in_write ring_in_addr[*] ring_in_data[*] ring_in_status[*]}]
set ring_outputs [get_ports {scan_out[7] ring_out_valid ring_out_hop[*] ring_out_write ring_out_addr[*] ring_out_data[*] ring_out_status[*]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs
