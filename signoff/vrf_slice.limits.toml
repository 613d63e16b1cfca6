kind = "block"
kit = "asap7"
cells = 140000                 # twice the estimate of 70,000 for one slice

[limits]
ir_drop_pct = 0.6              # share of 3% per rail; the top has 2.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.847
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_warp_ops_per_cycle"
min = 1.0

# outline at rtl freeze: 139.86 x 286.47 um
[[goal]]
figure = "die_area_um2"
max = 40066
