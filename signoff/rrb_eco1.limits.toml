# Landing-RRB, flat block in ASAP7: the specification's limits

kind = "block"
kit = "asap7"

# about 85,000 placed instances at eight lanes; ceiling at twice that
cells = 170000

[limits]
# 3% per rail at 1.25 times peak power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.5
fakeram7_128x64 = 2.5

# core clock: 1.2 GHz in func, capture and mbist; scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.833

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

# register ring: 250 MHz, shifted at 100 MHz
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 4.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

# setup 25 ps, hold 8 ps at SS and FF
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# scheduler and queue-manager interfaces, north edge
[[timing.port]]
name = ["deq_*", "bklg_*", "elig_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

# register ring, east edge
[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# TAP: half the TCK period in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan I/O: half the period of its clock in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift: every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load at the NIC top
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained minimum-frame dequeues with a rebalance in flight: 1.19 Gpps at 1.2 GHz
[[goal]]
figure = "bench_dequeues_per_kcycle"
min = 992

# dequeue to eligibility, output uncontended
[[goal]]
figure = "bench_max_elig_latency_cycles"
max = 8

# full rebalance: 1,024 cycles at eight lanes, 4,096 at two
[[goal]]
figure = "rebalance_lane_cycles"
value = "bench_max_rebalance_cycles * bench_lanes"
max = 8192

# outline: the rectangle at 1.5:1 that the frozen netlist's cells and macros fill to 62%
[[goal]]
figure = "die_area_um2"
max = 58000
