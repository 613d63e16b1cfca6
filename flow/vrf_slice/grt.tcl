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
report_cuts $build/4_grt.guide $build/4_grt.cuts.txt $route_cuts
save_stage 4_grt
