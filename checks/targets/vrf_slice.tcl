# floorplan
set target(utilization_min) 50
set target(utilization_max) 62
set target(macro_count) 32
set target(macro_orient) {R0 MY}
set target(macro_orient_by_name) {}
set target(halo_um) 0.5

# pins by interface edge
set target(pin_edges) {op_* N wr_* N clk N rst_n N scan_* N test_mode N opnd_* S}
set target(pin_order) {opnd_a 64 opnd_b 64 opnd_mask 2 opnd_map 9}

# routing layers
set target(top_layer) M6

# scan
set target(scan_in) scan_in*
set target(scan_out) scan_out*
set target(scan_chains) 32
set target(chain_max) 512

# room for the starvation guard around the scheduler
set target(region_density) {u_regroup* 60}
