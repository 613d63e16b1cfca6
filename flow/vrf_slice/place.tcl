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

# every port gets its own buffer at the pin, and keeps it after repair; a chain's last flop may also drive logic,
# and its scan output was left behind that logic's repair buffers. scan_en and test_mode, held by case analysis
# in this mode, get their buffer trees from the hook
buffer_ports
hook ports
repair_design
repair_timing -setup
source flow/common/ports.tcl
keep_port_buffers BUFx4f_ASAP7_75t_L $clock_port
detailed_placement
check_placement
estimate_parasitics -placement

source flow/common/reports.tcl
report_stage 3_2_place
save_stage 3_2_place
