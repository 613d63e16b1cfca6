create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
# scan_en selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses both reset synchronizers, whose flops are on no chain
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# the flow sets timing_view while it writes the block's timing views, because the model would add the clock driver to every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the stack's register file macros have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# core clock
set core [at_mean_arrival clk]

# every core port
# the top's last chain holds the pclk registers, and every other chain is on clk
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs [get_ports {rst_n test_mode scan_en op_valid op_data br_valid br_warp br_report br_taken br_rpc br_taken_pc br_fall_pc wb_valid wb_data wb_mask wb_map wb_dst ld_valid ld_data ld_mask ld_warp ld_dst opnd_ready}]
set core_outputs [get_ports {op_ready br_ready wb_ready ld_ready opnd_valid opnd_a opnd_b opnd_mask opnd_map opnd_dst opnd_pc opnd_ctrl opnd_beat}]
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB clock
set apb [at_mean_arrival pclk]

# every APB port
set apb_inputs [get_ports [list presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list apb_prdata apb_pready apb_pslverr "scan_out\[$apb_chain\]"]]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# crossings between clk and pclk
# request and clear keep their functional bound of one clk period, which the same wires meet in shift
set_max_delay 847 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so no hold relation holds between them
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# acknowledge and snapshot keep their functional bound of one clk period, which the same wires meet in shift
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation holds between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# resets
# the tester holds rst_n and presetn steady while it shifts, and test_mode takes both past their synchronizers,
# so neither has an edge to time against the shift clocks
set_false_path -from [get_ports {rst_n presetn}]
