create_clock -name clk -period 847 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en stays low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps both reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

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

# decoded ops, west edge
set_input_delay {*}$core -max 380 [get_ports {op_valid op_data}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data}]
set_output_delay {*}$core -max 380 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# branch outcomes, west edge
set_input_delay {*}$core -max 425 [get_ports {br_valid br_warp br_report br_taken br_rpc br_taken_pc br_fall_pc}]
set_input_delay {*}$core -min 0 [get_ports {br_valid br_warp br_report br_taken br_rpc br_taken_pc br_fall_pc}]
set_output_delay {*}$core -max 425 [get_ports br_ready]
set_output_delay {*}$core -min 0 [get_ports br_ready]

# writeback, north edge
set_input_delay {*}$core -max 340 [get_ports {wb_valid wb_data wb_mask wb_map wb_dst}]
set_input_delay {*}$core -min 0 [get_ports {wb_valid wb_data wb_mask wb_map wb_dst}]
set_output_delay {*}$core -max 340 [get_ports wb_ready]
set_output_delay {*}$core -min 0 [get_ports wb_ready]

# load return, north edge
set_input_delay {*}$core -max 465 [get_ports {ld_valid ld_data ld_mask ld_warp ld_dst}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data ld_mask ld_warp ld_dst}]
set_output_delay {*}$core -max 465 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# operands, south edge
set_input_delay {*}$core -max 340 [get_ports opnd_ready]
set_input_delay {*}$core -min 0 [get_ports opnd_ready]
set_output_delay {*}$core -max 340 [get_ports {opnd_valid opnd_a opnd_b opnd_mask opnd_map opnd_dst opnd_pc opnd_ctrl opnd_beat}]
set_output_delay {*}$core -min 0 [get_ports {opnd_valid opnd_a opnd_b opnd_mask opnd_map opnd_dst opnd_pc opnd_ctrl opnd_beat}]

# scan and test controls
# the top's last chain holds the pclk registers, and every other chain is on clk
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
# 40% of the period, rounded up
set_input_delay {*}$core -max 339 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
# 40% of the period, rounded up
set_output_delay {*}$core -max 339 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# APB clock
set apb [at_mean_arrival pclk]

# APB, west edge
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata apb_pready apb_pslverr}]

# scan chain of the APB registers
set_input_delay {*}$apb -max 4000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max 4000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]

# resets
# rst_n is asynchronous, so its path to both synchronizer stages is bounded to one clk period
set_max_delay 847 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous, so its path to both synchronizer stages is bounded to one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so no hold check applies to it
set_false_path -hold -from [get_ports presetn]

# crossings between clk and pclk
# request and clear reach their synchronizer within one clk period, so the clear set a cycle earlier is never seen late
set_max_delay 847 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are asynchronous, so no hold relation holds between them
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# acknowledge and snapshot reach pclk within one clk period, long before the acknowledge leaves its synchronizer
set_max_delay 847 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation holds between them
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# core reset through the slices
# the slices' clocked reset edges are releases, and a release finds out_valid low (vrf_operand_out asserts it), so
# opnd_valid never rises with it; assertions arrive asynchronously from the synchronizers
set_false_path -through [get_pins u_slice*/rst_n] -through [get_pins u_slice*/opnd_valid]
