source flow/common/stage.tcl
open_stage 2_3_scan
set_opt_config -keep_reset_gates 1

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

source flow/common/reports.tcl
report_stage 3_2_place
save_stage 3_2_place
