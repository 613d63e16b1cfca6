create_clock -name clk -period 847 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en stays low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# the flow sets timing_view while it writes the slice's timing views, because the model would add the clock driver to every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register file macros have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core reset
# the top's reset synchronizer output runs about 300 um to the farthest slice pin
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# out_valid is cleared while rst_n is low, so a release never raises opnd_valid, and an assertion comes unclocked from the top's synchronizer
set_false_path -from [get_ports rst_n] -to [get_ports opnd_valid]

# ops from dispatch, north edge
# dispatch register and about 550 um of wire from the west column
set_input_delay {*}$outside -max 470 [get_ports op_data]
# the top decides the issue from its compare registers in the cycle after the transfer, about 130 ps more
# ahead of the same wire, and the mask select behind that decision adds its fanout and mux
set_input_delay {*}$outside -max 600 [get_ports op_valid]
set_input_delay {*}$outside -max 640 [get_ports op_mask]
# the dispatch register's clock-to-output and the repeated wire to the nearest slice take about 109 ps at FF;
# 75 ps leaves the rest to the top's skew against the slice's registers, which the top's flat hold check proves
set_input_delay {*}$outside -min 75 [get_ports {op_valid op_data op_mask}]
# back over about 450 um to the credit counters in the west column
set_output_delay {*}$outside -max 450 [get_ports op_done]
set_output_delay {*}$outside -min 0 [get_ports op_done]

# writes, north edge
# writeback or load register, registered grant and the write multiplexer above the slice
set_input_delay {*}$outside -max 420 [get_ports {wr_valid wr_data wr_mask wr_map wr_dst}]
# the register's clock-to-output and the multiplexer above the slice take about 50 ps at FF; 30 ps leaves the
# rest to the top's skew against the slice's registers, which the top's flat hold check proves
set_input_delay {*}$outside -min 30 [get_ports {wr_valid wr_data wr_mask wr_map wr_dst}]

# operands, south edge
# the block's 340 ps plus about 60 ps for the top's south port buffer and wire
set_input_delay {*}$outside -max 400 [get_ports opnd_ready]
set_input_delay {*}$outside -min 0 [get_ports opnd_ready]
# the block's 340 ps plus about 60 ps for the top's south port buffer and wire
set_output_delay {*}$outside -max 400 [get_ports {opnd_valid opnd_a opnd_b opnd_mask opnd_map opnd_dst opnd_pc opnd_ctrl opnd_beat}]
set_output_delay {*}$outside -min 0 [get_ports {opnd_valid opnd_a opnd_b opnd_mask opnd_map opnd_dst opnd_pc opnd_ctrl opnd_beat}]

# scan and test
# half the period, the block's 40% and the top's port buffer and wire from scan pins above the slice
set_input_delay {*}$outside -max 424 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in scan_en test_mode}]
# half the period, the block's 40% and the top's port buffer and wire to scan pins above the slice
set_output_delay {*}$outside -max 424 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
