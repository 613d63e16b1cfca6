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

# settings and steps that only the present router takes are kept with the tools
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_top_$step.tcl]
}

# global route; clock wires keep to M6 and M7, as the tree was estimated on M6. On M4 to M7 the routes of run
# t44's tree spread its registers over 571 to 704 ps at SS, where M6 and M7 gave 583 to 653 ps on the same
# placement, with the router's tree repair taking a round that it had refused on the lower layers
set_routing_layers -signal $routing_layers -clock M6-M7
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $build/5_1_grt.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

# the routes run longer than the tree's estimate, most where they go round the slices and through the north band,
# and the registers' arrivals spread over 100 ps (run r9): the tree is evened out on the routes before repair
report_clock_tree clk $build/5_1_grt.tree.txt
hook route_clock
estimate_parasitics -global_routing
# the slices' pins come too early on the routes, against the top's registers: each is put back to its lead as built
source flow/vrf_top/balance.tcl
set channel [open $build/4_cts.leads.txt]
set built_leads [read $channel]
close $channel
# the far slice's lead is shortened by its trim, so that its window captures later
set leads {}
foreach {name lead} $built_leads {
  if {[dict exists $slice_lead_trims $name]} { set lead [expr {$lead - [dict get $slice_lead_trims $name]}] }
  lappend leads $name $lead
}
set built_leads $leads
restore_slice_leads clk slow $built_leads BUFx4_ASAP7_75t_L
report_clock_tree clk $build/5_1_grt.balanced.txt

# setup repair on routed wires; the constraints are read again on them first, so that the port budgets' reference
# register is chosen on these wires (on run t35's routes its arrival moved by under 1 ps). No hold repair of its
# own follows: the router's setup repair pads the hold misses it meets (run t37: 4,181 buffers), and run t35's
# separate hold repair here read a clock gate's branch up to twice as slow as extracted (73 ps against 35 ps at FF
# from the load scatter's gate to its first buffer), padding north inputs that then missed setup by 215 ps. The
# repair stage on the routed database takes padding back out of setup misses where extracted hold allows
read_sdc $::env(SDC)

# the tree's cells stay where and as they are, once the slices' delay buffers have been legalized: legalizing the repair's hold buffers in the north band shifted
# them, their nets were routed again round the new cells, and the load scatter's gated branch came 70 ps later
# (run t41: u_scatter.g_slice[2].result_data[740] at 739 against 668 ps, its branch nets from 22 to 33 fF), which
# turned its north inputs into hold misses that the repair then padded further
detailed_placement
estimate_parasitics -global_routing
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isFixed]} { continue }
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
repair_timing -setup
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
