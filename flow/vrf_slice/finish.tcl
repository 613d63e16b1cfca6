set clock_tree_built 1
source flow/common/stage.tcl
open_stage 5_3_eco

# fillers: every row is filled, as the DRC deck wants
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $filler_cells
global_connect
check_placement
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v

# GDS, with no block inside
set block_layouts {}
source flow/common/gds.tcl
