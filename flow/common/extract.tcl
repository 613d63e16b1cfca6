set clock_tree_built 1
source flow/common/stage.tcl
open_stage final

# parasitics of the routed wires, for flat timing across the levels
# a layout with router markers left is extracted with its faults, which the log counts, so that its timing can be
# read at all; such a figure is no sign-off
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/final.spef
