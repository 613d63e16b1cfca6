source flow/common/stage.tcl
open_stage 3_2_place

set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $build/4_grt.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# timing repair on routed wires, then the touched nets routed again
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
write_guides $build/4_grt.guide

source flow/common/reports.tcl
report_stage 4_grt

# the north band's horizontal routes at the west column, in each channel and at the centre
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes {}
foreach name $slice_names { lappend boxes [[$block findInst $name] getBBox] }
set band_bottom [expr {[[lindex $boxes 0] yMax] / double($dbu) + $slice_halo}]
set band_top [expr {[$die yMax] / double($dbu) - $core_margin}]
set cuts [list west [expr {[[lindex $boxes 0] xMin] / double($dbu)}] $band_bottom $band_top]
for {set index 0} {$index < 3} {incr index} {
  set x [expr {([[lindex $boxes $index] xMax] + [[lindex $boxes [expr {$index + 1}]] xMin]) / 2.0 / $dbu}]
  lappend cuts channel$index $x $band_bottom $band_top
}
lappend cuts centre [expr {[$die xMax] / 2.0 / $dbu}] $band_bottom $band_top
report_cuts $build/4_grt.guide $build/4_grt.cuts.txt $cuts
save_stage 4_grt
