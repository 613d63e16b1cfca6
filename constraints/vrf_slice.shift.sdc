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

# scan flops load their SI pin throughout shift, as scan_en is held at 1, so hold at a D pin from the
# functional inputs times nothing that is loaded; the kit's scan flop states that check without its SE condition.
# In the functional mode these inputs have minimum delays above 0, and padding for shift would sit on their setup
set scan_data_pins {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "D" && [string match SDF* [get_property [$pin instance] ref_name]]} {
    lappend scan_data_pins $pin
  }
}
set_false_path -hold -from [get_ports {op_valid op_data op_mask wr_valid wr_data wr_mask wr_map wr_dst}] \
  -to $scan_data_pins

# core reset
# the tester holds rst_n steady through shift, and a release never raises opnd_valid, as out_valid is cleared
# while rst_n is low (vrf_operand_out asserts it)
set_false_path -from [get_ports rst_n] -to [get_ports opnd_valid]
