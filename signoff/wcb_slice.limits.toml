# Silene-WCB slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.4
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_store_rate_pct"
min = 98.0

[[goal]]
figure = "bench_drain_rate_pct"
min = 98.0

[[goal]]
figure = "bench_probe_latency_cycles"
max = 4.0

# Outline frozen at RTL freeze: die 90.450 by 157.140 um at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 14213.0
max = 14213.6
