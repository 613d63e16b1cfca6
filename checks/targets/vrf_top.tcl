# floorplan
set target(utilization_min) 20
set target(utilization_max) 95
set target(macro_count) 6
set target(macro_orient) {R0}
set target(macro_orient_by_name) {*u_stack_sram* {R0 MY}}
set target(halo_um) 0.5

# pins by interface edge
# the slices' chains (bits 0 to 127) above their slices, the top's own chains (128 to 159) west
set target(pin_edges) {op_* W br_* W apb_* W pclk W presetn W scan_en W test_mode W
  {scan_*\[[0-9]\]} N {scan_*\[[1-9][0-9]\]} N {scan_*\[1[01][0-9]\]} N {scan_*\[12[0-7]\]} N
  {scan_*\[12[89]\]} W {scan_*\[1[3-5][0-9]\]} W clk N rst_n N wb_* N ld_* N opnd_* S}
set target(pin_order) {}

# routing layers
set target(top_layer) M7

# scan: the slices' chains pass through, the top adds its own
set target(scan_in) scan_in*
set target(scan_out) scan_out*
set target(scan_chains) 160
set target(chain_max) 512

# none at the top
set target(region_density) {}
