source flow/common/stage.tcl
open_stage 3_2_place
source flow/vrf_slice/clock_report.tcl

# fast corner beside the slow one, for hold; the slices by their own view of each corner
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
set_wire_rc -clock -layer M6

# both trees; the slices' clk pins are sinks of the core tree, the stack macros hang on it as the registers do
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} { set cts_args $::env(CTS_ARGS) }
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_args
detailed_placement

# port budgets against the built tree
set clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# the tree builder moves clock gates to their registers, up to 216 um from the scan_en buffer that placement gave
# them (run r21), so scan_en and test_mode, held by case analysis, are buffered again by the hook's repair
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_top_$step.tcl]
}
hook ports

# setup repair only: hold is mended at global route, once the tree has been evened out on the routes, since the
# router's tree repair leaves a tree with hold padding as it is
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_tree clk $build/4_cts.clock.txt
# each slice pin's lead on the top's registers, as built, for the route stage
source flow/vrf_top/balance.tcl
set channel [open $build/4_cts.leads.txt w]
puts $channel [slice_leads clk slow]
close $channel
report_clocked_stage 4_cts
save_stage 4_cts
