set macros {fakeregfile_128x64}
# the slice by the timing views of its placement up to the top's placement, and by those of its routed layout,
# with the tree's insertion delay, from the top's tree on
set slice_views build/vrf_slice
if {[info exists ::env(SLICE_VIEWS)]} { set slice_views $::env(SLICE_VIEWS) }
set blocks [list vrf_slice build/vrf_slice/vrf_slice.lef $slice_views/vrf_slice_SS.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan: the west column, four slices along the south edge, the north band; the outline is twice as wide as
# it is tall
set west_column 84.672
set slice_channel 10.476
set south_strip 6.48
set north_band 53.73
set slice_grid 1.728
set core_margin 0.54
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_halo 1.08
set stack_macros {u_stack_sram0 u_stack_sram1}
set stack_y 177.0
set macro_halo 1.08
set tap_distance 25.0
set routing_layers M2-M7
set pin_layers {M3 M5 M7}

# every third M7 track is kept for the chip's buses over the block
set reserved_layer M7
set reserved_every 3

# pins: west edge bands from north to south, each {patterns share of the edge}; the ops come first, level
# with the stack rows that their pc is compared with, and the branch outcomes next, level with the stack's
# macros. The bands below the ops have 0.3 um of edge a pin or more, as the router left its faults where the
# scan and branch bands had 0.19 um (run r3); a longer op band lengthened the dispatch paths
set west_groups {
  {op_*} 0.25
  {br_*} 0.25
  {scan_in[128:159] scan_out[128:159] scan_en test_mode} 0.15
  {apb_* pclk presetn} 0.35
}
# north data inputs whose port buffers are delay cells, and the cell
set port_hold_ports {wb_data* wb_map* wb_mask* wb_dst* ld_data* ld_mask* ld_warp* ld_dst*}
set port_hold_cell HB4xp67_ASAP7_75t_L
# setup slack at placement, with ideal clocks, that a register's branch of a shared input keeps for its delay cell
set branch_hold_setup 200.0
set clock_ports {clk rst_n}
set slice_north_buses {wb_valid wr_valid 1 wb_data wr_data 1024 wb_mask wr_mask 32 wb_map wr_map 144 wb_dst wr_dst 5
                       scan_in scan_in 32 scan_out scan_out 32}
set slice_south_buses {opnd_valid 1 opnd_ready 1 opnd_a 1024 opnd_b 1024 opnd_mask 32 opnd_map 144
                       opnd_dst 5 opnd_pc 30 opnd_ctrl 41 opnd_beat 1}

# load returns west to east over the two middle slices, in the order of the lane pairs that each slice writes
# them to, with the control ports between pairs 7 and 8 as on the slice. Each bit goes to the same pair of all
# four slices, so its register is best placed midway between the middle two. Spread over all four slices, a far
# pair's pin stood up to 450 um from a slice pin, and 36 wr_data ends missed at global route, the worst by 73 ps
# (over the middle two, 4 ends, the worst by 22 ps)
set load_span {u_slice1 u_slice2}
set load_ports {}
for {set pair 0} {$pair < 16} {incr pair} {
  for {set bit 0} {$bit < 64} {incr bit} { lappend load_ports "ld_data\[[expr {64 * $pair + $bit}]\]" }
  foreach bit [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] { lappend load_ports "ld_mask\[$bit\]" }
  if {$pair == 7} {
    lappend load_ports ld_valid ld_ready
    for {set bit 0} {$bit < 5} {incr bit} { lappend load_ports "ld_warp\[$bit\]" "ld_dst\[$bit\]" }
  }
}
# a load pin keeps this many tracks from any other pin on its layer
set load_pin_spacing 3

# placement regions: the stack and dispatch in the upper west column, the registers below them
set stack_cells {u_stack.* u_dispatch.*}
set stack_bottom 137.0
set column_cells {u_regs.* u_request_sync.* u_ack_sync.* u_apb_reset.*}
set column_exclude {u_regs.issue_seen*}
set issue_flag u_regs.issue_seen
set issue_flag_unit u_regs.*
set issue_flag_span 12.0

# power: bumps of the compute unit on M9, each rail's 50 um apart, VSS offset by half the pitch in x and y
set bump_pitch 50.0
set bump_size 16.0
set bump_origin 25.0

# M9 straps of the widest legal width, five under each bump column with the middle one centred on the pads.
# pdngen drops a strap that stands 2 um or less from the one before it in its group, though the rules allow
# 1 um, so the gaps are 2.1 um.
set m9_group 5
set m9_width 2.0
set m9_pitch 4.1

# VSS straps on M9 along the west edge, where the stack's macros stand 45 um from the nearest VSS bump column and
# the worst VSS drop lay (run t41: 21.8 mV at u_stack.u_stack_sram1, 13 mV at the cells beside it and 2.5 mV at
# x 55 um, along the M8 straps); the first VDD group begins at x 15.8 um
set west_vss_straps {3.6 7.7 11.8}

# M8 straps of both rails in turn across the whole die. The offset leaves the slices' south and north edges
# (y 6.48 and 292.95 um) in gaps between straps, 0.265 um from the nearest: a strap across an edge made the
# core's and the slices' M7 straps of its rail end 0.032 um apart on it, each with its own V7 array, which broke
# the M7 end-of-line and the V7 spacing rules at every such strap (runs t32 and t35: 854 violations)
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 5.2
set m8_offset 2.275

# M5 straps where the top has cells; 2.7 um treats the clock buffers above the slices better, but takes routing
# tracks the top is short of. The stack's macros have straps of their own at 2.7 um, as they draw their current
# through their M4 rails alone
set m5_pitch 5.4
set stack_m5_pitch 2.7

# M7 straps one track wide, because the next legal width covers a reserved track; the top's own signals use
# M7 outside the slices only, so the straps over the slices stand twice as close
set m7_pitch 2.304
set m7_slice_pitch 1.152

# cut pitches of the M6 to M7 and M8 to M9 arrays, where pdngen's own break V6 spacing and the GDS wires
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# scan
set scan_enable scan_en
set scan_exempt {u_core_reset.* u_apb_reset.*}
set scan_chains 32
set scan_chain_limit 512
set scan_in scan_in
set scan_out scan_out
set scan_first 128
# the constraints time the last chain against pclk
set scan_domain_ports {pclk 159}
set scan_no_chain_end {u_request_sync.meta* u_ack_sync.meta*}
# every chain starts and ends on a flop beside its pins, those through the slices on core flops
set scan_end_ports {0 159}
set scan_end_domain clk

# useful skew: the far slice's clock pin comes this much later than its lead as built, in ps at SS. Its window
# takes the dispatch paths from the west column (op_mask, op_valid and op_data over about 530 um), which miss by
# more than its op_done returns (run t46, flat at SS: -92.5 ps into it, -39.0 ps out of it); 20 ps later, the
# write bus from the load scatter kept +3.0 ps of hold at FF in flat timing on run t46's layout
set slice_lead_trims {u_slice3 20.0}

# placement
set place_density 0.60
set area_per_period 10
# the op_done returns too: repair's strings of BUFx3 and BUFx6f took 472 ps from u_slice3's pins to the dispatch
# in run t46, where the six repeaters into its op_mask took 375 ps over the same distance
set repeated_pins {scan_in* scan_out* op_valid op_data* op_mask* op_done*}
set repeater BUFx12f_ASAP7_75t_L
set test_ports {scan_en test_mode}
set test_port_buffer BUFx4f_ASAP7_75t_L
set repeater_pitch 120.0

# reports
set density_unit {}
set top_routing_level 7
set routing_adjustment 0.2
