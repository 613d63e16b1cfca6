set clock_tree_built 1
source flow/common/stage.tcl
open_stage 4_cts
source flow/vrf_slice/clock_report.tcl

# fast corner beside the slow one, for hold
set slow_libs {}
set fast_libs {}
foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
               SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group SS]
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group FF]
}
set slice_view_dir [file dirname [lindex $blocks 2]]
foreach lib $fast_libs { read_liberty $lib }
read_liberty $slice_view_dir/vrf_slice_FF.lib
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
define_scene slow -liberty [concat $slow_libs $macro_libs [list $slice_view_dir/vrf_slice_SS.lib]]
define_scene fast -liberty [concat $fast_libs $macro_libs [list $slice_view_dir/vrf_slice_FF.lib]]
source $platform/setRC.tcl
set_dont_use $dont_use

# global route; clock wires keep to M4 and above, as the tree was estimated on M5
set_routing_layers -signal $routing_layers -clock M4-M7
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $build/5_1_grt.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# timing repair on routed wires, hold with the scan enable free as after the tree, then the touched nets again
set hold_margin 6.0
global_route -start_incremental
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
write_guides $build/5_1_grt.guide

report_clock_tree clk $build/5_1_grt.clock.txt
report_clocked_stage 5_1_grt
save_stage 5_1_grt

# detailed route and antenna check
detailed_route -output_drc $build/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $build/5_2_route.antenna.rpt
save_stage 5_2_route
