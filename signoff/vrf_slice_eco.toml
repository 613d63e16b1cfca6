include = "signoff/vrf_slice.limits.toml"
design = "designs/vrf_slice_eco.json"
# the timing audit traces every port of this size of block one at a time, which took over an hour on the slice
patience = 6

# the ECO revision's netlist and layout
[files]
synth = "build/eco/vrf_slice/1_synth.v"
def = "build/vrf_slice_eco/final.def"
gds = "build/vrf_slice_eco/final.gds"

# the floorplan, macros, pins, clock tree and the grid's rails are those of the routed base slice. M2 to M6 carry
# signal wires beside the straps, and the ECO reroutes the nets it joins, so only M1 is held whole; the straps on
# the other layers are judged by the grid and ir checks. The guard's own flops and the window entries' full flags
# join the clock tree.
[frozen]
start = "build/vrf_slice/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
layers = ["M1"]
except = ["u_regroup.guard_*", "u_regroup.g_entry*full*"]
reason = "the guard's three count and three pointer flops and the 32 window entries' full flags are new sinks of the clock tree"

[[mode]]
name = "func"
sdc = ["constraints/vrf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_slice.shift.sdc"]

# the kit ships a typical view only, which serves every corner
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# slice port budgets, derived from the block's
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.075, 0.470]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.030, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["opnd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# in shift the op_ and wr_ inputs come from the same top registers and wires as in the functional mode, so their
# minimum delays are the same
[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.075, 5.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.030, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# inputs that the slice does not read
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset comes registered from the top, so there is no synchronizer for test_mode to bypass; the port is kept so that both levels have the same test ports"

[[allow]]
what = "unread_input"
names = ["wr_map[8]", "wr_map[17]", "wr_map[26]", "wr_map[35]", "wr_map[44]", "wr_map[53]", "wr_map[62]", "wr_map[71]", "wr_map[80]", "wr_map[89]", "wr_map[98]", "wr_map[107]", "wr_map[116]", "wr_map[125]", "wr_map[134]", "wr_map[143]"]
reason = "the write map has the operand map's format, and its done bit (bit 8 of each lane pair's field) has no meaning for a write"
