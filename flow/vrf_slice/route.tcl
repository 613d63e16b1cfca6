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
foreach lib $fast_libs { read_liberty $lib }
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
define_scene slow -liberty [concat $slow_libs $macro_libs]
define_scene fast -liberty [concat $fast_libs $macro_libs]
source $platform/setRC.tcl
set_dont_use $dont_use

# global route; clock wires keep to M4 and above, as the tree was estimated on M5
set clock_routing_layers M4-M6
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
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

# once timing is repaired, scan_en and test_mode get buffer trees from the hook, since case analysis held them
# through every repair, and an input that repair left straight on logic or split over several cells gets one
# port buffer again; port nets are then left alone
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_slice_$step.tcl]
}
hook ports
source flow/common/ports.tcl
keep_port_buffers BUFx4f_ASAP7_75t_L $clock_port
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
write_guides $build/5_1_grt.guide

report_clock_tree $clock_port $build/5_1_grt.clock.txt
report_clocked_stage 5_1_grt
save_stage 5_1_grt

# detailed route and antenna check
detailed_route -output_drc $build/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $build/5_2_route.antenna.rpt
save_stage 5_2_route
