include = "signoff/vrf_top.limits.toml"
design = "design.json"
# the timing audit traces every port of this size of block one at a time, which took over an hour on the slice
patience = 6

# the routed slice's views; an early run of the placed top points at those of the placed slice
[vars]
slice_views = "build/vrf_slice/routed"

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

# the compute unit's bumps: a 50 um grid of 16 um pads a rail from 25 um, VSS 25 um off VDD in x and y; each pad
# feeds the M9 strap centred under it. The points are written by scripts/ir_sources.py from the power-grid DEF
# of the 639.36 x 319.68 um die.
[power]
macro_mw = { fakeregfile_128x64 = 3.0 }
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0],
  ["M9", 25.0, 225.0], ["M9", 25.0, 275.0], ["M9", 75.0, 25.0], ["M9", 75.0, 75.0],
  ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0], ["M9", 75.0, 275.0],
  ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0],
  ["M9", 125.0, 225.0], ["M9", 125.0, 275.0], ["M9", 175.0, 25.0], ["M9", 175.0, 75.0],
  ["M9", 175.0, 125.0], ["M9", 175.0, 175.0], ["M9", 175.0, 225.0], ["M9", 175.0, 275.0],
  ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0],
  ["M9", 225.0, 225.0], ["M9", 225.0, 275.0], ["M9", 275.0, 25.0], ["M9", 275.0, 75.0],
  ["M9", 275.0, 125.0], ["M9", 275.0, 175.0], ["M9", 275.0, 225.0], ["M9", 275.0, 275.0],
  ["M9", 325.0, 25.0], ["M9", 325.0, 75.0], ["M9", 325.0, 125.0], ["M9", 325.0, 175.0],
  ["M9", 325.0, 225.0], ["M9", 325.0, 275.0], ["M9", 375.0, 25.0], ["M9", 375.0, 75.0],
  ["M9", 375.0, 125.0], ["M9", 375.0, 175.0], ["M9", 375.0, 225.0], ["M9", 375.0, 275.0],
  ["M9", 425.0, 25.0], ["M9", 425.0, 75.0], ["M9", 425.0, 125.0], ["M9", 425.0, 175.0],
  ["M9", 425.0, 225.0], ["M9", 425.0, 275.0], ["M9", 475.0, 25.0], ["M9", 475.0, 75.0],
  ["M9", 475.0, 125.0], ["M9", 475.0, 175.0], ["M9", 475.0, 225.0], ["M9", 475.0, 275.0],
  ["M9", 525.0, 25.0], ["M9", 525.0, 75.0], ["M9", 525.0, 125.0], ["M9", 525.0, 175.0],
  ["M9", 525.0, 225.0], ["M9", 525.0, 275.0], ["M9", 575.0, 25.0], ["M9", 575.0, 75.0],
  ["M9", 575.0, 125.0], ["M9", 575.0, 175.0], ["M9", 575.0, 225.0], ["M9", 575.0, 275.0],
  ["M9", 625.0, 25.0], ["M9", 625.0, 75.0], ["M9", 625.0, 125.0], ["M9", 625.0, 175.0],
  ["M9", 625.0, 225.0], ["M9", 625.0, 275.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0],
  ["M9", 50.0, 250.0], ["M9", 50.0, 300.0], ["M9", 100.0, 50.0], ["M9", 100.0, 100.0],
  ["M9", 100.0, 150.0], ["M9", 100.0, 200.0], ["M9", 100.0, 250.0], ["M9", 100.0, 300.0],
  ["M9", 150.0, 50.0], ["M9", 150.0, 100.0], ["M9", 150.0, 150.0], ["M9", 150.0, 200.0],
  ["M9", 150.0, 250.0], ["M9", 150.0, 300.0], ["M9", 200.0, 50.0], ["M9", 200.0, 100.0],
  ["M9", 200.0, 150.0], ["M9", 200.0, 200.0], ["M9", 200.0, 250.0], ["M9", 200.0, 300.0],
  ["M9", 250.0, 50.0], ["M9", 250.0, 100.0], ["M9", 250.0, 150.0], ["M9", 250.0, 200.0],
  ["M9", 250.0, 250.0], ["M9", 250.0, 300.0], ["M9", 300.0, 50.0], ["M9", 300.0, 100.0],
  ["M9", 300.0, 150.0], ["M9", 300.0, 200.0], ["M9", 300.0, 250.0], ["M9", 300.0, 300.0],
  ["M9", 350.0, 50.0], ["M9", 350.0, 100.0], ["M9", 350.0, 150.0], ["M9", 350.0, 200.0],
  ["M9", 350.0, 250.0], ["M9", 350.0, 300.0], ["M9", 400.0, 50.0], ["M9", 400.0, 100.0],
  ["M9", 400.0, 150.0], ["M9", 400.0, 200.0], ["M9", 400.0, 250.0], ["M9", 400.0, 300.0],
  ["M9", 450.0, 50.0], ["M9", 450.0, 100.0], ["M9", 450.0, 150.0], ["M9", 450.0, 200.0],
  ["M9", 450.0, 250.0], ["M9", 450.0, 300.0], ["M9", 500.0, 50.0], ["M9", 500.0, 100.0],
  ["M9", 500.0, 150.0], ["M9", 500.0, 200.0], ["M9", 500.0, 250.0], ["M9", 500.0, 300.0],
  ["M9", 550.0, 50.0], ["M9", 550.0, 100.0], ["M9", 550.0, 150.0], ["M9", 550.0, 200.0],
  ["M9", 550.0, 250.0], ["M9", 550.0, 300.0], ["M9", 600.0, 50.0], ["M9", 600.0, 100.0],
  ["M9", 600.0, 150.0], ["M9", 600.0, 200.0], ["M9", 600.0, 250.0], ["M9", 600.0, 300.0],
]

# byte address bits that word-aligned registers and 4-byte aligned PCs never use
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "br_rpc[0]", "br_rpc[1]", "br_taken_pc[0]", "br_taken_pc[1]", "br_fall_pc[0]", "br_fall_pc[1]"]
reason = "APB registers are 32-bit words and PCs are 4-byte aligned, so the two low address bits carry nothing"
