kind = "block"
kit = "asap7"
cells = 60000                 # twice the estimate of 30,000 for the top's own logic

[limits]
ir_drop_pct = 2.4              # share of 3% per rail; each slice has 0.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# decoded ops, west edge
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# branch outcomes, west edge
[[timing.port]]
name = ["br_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# APB on pclk, west edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# operands to the execution lanes, south edge
[[timing.port]]
name = ["opnd_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# writeback from the lanes, north edge
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# load return from the load-store unit, north edge
[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# scan ports in either mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks and resets
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_warp_ops_per_cycle"
min = 1.0

# outline at rtl freeze: 693.36 x 346.68 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 240375
