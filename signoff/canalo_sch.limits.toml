# Canalo-SCH, flat block: the specification's limits

kind = "block"
kit = "asap7"
cells = 58000                     # planned count at CALENDAR_BANKS = 8: the estimate of
                                  # about 48,000, corrected to the 8-bank synthesis (57,845)

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1-M7
top_supply_layer = "M9"           # M8-M9 carry power

[power.macro_mw]                  # SRAM power for IR analysis, per macro
fakeram7_256x256 = 3.0
fakeram7_2048x39 = 2.0
fakeregfile_64x64 = 0.6
fakeregfile_32x46 = 0.3

# Clocks, by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, by interface and mode

[[timing.port]]
name = ["ing_*", "rej_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["disp_req_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["disp_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["now_slot*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Bench figures

[[goal]]
figure = "bench_calendar_banks"
min = 4
max = 8

[[goal]]
figure = "dispatch_rate_margin_permille"
value = "bench_dispatch_rate_permille - 800 - 25 * (bench_calendar_banks - 4)"
min = 0

[[goal]]
figure = "bench_dispatch_latency_cycles"
max = 9

# One enqueue and one dispatch per cycle when banks differ, measured in the
# full-rate run: requests always waiting on one flow per bucket in one half of
# the banks, and an ingest offered every cycle to a future bucket of the other
# half, each in another bank than the ingest before it and of a random class,
# so that about one ingest in five joins a bucket that already holds flows
[[goal]]
figure = "bench_full_rate_ingest_permille"
min = 1000

[[goal]]
figure = "bench_full_rate_dispatch_permille"
min = 1000

# Outline fixed at RTL freeze: 370.656 x 247.320 um, 3:2, from 48% starting
# utilization of the frozen netlist's macros and standard cells.
[[goal]]
figure = "die_area_um2"
min = 91670
max = 91671
