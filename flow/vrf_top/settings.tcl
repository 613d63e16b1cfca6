set macros {fakeregfile_128x64}
set blocks {vrf_slice build/vrf_slice/vrf_slice.lef build/vrf_slice/vrf_slice_SS.lib}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

# floorplan: the west column, four slices along the south edge, the north band
set west_column 45.0
set slice_channel 11.0
set south_strip 6.48
set north_band 40.05
set east_margin 2.0
set core_margin 0.54
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_halo 1.08
set stack_macros {u_stack_sram0 u_stack_sram1}
set stack_y 150.0
set macro_halo 1.08
set tap_distance 25.0
set routing_layers M2-M7
set pin_layers {M3 M5 M7}

# every third M7 track is kept for the chip's buses over the block
set reserved_layer M7
set reserved_every 3

# pins
set west_ports {op_* br_* apb_* pclk presetn scan_* test_mode}
set north_centre_ports {ld_*}
set clock_ports {clk rst_n}
set slice_north_buses {wb_valid 1 wb_ready 1 wb_data 1024 wb_mask 32 wb_map 144 wb_dst 5}
set slice_south_buses {opnd_valid 1 opnd_ready 1 opnd_a 1024 opnd_b 1024 opnd_mask 32 opnd_map 144
                       opnd_dst 5 opnd_pc 30 opnd_ctrl 41 opnd_beat 1}

# power: bumps of the compute unit on M9
set bump_pitch 50.0
set bump_size 16.0
set bump_origin 25.0

# placement
set place_density 0.60

# M7 straps one track wide, each just east of a reserved track (M7 tracks at 0.016 + 0.064 k, every
# third kept), because the next legal strap width covers a reserved track
set m7_offset 0.1
set m7_pitch 2.304
set scan_enable scan_en
set scan_exempt {u_core_reset.* u_apb_reset.*}

# reports
set density_unit {}
set top_routing_level 7
set centre_bands {}
set routing_adjustment 0.2
