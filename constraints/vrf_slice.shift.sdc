create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
# scan_en selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode is high throughout test, so the top's reset bypass holds rst_n steady
set_case_analysis 1 [get_ports test_mode]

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

# every port
# half the period, the block's 40% and the top's port buffers and wire to the slice pins
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
# half the period, the block's 40% and the top's port buffers and wire from the slice pins
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the op_ and wr_ inputs come from the same top registers and wires in shift as in the functional mode, so their
# real minimum paths are the same: the dispatch register's clock-to-output and the repeated wire to the nearest
# slice take about 109 ps at FF, and the write register and multiplexer above the slice about 50 ps; 75 and 30 ps
# leave the rest to the top's skew against the slice's registers, which the top's flat hold check proves in both
# modes
set_input_delay {*}$outside -min 75 [get_ports {op_valid op_data op_mask}]
set_input_delay {*}$outside -min 30 [get_ports {wr_valid wr_data wr_mask wr_map wr_dst}]

# core reset
# the tester holds rst_n steady through shift, and a release never raises opnd_valid, as out_valid is cleared
# while rst_n is low (vrf_operand_out asserts it)
set_false_path -from [get_ports rst_n] -to [get_ports opnd_valid]
