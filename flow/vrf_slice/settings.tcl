set macros {fakeregfile_128x64}
set blocks {}
# the DC clock gates take about 85 ps of enable setup, against 45 ps for the others of their drive
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC_ASAP7*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan
set die_width 139.86
set die_height 286.47
set core_margin {0.54 0.54 0.54 0.54}
set south_band 88.44
set macro_stacks 8
set macro_channel 17.97
set macro_halo 1.08
set macro_column {g_column\\?\[([0-9]+)\\?\]}
set macro_even {u_even}
set tap_distance 25.0
set regroup_cells u_regroup.*
set regroup_top_margin 3.0
set regroup_height 42.0
set routing_layers M2-M6
set pin_layers {M3 M5}

# pins by edge: groups west to east, each {name patterns}
set clock_port clk
set north_groups {}
for {set pair 0} {$pair < 16} {incr pair} {
  set bits {}
  for {set bit 0} {$bit < 64} {incr bit} { lappend bits "wr_data\[[expr {64 * $pair + $bit}]\]" }
  foreach bit [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] { lappend bits "wr_mask\[$bit\]" }
  for {set bit 0} {$bit < 9} {incr bit} { lappend bits "wr_map\[[expr {9 * $pair + $bit}]\]" }
  foreach bit [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  lappend north_groups $bits
  if {$pair == 7} {
    lappend north_groups {op_valid op_data* op_mask* op_done* wr_valid wr_dst* rst_n test_mode scan_en}
  }
}
set pair_ports {}
for {set pair 0} {$pair < 16} {incr pair} {
  set bits {}
  foreach bus {opnd_a opnd_b} {
    for {set bit 0} {$bit < 64} {incr bit} { lappend bits "$bus\[[expr {64 * $pair + $bit}]\]" }
  }
  foreach bit [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] { lappend bits "opnd_mask\[$bit\]" }
  for {set bit 0} {$bit < 9} {incr bit} { lappend bits "opnd_map\[[expr {9 * $pair + $bit}]\]" }
  lappend pair_ports $bits
}
set south_groups [concat [lrange $pair_ports 0 7] \
  [list {opnd_valid opnd_ready opnd_dst* opnd_pc* opnd_ctrl* opnd_beat}] [lrange $pair_ports 8 15]]

# cells that feed one lane pair's outputs alone stay over its pins
set pair_region_exclude {u_regroup.* u_write_path.* u_bank_array.*}

# power
set pdn_m5_pitch 2.7
set pdn_m6_pitch 5.4
set pdn_m6_band_pitch 10.8
set pdn_macro_m5_pitch 2.7

# placement
set place_density 0.56
set scan_chains 32
set scan_chain_limit 512
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_first 0
set scan_domain_ports {}
set scan_no_chain_end {}

# reports
set density_unit u_regroup.*
set loop_registers u_regroup.pending*
set top_routing_level 6
set routing_adjustment 0.2
set route_cuts [list south [expr {$die_width / 2}] [lindex $core_margin 0] [expr {[lindex $core_margin 0] + $south_band}] \
  north [expr {$die_width / 2}] [expr {[lindex $core_margin 0] + $south_band + 4 * 33.6 + 2 * $macro_halo}] \
  [expr {$die_height - [lindex $core_margin 1]}]]
