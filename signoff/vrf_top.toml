include = "signoff/vrf_top.limits.toml"
design = "design.json"

# the slice's views; an early run of the top may point at views of a synthesized slice
[vars]
slice_views = "build/vrf_slice"

[files]
synth = "build/vrf_top/1_synth.v"
def = "build/vrf_top/final.def"
gds = "build/vrf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_top.shift.sdc"]

# the kit ships a typical view only, which serves every corner
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "vrf_slice"
lef = "$slice_views/vrf_slice.lef"
gds = "build/vrf_slice/final.gds"
lib = { slow = "$slice_views/vrf_slice_SS.lib", typical = "$slice_views/vrf_slice_TT.lib", fast = "$slice_views/vrf_slice_FF.lib" }
model = ["rtl/vrf_slice.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion at the pins, released through vrf_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

# snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_request", "u_regs.snap_clear", "u_regs.snap_ack"]
reason = "request and clear cross to clk and the acknowledge back to pclk, each through a two-flop vrf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_status", "u_regs.snap_issues", "u_regs.snap_ops"]
reason = "the snapshot registers change only at the copy, whose clock gate follows the synchronized request, and pclk reads them once busy has cleared"

# the compute unit's bumps: a 50 um grid of 16 um pads a rail from 25 um, VSS 25 um off VDD in x and y, over the
# 577.152 x 339.66 um die; each pad feeds the M9 strap centred under it
[power]
macro_mw = { fakeregfile_128x64 = 3.0 }
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 525.0, 19.0], ["M9", 525.0, 25.0], ["M9", 525.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 525.0, 69.0], ["M9", 525.0, 75.0], ["M9", 525.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0],
  ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0],
  ["M9", 525.0, 119.0], ["M9", 525.0, 125.0], ["M9", 525.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0],
  ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
  ["M9", 525.0, 169.0], ["M9", 525.0, 175.0], ["M9", 525.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0],
  ["M9", 375.0, 219.0], ["M9", 375.0, 225.0], ["M9", 375.0, 231.0],
  ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0],
  ["M9", 475.0, 219.0], ["M9", 475.0, 225.0], ["M9", 475.0, 231.0],
  ["M9", 525.0, 219.0], ["M9", 525.0, 225.0], ["M9", 525.0, 231.0],
  ["M9", 25.0, 269.0], ["M9", 25.0, 275.0], ["M9", 25.0, 281.0],
  ["M9", 75.0, 269.0], ["M9", 75.0, 275.0], ["M9", 75.0, 281.0],
  ["M9", 125.0, 269.0], ["M9", 125.0, 275.0], ["M9", 125.0, 281.0],
  ["M9", 175.0, 269.0], ["M9", 175.0, 275.0], ["M9", 175.0, 281.0],
  ["M9", 225.0, 269.0], ["M9", 225.0, 275.0], ["M9", 225.0, 281.0],
  ["M9", 275.0, 269.0], ["M9", 275.0, 275.0], ["M9", 275.0, 281.0],
  ["M9", 325.0, 269.0], ["M9", 325.0, 275.0], ["M9", 325.0, 281.0],
  ["M9", 375.0, 269.0], ["M9", 375.0, 275.0], ["M9", 375.0, 281.0],
  ["M9", 425.0, 269.0], ["M9", 425.0, 275.0], ["M9", 425.0, 281.0],
  ["M9", 475.0, 269.0], ["M9", 475.0, 275.0], ["M9", 475.0, 281.0],
  ["M9", 525.0, 269.0], ["M9", 525.0, 275.0], ["M9", 525.0, 281.0],
  ["M9", 25.0, 319.0], ["M9", 25.0, 325.0], ["M9", 25.0, 331.0],
  ["M9", 75.0, 319.0], ["M9", 75.0, 325.0], ["M9", 75.0, 331.0],
  ["M9", 125.0, 319.0], ["M9", 125.0, 325.0], ["M9", 125.0, 331.0],
  ["M9", 175.0, 319.0], ["M9", 175.0, 325.0], ["M9", 175.0, 331.0],
  ["M9", 225.0, 319.0], ["M9", 225.0, 325.0], ["M9", 225.0, 331.0],
  ["M9", 275.0, 319.0], ["M9", 275.0, 325.0], ["M9", 275.0, 331.0],
  ["M9", 325.0, 319.0], ["M9", 325.0, 325.0], ["M9", 325.0, 331.0],
  ["M9", 375.0, 319.0], ["M9", 375.0, 325.0], ["M9", 375.0, 331.0],
  ["M9", 425.0, 319.0], ["M9", 425.0, 325.0], ["M9", 425.0, 331.0],
  ["M9", 475.0, 319.0], ["M9", 475.0, 325.0], ["M9", 475.0, 331.0],
  ["M9", 525.0, 319.0], ["M9", 525.0, 325.0], ["M9", 525.0, 331.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 50.0], ["M9", 50.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 50.0], ["M9", 100.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 50.0], ["M9", 150.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 50.0], ["M9", 200.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 50.0], ["M9", 250.0, 56.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 50.0], ["M9", 300.0, 56.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 50.0], ["M9", 350.0, 56.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 50.0], ["M9", 400.0, 56.0],
  ["M9", 450.0, 44.0], ["M9", 450.0, 50.0], ["M9", 450.0, 56.0],
  ["M9", 500.0, 44.0], ["M9", 500.0, 50.0], ["M9", 500.0, 56.0],
  ["M9", 550.0, 44.0], ["M9", 550.0, 50.0], ["M9", 550.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 100.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 100.0], ["M9", 150.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 100.0], ["M9", 200.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 100.0], ["M9", 250.0, 106.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 100.0], ["M9", 350.0, 106.0],
  ["M9", 400.0, 94.0], ["M9", 400.0, 100.0], ["M9", 400.0, 106.0],
  ["M9", 450.0, 94.0], ["M9", 450.0, 100.0], ["M9", 450.0, 106.0],
  ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0],
  ["M9", 550.0, 94.0], ["M9", 550.0, 100.0], ["M9", 550.0, 106.0],
  ["M9", 50.0, 144.0], ["M9", 50.0, 150.0], ["M9", 50.0, 156.0],
  ["M9", 100.0, 144.0], ["M9", 100.0, 150.0], ["M9", 100.0, 156.0],
  ["M9", 150.0, 144.0], ["M9", 150.0, 150.0], ["M9", 150.0, 156.0],
  ["M9", 200.0, 144.0], ["M9", 200.0, 150.0], ["M9", 200.0, 156.0],
  ["M9", 250.0, 144.0], ["M9", 250.0, 150.0], ["M9", 250.0, 156.0],
  ["M9", 300.0, 144.0], ["M9", 300.0, 150.0], ["M9", 300.0, 156.0],
  ["M9", 350.0, 144.0], ["M9", 350.0, 150.0], ["M9", 350.0, 156.0],
  ["M9", 400.0, 144.0], ["M9", 400.0, 150.0], ["M9", 400.0, 156.0],
  ["M9", 450.0, 144.0], ["M9", 450.0, 150.0], ["M9", 450.0, 156.0],
  ["M9", 500.0, 144.0], ["M9", 500.0, 150.0], ["M9", 500.0, 156.0],
  ["M9", 550.0, 144.0], ["M9", 550.0, 150.0], ["M9", 550.0, 156.0],
  ["M9", 50.0, 194.0], ["M9", 50.0, 200.0], ["M9", 50.0, 206.0],
  ["M9", 100.0, 194.0], ["M9", 100.0, 200.0], ["M9", 100.0, 206.0],
  ["M9", 150.0, 194.0], ["M9", 150.0, 200.0], ["M9", 150.0, 206.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0],
  ["M9", 250.0, 194.0], ["M9", 250.0, 200.0], ["M9", 250.0, 206.0],
  ["M9", 300.0, 194.0], ["M9", 300.0, 200.0], ["M9", 300.0, 206.0],
  ["M9", 350.0, 194.0], ["M9", 350.0, 200.0], ["M9", 350.0, 206.0],
  ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0],
  ["M9", 450.0, 194.0], ["M9", 450.0, 200.0], ["M9", 450.0, 206.0],
  ["M9", 500.0, 194.0], ["M9", 500.0, 200.0], ["M9", 500.0, 206.0],
  ["M9", 550.0, 194.0], ["M9", 550.0, 200.0], ["M9", 550.0, 206.0],
  ["M9", 50.0, 244.0], ["M9", 50.0, 250.0], ["M9", 50.0, 256.0],
  ["M9", 100.0, 244.0], ["M9", 100.0, 250.0], ["M9", 100.0, 256.0],
  ["M9", 150.0, 244.0], ["M9", 150.0, 250.0], ["M9", 150.0, 256.0],
  ["M9", 200.0, 244.0], ["M9", 200.0, 250.0], ["M9", 200.0, 256.0],
  ["M9", 250.0, 244.0], ["M9", 250.0, 250.0], ["M9", 250.0, 256.0],
  ["M9", 300.0, 244.0], ["M9", 300.0, 250.0], ["M9", 300.0, 256.0],
  ["M9", 350.0, 244.0], ["M9", 350.0, 250.0], ["M9", 350.0, 256.0],
  ["M9", 400.0, 244.0], ["M9", 400.0, 250.0], ["M9", 400.0, 256.0],
  ["M9", 450.0, 244.0], ["M9", 450.0, 250.0], ["M9", 450.0, 256.0],
  ["M9", 500.0, 244.0], ["M9", 500.0, 250.0], ["M9", 500.0, 256.0],
  ["M9", 550.0, 244.0], ["M9", 550.0, 250.0], ["M9", 550.0, 256.0],
  ["M9", 50.0, 294.0], ["M9", 50.0, 300.0], ["M9", 50.0, 306.0],
  ["M9", 100.0, 294.0], ["M9", 100.0, 300.0], ["M9", 100.0, 306.0],
  ["M9", 150.0, 294.0], ["M9", 150.0, 300.0], ["M9", 150.0, 306.0],
  ["M9", 200.0, 294.0], ["M9", 200.0, 300.0], ["M9", 200.0, 306.0],
  ["M9", 250.0, 294.0], ["M9", 250.0, 300.0], ["M9", 250.0, 306.0],
  ["M9", 300.0, 294.0], ["M9", 300.0, 300.0], ["M9", 300.0, 306.0],
  ["M9", 350.0, 294.0], ["M9", 350.0, 300.0], ["M9", 350.0, 306.0],
  ["M9", 400.0, 294.0], ["M9", 400.0, 300.0], ["M9", 400.0, 306.0],
  ["M9", 450.0, 294.0], ["M9", 450.0, 300.0], ["M9", 450.0, 306.0],
  ["M9", 500.0, 294.0], ["M9", 500.0, 300.0], ["M9", 500.0, 306.0],
  ["M9", 550.0, 294.0], ["M9", 550.0, 300.0], ["M9", 550.0, 306.0],
]
