name,figure,value
canalo_sch,bench_busy_bank_dispatch_permille,1000
canalo_sch,bench_busy_bank_due_dispatch_permille,1000
canalo_sch,bench_busy_bank_due_eighth_dispatch_permille,1000
canalo_sch,bench_busy_bank_due_eighth_half_dispatch_permille,1000
canalo_sch,bench_busy_bank_due_half_dispatch_permille,1000
canalo_sch,bench_busy_bank_half_dispatch_permille,1000
canalo_sch,bench_busy_bank_same_class0_due_eighth_half_permille,1000
canalo_sch,bench_busy_bank_same_class0_due_eighth_permille,1000
canalo_sch,bench_busy_bank_same_class0_due_half_permille,1000
canalo_sch,bench_busy_bank_same_class0_due_permille,1000
canalo_sch,bench_busy_bank_same_class7_due_eighth_half_permille,1000
canalo_sch,bench_busy_bank_same_class7_due_eighth_permille,1000
canalo_sch,bench_busy_bank_same_class7_due_half_permille,1000
canalo_sch,bench_busy_bank_same_class7_due_permille,1000
canalo_sch,bench_calendar_banks,4
canalo_sch,bench_dispatch_latency_cycles,9
canalo_sch,bench_dispatch_rate_permille,920
canalo_sch,bench_full_rate_dispatch_permille,1000
canalo_sch,bench_full_rate_ingest_permille,1000
canalo_sch,bench_ingest_only_rate_permille,1000
canalo_sch,bench_jump_response_gap_cycles,20
canalo_sch,bench_ready_rise_cycles,260
canalo_sch,bench_same_bucket_cycles,96
canalo_sch,bench_sparse_dispatch_rate_permille,751
canalo_sch,bench_steady_end_ns,6198
canalo_sch,bench_steady_start_ns,3920
canalo_sch,cell_area_um2,12591.3
canalo_sch,core_area_um2,90340.5
canalo_sch,die_area_um2,91670.6
canalo_sch,dispatch_rate_margin_permille,120
canalo_sch,excepted_endpoints,220
canalo_sch,exceptions,10
canalo_sch,hold_slack_ns,0.006021
canalo_sch,max_delays_ns,1.111
canalo_sch,period_ns,1.111
canalo_sch,power_mw,110.314
canalo_sch,setup_slack_ns,-0.004178
canalo_sch,synth_cells,91945
canalo_sch,timed_endpoints,45046
canalo_sch,wire_length_um,1.08324e+06
