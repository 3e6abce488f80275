# LSU: L1 data cache and load-store unit, flat, ASAP7
kind = "block"
kit = "asap7"

# Planned size: the statement of work's estimate of about 48,000 cells. Sign-off bars synthesis at 1.5 times it.
cells = 48000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM and sensor power for IR analysis, at one access per cycle
[power]
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 0.6
macro_mw.droop_temp_sensor = 0.4

[timing]
max_delay_ns = 1.25

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets, functional mode
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sensor_alarm"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Port budgets, scan shift: 40% of the 10 ns shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and latency from the testbench's sustained workload
[[goal]]
figure = "bench_load_hits_per_kcycle"
min = 2000

[[goal]]
figure = "bench_stores_per_kcycle"
min = 1000

[[goal]]
figure = "bench_load_hit_latency_cycles"
max = 4

[[goal]]
figure = "bench_inv_ack_latency_cycles"
max = 6

[[goal]]
figure = "bench_alarm_latency_cycles"
max = 3

# Outline: the rectangle, 1.6 wide to 1 high, that the 52% starting utilization gives for the frozen RTL
# (249.7 x 156.9 um), with 1% for row and site rounding. Closure may not buy margin by growing the block.
[[goal]]
figure = "die_area_um2"
max = 39580
