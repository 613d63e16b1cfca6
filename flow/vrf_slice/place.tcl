source flow/common/stage.tcl
open_stage 3_1_stitch

# settings that only the present router takes are kept with the tools
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_slice_$step.tcl]
}
hook place

global_placement -timing_driven -density $place_density
release_regions
estimate_parasitics -placement

# every port gets its own buffer at the pin; a chain's last flop may also drive logic, and its scan output
# was left behind that logic's repair buffers
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

source flow/common/reports.tcl
report_stage 3_2_place
save_stage 3_2_place
