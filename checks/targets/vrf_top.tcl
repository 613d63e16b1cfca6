# floorplan
set target(utilization_min) 20
set target(utilization_max) 95
set target(macro_count) 6
set target(macro_orient) {R0}
set target(macro_orient_by_name) {*u_stack_sram* {R0 MY}}
set target(halo_um) 0.5

# pins by interface edge
set target(pin_edges) {op_* W br_* W apb_* W pclk W presetn W scan_* W test_mode W clk N rst_n N wb_* N ld_* N opnd_* S}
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
