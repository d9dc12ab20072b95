name,figure,value
canalo_sch,bench_calendar_banks,8
canalo_sch,bench_dispatch_latency_cycles,6
canalo_sch,bench_dispatch_rate_permille,954
canalo_sch,bench_jump_response_gap_cycles,19
canalo_sch,bench_sparse_dispatch_rate_permille,1000
canalo_sch,bench_steady_end_ns,9608
canalo_sch,bench_steady_start_ns,7331
canalo_sch,cell_area_um2,8542.54
canalo_sch,core_area_um2,90340.5
canalo_sch,die_area_um2,91670.6
canalo_sch,dispatch_rate_margin_permille,54
canalo_sch,excepted_endpoints,220
canalo_sch,exceptions,10
canalo_sch,hold_slack_ns,0.006237
canalo_sch,max_delays_ns,1.111
canalo_sch,period_ns,1.111
canalo_sch,power_mw,103.524
canalo_sch,setup_slack_ns,0.007615
canalo_sch,synth_cells,65292
canalo_sch,timed_endpoints,30824
canalo_sch,wire_length_um,774687
